# Scan chains: stitched by location after the first placement, each inside one clock domain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops by domain
# The functional constraints are loaded, so a flop's domain is the clock that reaches it through
# its clock mux and any clock gate.
set domain_of {}
foreach clock [lsort -unique $scan_chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
      if {[dict exists $domain_of [$inst getName]]} {
        error "scan stitch: [$inst getName] lies in two domains"
      }
      dict set domain_of [$inst getName] $clock
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
    incr scan_flops
    if {![dict exists $domain_of [$inst getName]]} {
      error "scan stitch: [$inst getName] has no functional clock"
    }
  }
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a port.
# Such a flop samples another domain or an asynchronous port, so its data or reset comes from one.
proc synchronizer_stage {inst clock} {
  upvar domain_of domain_of
  foreach pin {D RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach start [get_fanin -to [get_pins [$inst getName]/$pin] -startpoints_only -flat] {
      if {[$start is_top_level_port]} {
        return 1
      }
      set source_inst [sta::sta_to_db_inst [$start instance]]
      if {[dict exists $domain_of [$source_inst getName]] && [dict get $domain_of [$source_inst getName]] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# order by location
# Flops are walked in bands of rows, left to right and back, and each domain's walk is cut into
# its chains of nearly equal length.
proc location_key {inst} {
  upvar scan_bin bin dbu dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int($y / $bin)}]
  set walk [expr {$band % 2 ? -$x : $x}]
  return [list $band $walk]
}

set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set bands {}
  dict for {name domain} $domain_of {
    if {$domain ne $clock} continue
    set inst [$block findInst $name]
    lassign [location_key $inst] band walk
    dict lappend bands $band [list $walk $inst]
  }
  set ordered {}
  foreach band [lsort -integer [dict keys $bands]] {
    foreach entry [lsort -real -index 0 [dict get $bands $band]] {
      lappend ordered [lindex $entry 1]
    }
  }
  set count [llength [lsearch -all $scan_chain_clocks $clock]]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    dict set chains $clock $part [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
}

# stitch
proc q_net {inst} {
  upvar block block
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set used {}
set chain 0
foreach clock $scan_chain_clocks {
  set part [llength [lsearch -all [lrange $scan_chain_clocks 0 [expr {$chain - 1}]] $clock]]
  set flops [dict get $chains $clock $part]
  if {![llength $flops]} {
    error "scan stitch: chain $chain in $clock is empty"
  }

  # end the chain on a flop that is no synchronizer stage
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [synchronizer_stage [lindex $flops $last] $clock]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan stitch: chain $chain has only synchronizer stages"
  }
  set flops [list {*}[lreplace $flops $last $last] [lindex $flops $last]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  # The RTL ties scan_out low until the chains exist; the tie goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts "scan chain $chain: $clock, [llength $flops] flops"
  lappend used {*}$flops
  incr chain
}

if {[llength $used] != $scan_flops} {
  error "scan stitch: [llength $used] of $scan_flops flops are on chains"
}
