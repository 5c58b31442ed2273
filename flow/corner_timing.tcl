# Worst slack of one mode at one corner on the flow's own extraction, as the flow sees it

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$flow_dir/final/$top.odb"}]

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $stage
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $mode]
source flow/rc.tcl
extract_for_timing $flow_dir/spef/corner_$mode $corner

set report [open $flow_dir/reports/corner_${mode}_$corner.rpt w]
puts $report "mode $mode corner $corner database [file tail $stage]"
puts $report "setup [format %.4f [sta::worst_slack -max]]"
puts $report "hold [format %.4f [sta::worst_slack -min]]"
close $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 > $flow_dir/reports/corner_${mode}_${corner}_hold_paths.rpt
