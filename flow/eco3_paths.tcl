# Paths near a miss under the crosstalk bound, one mode at one corner, for the choice of ECO 3's nets

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set paths_dir $::env(PATHS_DIR)

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT_DEF)
set spef $::env(SPEF)
set name ${mode}_$corner

# The parasitics come before the constraints, so that the ports' reference pins are chosen on the
# extracted wires, as the sign-off chooses them.
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $mode]
set_operating_conditions -analysis_type on_chip_variation

# factor 1
# Setup paths keep their reconvergence credit here, to be compared with the bound's.
# The first timing query writes the timer's notes, which must stay out of the JSON reports.
puts "$name factor 1: setup [sta::worst_slack -max], hold [sta::worst_slack -min]"
report_checks -path_delay max -slack_max 1.5 -group_path_count 5000 -endpoint_path_count 1 -format json \
  > $paths_dir/${name}_factor1_setup.json

# bound
read_spef -max -coupling_reduction_factor 2 $spef
read_spef -min -coupling_reduction_factor 0 $spef
puts "$name bound: setup [sta::worst_slack -max], hold [sta::worst_slack -min]"
report_checks -path_delay max -slack_max 1.0 -group_path_count 5000 -endpoint_path_count 3 -format json \
  > $paths_dir/${name}_bound_setup.json
report_checks -path_delay min -slack_max 0.1 -group_path_count 5000 -endpoint_path_count 1 -format json \
  > $paths_dir/${name}_bound_hold.json
