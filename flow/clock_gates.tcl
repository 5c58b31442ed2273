# Clock gates: eight registers to a gate, with its test enable on scan_en

# Synthesis spreads the registers of one enable over gates of eight at most, the cell's fanout
# limit, with some gates left under eight, and ties their test enables low.
set block [ord::get_db_block]
set db [ord::get_db]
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

# gates of eight
# A gate that drives eight registers takes the place of a leaf buffer. One joined over a whole
# enable got a tree of its own below it, two levels deep, and the builder then deepened every
# branch of its domain to match (clk_pkt 0.6 ns later at the slow corner). So the registers of
# one enable and one clock are dealt out eight to a gate, in the order of their names, which
# keeps the bits of a word together. The few left over keep the free clock and a hold select on
# the same enable, since a gate drives at least eight registers.
proc natural_key {name} {
  set key ""
  foreach {token digits} [regexp -all -inline {[^0-9]+|([0-9]+)} $name] {
    if {$digits ne ""} {
      append key [format %08d [scan $digits %d]]
    } else {
      append key $token
    }
  }
  return $key
}

proc register_pins {net gate} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend pins $iterm
    }
  }
  return $pins
}

set sets {}
foreach gate $inferred {
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  dict lappend sets [list [$clock getName] [$enable getName]] $gate
}

set kept {}
set removed_gates 0
set selects 0
set select_master [$db findMaster $clock_gate_select]
dict for {key members} $sets {
  lassign $key clock_name enable_name
  set clock [$block findNet $clock_name]
  set enable [$block findNet $enable_name]
  set pins {}
  foreach gate $members {
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [register_pins $gated $gate] {
      lappend pins [list [natural_key [[$iterm getInst] getName]] $iterm]
    }
  }
  set pins [lmap pair [lsort -index 0 $pins] {lindex $pair 1}]
  set groups [expr {[llength $pins] / $clock_gate_least}]

  # each group of eight behind one of the set's gates, the rest of the gates removed
  for {set group 0} {$group < [llength $members]} {incr group} {
    set gate [lindex $members $group]
    set gated [[$gate findITerm GCLK] getNet]
    if {$group >= $groups} {
      odb::dbInst_destroy $gate
      if {![llength [$gated getITerms]]} {
        odb::dbNet_destroy $gated
      }
      incr removed_gates
      continue
    }
    foreach iterm [lrange $pins [expr {$group * $clock_gate_least}] [expr {($group + 1) * $clock_gate_least - 1}]] {
      if {[$iterm getNet] ne $gated} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    dict set kept $gate $key
  }
  if {$groups > [llength $members]} {
    error "clock gates: $enable_name has more groups of eight than gates"
  }

  # the rest on the free clock, each with a hold select
  foreach iterm [lrange $pins [expr {$groups * $clock_gate_least}] end] {
    set register [$iterm getInst]
    $iterm disconnect
    $iterm connect $clock
    set data [$register findITerm D]
    set output [$register findITerm Q]
    set data_net [$data getNet]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "[$register getName]_held"]
      $output connect $output_net
    }
    set select [odb::dbInst_create $block $select_master "[$register getName]_hold_select"]
    set selected [odb::dbNet_create $block "[$register getName]_selected"]
    [$select findITerm A0] connect $output_net
    [$select findITerm A1] connect $data_net
    [$select findITerm S] connect $enable
    [$select findITerm X] connect $selected
    $data disconnect
    $data connect $selected
    incr selects
  }
}

# No register of the ungated list is behind an inferred gate.
set patterns {}
set list [open $ungated_registers]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend patterns [string map {/ .} $line]
  }
}
close $list
set listed {}
foreach gate [dict keys $kept] {
  foreach iterm [register_pins [[$gate findITerm GCLK] getNet] $gate] {
    set name [[$iterm getInst] getName]
    regsub {(\[[0-9]+\])?\$_.*$} [string map {\\ {}} $name] {} register
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        lappend listed $name
        break
      }
    }
  }
}
if {[llength $listed]} {
  error "clock gates: [llength $listed] registers of $ungated_registers are gated: [lrange $listed 0 4]"
}

# Every inferred gate drives at least eight registers. Some of the RTL's drive one.
set small {}
dict for {gate key} $kept {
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
puts "clock gates: [llength $inferred] inferred over [dict size $sets] enables, [dict size $kept] kept with eight registers each, $removed_gates removed, $selects registers left on a hold select; test enables on scan_en, $removed tie cells and buffers removed"
