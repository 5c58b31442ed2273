# Clock arrivals of the routed block in one mode at one corner, held to the clock targets

source flow/settings.tcl
source flow/clock_arrivals.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
# A layout that is only read has its reports and parasitics written to a folder of the check's own.
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : $flow_dir}]

foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $flow_dir/final/$top.odb
set ::clock_tree_built 1
source flow/rc.tcl

# The domains' sinks come from the functional constraints, which the shift ones then replace.
read_sdc $func_sdc
set sinks [domain_sinks $functional_clocks]
if {$mode eq "shift"} {
  read_sdc -mode shift $shift_sdc
}
extract_for_timing $work_dir/spef/clocks_$mode $corner

set report [open $work_dir/reports/clocks_${mode}_$corner.rpt w]
report_arrivals $sinks "$mode mode, $corner corner, late arrivals in ns" $report
set misses {}
set figures {}

# spread and insertion
set all {}
dict for {clock pins} $sinks {
  lassign [arrival_spread $pins] low mean high
  if {$mode eq "func" && $clock in $insertion_clocks} {
    lappend figures "FIGURE clock_last_sink_func_${corner}_${clock}_ns [format %.3f $high]"
  }
  if {$mode eq "func" && $high - $low > $clock_skew_limit} {
    lappend misses "$clock spreads [format %.3f [expr {$high - $low}]] ns"
  }
  if {$mode eq "func" && $clock in $insertion_clocks && $high > $insertion_limit} {
    lappend misses "$clock reaches its last sink at [format %.3f $high] ns"
  }
  lappend all {*}$pins
}
lassign [arrival_spread $all] low mean high
if {$mode eq "shift"} {
  lappend figures "FIGURE clock_spread_shift_${corner}_scan_clk_ns [format %.3f [expr {$high - $low}]]"
}
if {$mode eq "shift" && $high - $low > $clock_skew_limit} {
  lappend misses "scan_clk spreads [format %.3f [expr {$high - $low}]] ns over all domains"
}

# SRAM clock advance
if {$mode eq "func"} {
  puts $report ""
  puts $report [format "%-48s %8s %9s" pin clock advance]
  foreach sram [get_cells -filter "ref_name == $sram_master"] {
    foreach {pin_name clock} $sram_clock_pins {
      set pin [get_pins [get_full_name $sram]/$pin_name]
      set register_mean [lindex [arrival_spread [sram_registers $sinks [get_full_name $sram] $clock]] 1]
      set advance [expr {$register_mean - [get_property $pin arrival_max_rise]}]
      puts $report [format "%-48s %8s %9.3f" [get_full_name $pin] $clock $advance]
      if {$advance > $sram_clock_advance_limit} {
        lappend misses "[get_full_name $pin] comes [format %.3f $advance] ns ahead of its registers"
      }
    }
  }
}

puts $report ""
foreach figure $figures {
  puts $report $figure
}
foreach miss $misses {
  puts $report "MISS $miss"
}
close $report
if {[llength $misses]} {
  puts "clocks $mode $corner: [llength $misses] misses"
  exit 1
}
puts "clocks $mode $corner: targets met"
