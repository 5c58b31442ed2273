# Trial metal-only change on release 1.2's database, from the change description

source flow/settings.tcl
source flow/eco_common.tcl
set trial_dir $::env(TRIAL_DIR)
set reports $trial_dir/reports
file mkdir $reports

set modes {func shift capture}
set block [read_eco_start $::env(TRIAL_START) $modes]

# cells and wiring before the change
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set places_before [cell_places $block]
set wiring_before [routed_wiring]

# change description
set connections {}
foreach line [read_change_lines $::env(TRIAL_CHANGE)] {
  if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
    error "eco2_trial: cannot read the change line '$line'"
  }
  lappend connections [lrange $line 1 3]
}
puts "eco2_trial: [llength $connections] connections in the change"

# A spare flop may only join a clock leaf with room for one more load, since the leaves are
# built at the kit's fanout limit of eight.
set max_clock_loads 8
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2_trial: no cell $inst_name"
  }
  set master [$inst getMaster]
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "eco2_trial: [$master getName] has no pin $pin"
  }
  if {[$mterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco2_trial: no clock net $net_name"
    }
    set loads [net_loads $net]
    puts "eco2_trial: clock net $net_name has $loads loads before the change"
    if {$loads >= $max_clock_loads} {
      error "eco2_trial: clock net $net_name already has $loads loads"
    }
  }
}

# connections
global_route -start_incremental
set touched {}
set new_nets {}
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }
  $iterm connect $net
  dict set touched $net_name 1
  puts "eco2_trial: $inst_name/$pin [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}] -> $net_name"
}

# Each net whose pins changed loses its wiring and is routed again.
drop_wires [lmap net_name [dict keys $touched] {$block findNet $net_name}]
puts "eco2_trial: [dict size $touched] nets routed again, [llength $new_nets] of them new"
route_eco $reports/eco2_trial eco2_trial

# Only connections and wires may change: every cell, fill included, keeps its master and place.
set places_after [cell_places $block]
set moved 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts "eco2_trial: $name removed"
    incr moved
  } elseif {[dict get $places_after $name] ne $place} {
    puts "eco2_trial: $name was $place, now [dict get $places_after $name]"
    incr moved
  }
}
if {$moved > 0 || [dict size $places_after] != [dict size $places_before]} {
  error "eco2_trial: cells changed ($moved moved or removed, [dict size $places_after] cells for [dict size $places_before])"
}
puts "eco2_trial: [dict size $places_after] cells, none added, moved or removed"

# nets whose wiring the router changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
  if {[wire_shapes $net] ne $before} {
    lappend rerouted $name
  }
}
set neighbours 0
set log [open $reports/eco2_trial_rerouted.rpt w]
foreach name [lsort $rerouted] {
  if {[dict exists $touched $name]} {
    puts $log "$name changed"
  } else {
    puts $log "$name neighbour"
    incr neighbours
  }
}
close $log
puts "eco2_trial: [llength $rerouted] nets with new wiring, $neighbours of them neighbours of the change"

# final views
write_final_views $trial_dir

# timing of the changed and the new register
time_extracted $trial_dir/spef/final $modes
write_mode_summary $reports/eco2_trial_after.rpt $modes
set paths $reports/eco2_trial_paths.rpt
close [open $paths w]
set clock_report [open $reports/eco2_trial_clock_leaf.rpt w]
foreach connection $connections {
  lassign $connection inst_name pin net_name
  if {$pin eq "CLK"} {
    puts $clock_report "$net_name [net_loads [$block findNet $net_name]] loads after the change"
  }
  if {$pin ni {D CLK}} {
    continue
  }
  foreach corner {slow fast} {
    foreach mode $modes {
      foreach delay {max min} {
        if {$pin eq "D"} {
          report_checks -path_delay $delay -to $inst_name/D -scenes ${mode}_$corner -fields {slew cap fanout} \
            -digits 3 >> $paths
        } else {
          report_checks -path_delay $delay -from $inst_name/CLK -scenes ${mode}_$corner -fields {slew cap fanout} \
            -digits 3 >> $paths
        }
      }
    }
  }
}
close $clock_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco2_trial_electrical.rpt
