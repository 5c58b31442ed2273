# Worst slack of one mode at one corner on the flow's own extraction, as the flow sees it

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
# A layout that is only read has its reports and parasitics written to a folder of the check's own.
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : $flow_dir}]
set stage [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$flow_dir/final/$top.odb"}]

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $stage
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $mode]
source flow/rc.tcl
# Each session extracts into a folder of its own, since sessions of one mode run side by side.
extract_for_timing $work_dir/spef/corner_${mode}_$corner $corner

set report [open $work_dir/reports/corner_${mode}_$corner.rpt w]
puts $report "mode $mode corner $corner database [file tail $stage]"
puts $report "setup [format %.4f [sta::worst_slack -max]]"
puts $report "hold [format %.4f [sta::worst_slack -min]]"
close $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 > $work_dir/reports/corner_${mode}_${corner}_hold_paths.rpt
