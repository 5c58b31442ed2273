# Eight-stream block with clock gating: what differs from the eight-stream settings

source flow/settings_s8.tcl

# floorplan
# The outline is 2.0's, sized to 52% of its cells. Each gated register loses its feedback select,
# so the L holds less, and the check bounds it from above only.
set utilization_max 0.53

# floorplan
# The notch's inner corner, where clk_pkt, its reset and the ingress bus enter the L, crowded once
# the spare gates joined clk_pkt's root there (six edges over the adjusted capacity). Cells within
# 50 um of it are held to half density, as at the channel mouths.
set notch_corner_reach 50.0

# placement
# Gating took about half of the a22oi_1 selects, the most pin-dense cells, so Metal2 keeps 30% in
# hand instead of 35%. With 35% each build left one Metal2 edge a track over its adjusted capacity
# beside a TopMetal1 strap's via column, after the hold repair on global routes.
set layer_adjustments {Metal2 0.30 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# clock tree
set clock_gate_sets 1
# The tree builder holds a tighter -max_skew by delaying whole branches behind chains of
# single-fanout buffers, to the depth of the farrow history gates' trees. At 0.2 ns that put
# clk_core's last sink 2.77 ns after its pin at the slow corner, over the 2.7 ns insertion budget.
# At 0.3 ns, half the 0.6 ns that a domain may spread, it builds the plain balanced tree.
set cts_max_skew 0.3
# A clk_core chain's scan input meets hold in shift with about its first register's shift arrival
# in delay, and its func setup, counted half a period from the mean func arrival, allows about
# 3.5 ns at the slow corner. clk_core's scan branch may therefore stay up to 0.2 ns ahead of the
# deepest domain in shift, which keeps the spread over all domains within 0.6 ns.
set scan_branch_lead {clk_core 0.2}

# routing
# The global router ends one track over the adjusted Metal2 capacity on up to four gcell edges
# beside the TopMetal1 straps' via columns, where the stacks already take most tracks, and reports
# free tracks on each. Detailed routing must still end without a violation.
set groute_overflow_edges 4

# extraction
# The router's extractor gives Metal2 about 6% more capacitance than the sign-off and Metal4 about
# 4% less. Factors fitted on release 2.0's layout (make extraction-calibration) brought the flow's
# hold there within 0.007 ns of the sign-off's, from 0.013.
set extraction_capacitance {Metal1 1.000 Metal2 0.916 Metal3 0.989 Metal4 1.039 Metal5 0.990}
set extraction_resistance {Metal1 1.003 Metal2 1.040 Metal3 1.030 Metal4 0.994 Metal5 1.003}

# spare clock gates
# With most leaves behind gates a spare flop would find few ungated leaf drivers near it, so each
# cluster gets a gate of its own, clocked from its region's domain by the tree builder and held
# closed until a change ties its enable high.
set spare_clock_gates 1

# ECO
# The ECO stage's slew repair put a size-1 buffer before clk_pkt's clock mux select, a test net
# that then passed its noise threshold (1.055). The noise drivers run again after the repairs.
set eco_noise_drivers 1
# A hold delay cell near scan_en's root hid the tree below it from the noise drivers, and leaves
# of 220 to 510 um on size-1 buffers then passed their threshold by up to 1.44 times. The ECO
# stage sizes the whole test trees, leaves over 100 um included.
set eco_noise_tree_full 1
# Without the ECO stage's delay cells the crosstalk bound leaves two input-side parser endpoints
# behind s_axis_tdata short of hold at the slow corner, by 0.060 ns at most, with 2.54 ns or more
# of setup.
set crosstalk_hold_repairs flow/crosstalk_hold_repairs_2.4.txt
