# Hook of the route stage: the router's own repair on extracted wires
# Hold is repaired again at both corners, and the touched nets are routed again. Every cell of
# this pass counts as hold repair, whatever it mends, and takes a prefix of its own.
set before [instance_names]
repair_routed_timing -hold_margin $routed_hold_margin -setup_margin $setup_keep -design_args [list -case_ports] \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set hold_log [open $reports/hold_cells_routed.rpt w]
mark_new_cells $before hold_routed $hold_log
close $hold_log
check_antennas -report_file $reports/antenna.rpt
