# Clock gates: one gate for each enable, with its test enable on scan_en

# Synthesis spreads the registers of one enable over gates of eight at most, the cell's fanout
# limit, and ties their test enables low. The gates of one enable and one clock go back into one,
# which the tree builder then buffers like any clock net, so that the gate stands one level above
# its leaves and every gate holds at least eight registers.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "clock gates: no net scan_en"
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
  }
}

# test enables
# The RTL's own gates take scan_en through its buffers. Those of synthesis have it tied low,
# through buffers as well, which is how they are told apart here.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tied_low {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set inferred {}
set released {}
foreach gate $gates {
  set test [$gate findITerm SCE]
  set net [$test getNet]
  if {![tied_low $net]} continue
  $test disconnect
  $test connect $scan_enable
  lappend inferred $gate
  lappend released $net
}

# Tie cells and buffers left without a load go with their nets.
set removed 0
while {[llength $released]} {
  set next {}
  foreach net [lsort -unique $released] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  set released $next
}

# one gate for each enable
set kept {}
set merged 0
foreach gate $inferred {
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  set key [list [$clock getName] [$enable getName]]
  if {![dict exists $kept $key]} {
    dict set kept $key $gate
    continue
  }
  set gated [[[dict get $kept $key] findITerm GCLK] getNet]
  set old [[$gate findITerm GCLK] getNet]
  foreach iterm [$old getITerms] {
    if {[$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $gated
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $old
  incr merged
}

# Every inferred gate drives at least eight registers. Some of the RTL's drive one.
set small {}
dict for {key gate} $kept {
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
    }
  }
  if {$sinks < $clock_gate_least} {
    lappend small "[$gate getName] ($sinks)"
  }
}
if {[llength $small]} {
  error "clock gates: [llength $small] gates drive fewer than $clock_gate_least registers: [lrange $small 0 9]"
}
puts "clock gates: [llength $inferred] inferred, joined into [dict size $kept], [llength $gates] before in all, test enables on scan_en, $removed tie cells and buffers removed"
