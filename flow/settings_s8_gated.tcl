# Eight-stream block with clock gating: what differs from the eight-stream settings

source flow/settings_s8.tcl

# floorplan
# The outline is 2.0's, sized to 52% of its cells. Each gated register loses its feedback select,
# so the L holds less, and the check bounds it from above only.
set utilization_max 0.53

# clock tree
set clock_gate_sets 1
