# Clock arrival at every register of one mode at one corner, for the hand-off constraints

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_from $::env(HANDOFF_FROM)

foreach lib [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
# The session runs in OpenROAD, whose timer the sign-off uses, so that the pins are the ones that
# the sign-off picks. The router's timer reads arrivals about a picosecond apart, which chose
# another scan_clk pin and moved the worst shift setup by 3 ps. OpenROAD takes the layout as DEF.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $handoff_from/$top.def

# The SPEF comes ahead of the constraints, as in the sign-off's own sessions, so that the
# reference pins that the constraints pick are measured on the extracted wires.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $mode]

# register clock pins
# A pin's arrival is taken midway between its early and late rising edge, as the sign-off takes
# it. The SRAMs are no sinks of a tree, and a pin that the clock reaches inverted can't be a
# reference.
set report [open $::env(ARRIVALS) w]
puts $report "# mode $mode corner $corner layout $handoff_from/$top.def"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $sram_master} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # A spare flop behind its closed gate sees no edge, which reads as infinite.
    if {![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    if {$late > [get_property $pin arrival_max_fall]} {
      continue
    }
    puts $report [format "pin\t%s\t%s\t%.6f" $name [get_full_name $pin] [expr {($early + $late) / 2}]]
  }
}
close $report
