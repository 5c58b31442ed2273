# Worst functional setup and hold of one corner on the hand-off views, without the scan paths

source flow/settings.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_verilog $handoff_dir/$top.v
link_design $top
set sdc $handoff_dir/${top}_func_$corner.sdc
read_sdc $sdc
read_spef $handoff_dir/${top}_$corner.spef

# One line for each check: the worst slack over every path group, with its startpoint and
# endpoint. The worst path must carry the timer's own worst slack, or a group was missed.
proc worst_paths {report paths} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      error "no $check path in $paths"
    }
    set slack [expr {[$worst slack] * 1e9}]
    if {abs($slack - [sta::worst_slack -$delay]) > 1e-5} {
      error "the worst $check path of $paths has $slack ns, the timer's worst slack is [sta::worst_slack -$delay] ns"
    }
    puts $report [join [list $paths $check [format %.6f $slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]] \t]
  }
}

set report [open $::env(MARGIN_REPORT).partial w]
puts $report [join [list mode func corner $corner views $handoff_dir sdc [file tail $sdc]] \t]
worst_paths $report all

# scan ports and scan data pins
# The scan inputs are the input ports named scan_*. The scan flops are the cells whose Liberty
# cell has an SCD pin, and their SCD pins are the scan data pins.
set scan_inputs {}
foreach port [get_ports scan_*] {
  if {[get_property $port direction] eq "input"} {
    lappend scan_inputs $port
  }
}
set scan_cells {}
foreach lib_pin [get_lib_pins */*/SCD] {
  lappend scan_cells [get_name [$lib_pin cell]]
}
set scan_cells [lsort -unique $scan_cells]
set scan_data_pins {}
foreach cell_name $scan_cells {
  foreach instance [get_cells -quiet -filter "ref_name == $cell_name" *] {
    lappend scan_data_pins [get_pins [get_full_name $instance]/SCD]
  }
}
if {[llength $scan_inputs] == 0 || [llength $scan_data_pins] == 0} {
  error "found [llength $scan_inputs] scan inputs and [llength $scan_data_pins] scan data pins"
}
puts $report [join [list excluded scan_inputs [llength $scan_inputs] scan_data_pins [llength $scan_data_pins] \
  scan_cells [join $scan_cells ,]] \t]

# Both sets are cut for this session alone, setup and hold.
set_false_path -from $scan_inputs
set_false_path -to $scan_data_pins
worst_paths $report functional

close $report
file rename -force $::env(MARGIN_REPORT).partial $::env(MARGIN_REPORT)
report_checks -path_delay min_max -format full_clock_expanded -digits 4 > [file rootname $::env(MARGIN_REPORT)]_paths.rpt
