# Eight-stream block with clock gating: what differs from the eight-stream settings

source flow/settings_s8.tcl

# floorplan
# The outline is 2.0's, sized to 52% of its cells. Each gated register loses its feedback select,
# so the L holds less, and the check bounds it from above only.
set utilization_max 0.53

# placement
# Gating took about half of the a22oi_1 selects, the most pin-dense cells, so Metal2 keeps 30% in
# hand instead of 35%. With 35% each build left one Metal2 edge a track over its adjusted capacity
# beside a TopMetal1 strap's via column, after the hold repair on global routes.
set layer_adjustments {Metal2 0.30 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# clock tree
set clock_gate_sets 1
