# Eight-stream block with clock gating: what differs from the eight-stream settings

source flow/settings_s8.tcl

# floorplan
# The outline is 2.0's, sized to 52% of its cells. Each gated register loses its feedback select,
# so the L holds less, and the check bounds it from above only.
set utilization_max 0.53

# clock tree
set clock_gate_sets 1

# spare clock gates
# With most leaves behind gates a spare flop would find few ungated leaf drivers near it, so each
# cluster gets a gate of its own, clocked from its region's domain by the tree builder and held
# closed until a change ties its enable high.
set spare_clock_gates 1
