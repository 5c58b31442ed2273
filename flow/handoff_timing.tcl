# Worst setup and hold of one mode at one corner, from the hand-off views alone

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# The kit's and the SRAM's Liberty are the only files read from outside the hand-off.
foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_verilog $handoff_dir/$top.v
link_design $top

# A scenario's own SDC is read with nothing set before it, as an integrator's timer reads it.
if {[info exists ::env(SCENARIO_SDC)]} {
  set sdc $handoff_dir/${top}_${mode}_$corner.sdc
  set read_as " sdc [file tail $sdc]"
  foreach variable {::clock_tree_built ::ingoda_tae_corner} {
    if {[info exists $variable]} {
      error "$variable is set before the scenario's SDC is read"
    }
  }
} else {
  set sdc $handoff_dir/${top}_$mode.sdc
  set read_as ""
  set ::clock_tree_built 1
  set ::ingoda_tae_corner $corner
}
read_sdc $sdc
read_spef $handoff_dir/${top}_$corner.spef

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $mode corner $corner views $handoff_dir$read_as"
puts $report "setup [format %.6f [sta::worst_slack -max]]"
puts $report "hold [format %.6f [sta::worst_slack -min]]"
close $report
report_checks -path_delay min_max -format end -digits 4 > [file rootname $::env(TIMING_REPORT)]_paths.rpt
