# Clock arrivals by domain: every register and SRAM clock pin, as the timer sees them

# sinks by domain
# Taken in the functional mode, where each domain has its own clock. The lists hold pin names,
# so they serve in the shift mode too, where scan_clk reaches them all.
proc domain_sinks {clocks} {
  set sinks {}
  foreach clock $clocks {
    set pins {}
    foreach cell [all_registers -clock $clock -cells] {
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        set names {}
        foreach pin_clock [get_property $pin clocks] {
          lappend names [get_full_name $pin_clock]
        }
        if {$clock in $names} {
          lappend pins [get_full_name $pin]
        }
      }
    }
    dict set sinks $clock [lsort -unique $pins]
  }
  return $sinks
}

# An SRAM's own registers are those of its sample buffer in the clock of one port.
proc sram_registers {sinks sram_name clock} {
  set prefix [string range $sram_name 0 [expr {[string first sram.macro $sram_name] - 1}]]
  set registers {}
  foreach pin [dict get $sinks $clock] {
    if {[string first $prefix $pin] == 0 && ![string match $sram_name/* $pin]} {
      lappend registers $pin
    }
  }
  return $registers
}

# late rising arrival at each pin: minimum, mean and maximum
proc arrival_spread {pins} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
  }
  return [list $low [expr {$sum / [llength $pins]}] $high]
}

proc report_arrivals {sinks title channel} {
  puts $channel $title
  puts $channel [format "%-10s %7s %9s %9s %9s %9s" domain sinks first mean last spread]
  set all {}
  dict for {clock pins} $sinks {
    lassign [arrival_spread $pins] low mean high
    puts $channel [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock [llength $pins] $low $mean $high [expr {$high - $low}]]
    lappend all {*}$pins
  }
  lassign [arrival_spread $all] low mean high
  puts $channel [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" all [llength $all] $low $mean $high [expr {$high - $low}]]
}
