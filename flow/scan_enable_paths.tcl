# scan_en in capture at one corner: worst setup and hold by kind of endpoint
source flow/settings.tcl
set corner $env(CORNER)
foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
# The layout comes in as DEF, so that the SDC helper knows the SRAMs as macros and leaves their
# clock pins out of the mean arrival, as the sign-off does.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $env(DEF)
# parasitics before the SDC, as the sign-off reads them, so that the reference pin is chosen on them
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $capture_sdc

set out [open $env(REPORT) w]
puts $out "corner $corner sdc $capture_sdc"
puts $out "worst overall setup [format %.4f [sta::worst_slack -max]] hold [format %.4f [sta::worst_slack -min]]"

proc classify {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13* $cell]} { return "sram_$name" }
  if {[string match sg13g2_slgcp* $cell] || [string match sg13g2_lgcp* $cell]} { return "gate_$name" }
  if {[string match sg13g2_sdf* $cell]} { return "flop_$name" }
  return "other_${cell}_$name"
}

foreach delay {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  set count {}
  set worst_pin {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set class [classify $pin]
    set slack [get_property $end slack]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set worst_pin $class [get_full_name $pin]
    }
  }
  foreach class [lsort [dict keys $worst]] {
    puts $out [format "%-4s %-28s %6d endpoints worst %9.4f at %s" $delay $class [dict get $count $class] [dict get $worst $class] [dict get $worst_pin $class]]
  }
}
close $out

report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -digits 4 -fields {slew cap fanout} > $env(REPORT).setup_paths
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -digits 4 -fields {slew cap fanout} > $env(REPORT).hold_paths
