# Clock arrival and slew at every clock pin and slack at every endpoint, one mode at one corner

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $flow_dir/final/$top.odb
set ::clock_tree_built 1
set sdc [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $mode]

# parasitics
# A SPEF file comes before the constraints, so that the scan ports' reference pins are chosen on
# the extracted wires, as the sign-off chooses them. Without one the database is extracted as the
# clock report extracts it.
if {$::env(TIMING_SPEF) ne ""} {
  set parasitics $::env(TIMING_SPEF)
  read_spef $parasitics
  read_sdc $sdc
} else {
  set parasitics "extracted in $::env(TIMING_WORK)"
  source flow/rc.tcl
  read_sdc $sdc
  extract_for_timing $::env(TIMING_WORK) $corner
}

proc value {object property} {
  set value [get_property $object $property]
  # A pin that no edge reaches reads as infinite.
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.6f $value]
}

# The table is written under another name and renamed when complete.
set table [open $::env(TIMING_TABLE).partial w]
puts $table "# $mode $corner [file normalize $flow_dir/final/$top.odb] $parasitics"

# clock sinks
# The registers' clock pins include the SRAMs'.
foreach pin [all_registers -clock_pins] {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$clocks eq ""} {
    set clocks -
  }
  puts $table [join [list sink [get_full_name $pin] [join $clocks ,] [value $pin arrival_max_rise] \
    [value $pin arrival_min_rise] [value $pin slew_max]] \t]
}

# clock tree pins
# Every pin on the nets that the class file names as routed again under the clock rule
if {[info exists ::env(CLOCK_NETS)] && $::env(CLOCK_NETS) ne ""} {
  set classes [open $::env(CLOCK_NETS)]
  foreach line [split [read $classes] \n] {
    lassign $line name class
    if {$class ne "clock_rule"} {
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "release timing: no net $name"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      puts $table [join [list tree [get_full_name $pin] $name [value $pin slew_max]] \t]
    }
  }
  close $classes
}

# endpoints
set endpoints [all_registers -data_pins]
foreach sram [get_cells -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    lappend endpoints $pin
  }
}
foreach pin $endpoints {
  puts $table [join [list end [get_full_name $pin] [value $pin slack_max] [value $pin slack_min]] \t]
}
foreach port [all_outputs] {
  puts $table [join [list end [get_full_name $port] [value $port slack_max] [value $port slack_min]] \t]
}

# input pin slews
# Every cell input of the layout, for the change of internal power that slews cause
if {[info exists ::env(ALL_SLEWS)] && $::env(ALL_SLEWS) eq "1"} {
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set slew [value $pin slew_max]
    if {$slew ne "-"} {
      puts $table [join [list input [get_full_name $pin] $slew] \t]
    }
  }
}

puts $table "worst [format %.6f [sta::worst_slack -max]] [format %.6f [sta::worst_slack -min]]"
close $table
file rename -force $::env(TIMING_TABLE).partial $::env(TIMING_TABLE)
puts "release timing: $mode $corner written to $::env(TIMING_TABLE)"
