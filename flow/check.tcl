# Checks of the placed block in one mode

source flow/settings.tcl
set mode $::env(MODE)
set sdc [dict get $mode_sdcs $mode]
set faults {}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/placed.odb

# constraints that match nothing
# While the file is read, every query that finds nothing is a fault.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::faults "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename plain_$query $query
}

# timing of this mode, for the record
source flow/rc.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -digits 3 > $flow_dir/reports/timing_$mode.rpt
report_worst_slack -max -digits 3 >> $flow_dir/reports/timing_$mode.rpt
report_worst_slack -min -digits 3 >> $flow_dir/reports/timing_$mode.rpt

# unconstrained endpoints
# An endpoint that only a set_max_delay bounds has no hold check on purpose, and counts as
# constrained as long as its setup side is timed.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
set section ""
set spare_clocks 0
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: .*unconstrained endpoint} $line]} {
    set section endpoints
  } elseif {[regexp {^Warning: There are \d+ unclocked register} $line]} {
    set section unclocked
  } elseif {[regexp {^Warning:} $line]} {
    lappend faults [string trim $line]
    set section other
  } elseif {$section eq "endpoints" && [string trim $line] ne ""} {
    set name [string trim $line]
    set objects [get_pins -quiet $name]
    if {![llength $objects]} {
      set objects [get_ports -quiet $name]
    }
    if {![llength $objects] || [get_property $objects slack_max] eq "INF"} {
      lappend faults "unconstrained endpoint $name"
    }
  } elseif {$section eq "unclocked" && [string trim $line] ne ""} {
    # A spare flop is unclocked until a change uses it: its clock pin is tied low, or its
    # spare clock gate's enable is, which the timer takes as a constant clock.
    if {[regexp {^spare_\d{3}_dff\d+/CLK$} [string trim $line]]} {
      incr spare_clocks
    } else {
      lappend faults "unclocked register pin [string trim $line]"
    }
  } elseif {$section eq "other" && [string trim $line] ne ""} {
    lappend faults "  [string trim $line]"
  }
}

if {$spare_clocks} {
  puts "check $mode: $spare_clocks spare flops unclocked, their clocks or their gates' enables tied low"
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[info exists notch_width]} {
    set notch_x [expr {[$die xMax] - round($notch_width * $dbu)}]
    set notch_y [expr {[$die yMax] - round($notch_height * $dbu)}]
  } else {
    set notch_x [expr {[$die xMax] / 2}]
    set notch_y [expr {[$die yMax] / 2}]
  }

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "macro $name faces [$inst getOrient]"
    }
    foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]] {
      lassign $corner x y
      if {$x % 5 || $y % 5} {
        lappend faults "macro $name is off the manufacturing grid"
      }
    }
    foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
                         [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]] {
      lassign $corner x y
      if {$x > [$die xMax] || $y > [$die yMax] || $x < [$die xMin] || $y < [$die yMin] || \
          ($x > $notch_x && $y > $notch_y)} {
        lappend faults "macro $name leaves the L outline"
      }
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
  }

  # supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt} message]} {
      lappend faults "supply $net: $message"
    }
  }
}

set report [open $flow_dir/reports/check_$mode.rpt w]
foreach fault $faults {
  puts $report $fault
}
close $report
if {[llength $faults]} {
  puts "check $mode: [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  exit 1
}
puts "check $mode: clean"
