# Trial metal-only change on the clock-gated build: a spare clock gate opened and its flop used

source flow/settings.tcl
source flow/eco_common.tcl
set trial_dir $::env(TRIAL_DIR)
set reports $trial_dir/reports
file mkdir $reports

set modes {func shift capture}
set block [read_eco_start $::env(TRIAL_START) $modes]

# cells and wiring before the change
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
    {*}[$inst getLocation] [$inst getOrient]]
}
set wiring_before [routed_wiring]

# change description
set connections {}
foreach line [read_change_lines $::env(TRIAL_CHANGE)] {
  if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
    error "spare_gate_trial: cannot read the change line '$line'"
  }
  lappend connections [lrange $line 1 3]
}
puts "spare_gate_trial: [llength $connections] connections in the change"

# connections
global_route -start_incremental
set touched {}
set new_nets {}
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "spare_gate_trial: no pin $inst_name/$pin"
  }
  set iterm [$inst findITerm $pin]
  # The flow keeps the spare cells and tie nets dont_touch, which the change lifts only while it
  # moves a pin.
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
    set kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $kept
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $inst_kept
  dict set touched $net_name 1
  puts "spare_gate_trial: $inst_name/$pin [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}] -> $net_name"
}

drop_wires [lmap net_name [dict keys $touched] {$block findNet $net_name}]
puts "spare_gate_trial: [dict size $touched] nets routed again, [llength $new_nets] of them new"
route_eco $reports/spare_gate_trial spare_gate_trial

# Only connections and wires may change: every cell, fill included, keeps its master and place.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    puts "spare_gate_trial: $name added, moved or changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $places_before]} {
  error "spare_gate_trial: cells changed ($changed added, moved or changed,\
    [llength [$block getInsts]] cells for [dict size $places_before])"
}
puts "spare_gate_trial: [dict size $places_before] cells, none added, moved or removed"

# nets whose wiring the router changed
set rerouted {}
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
  if {[wire_shapes $net] ne $before} {
    lappend rerouted "$name [expr {[dict exists $touched $name] ? "changed" : "neighbour"}]"
    if {![dict exists $touched $name]} {
      incr neighbours
    }
  }
}
set log [open $reports/spare_gate_trial_rerouted.rpt w]
puts $log [join [lsort $rerouted] \n]
close $log
puts "spare_gate_trial: [llength $rerouted] nets with new wiring, $neighbours of them neighbours of the change"

write_final_views $trial_dir

# timing
# The flop's data and clock paths in every mode at slow and fast, on extracted wires
time_extracted $trial_dir/spef/final $modes
write_mode_summary $reports/spare_gate_trial_after.rpt $modes
set paths $reports/spare_gate_trial_paths.rpt
close [open $paths w]
foreach connection $connections {
  lassign $connection inst_name pin net_name
  if {$pin ne "D"} continue
  foreach corner {slow fast} {
    foreach mode $modes {
      foreach delay {max min} {
        report_checks -path_delay $delay -to $inst_name/D -scenes ${mode}_$corner -format full_clock_expanded \
          -fields {slew cap fanout} -digits 3 >> $paths
      }
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/spare_gate_trial_electrical.rpt
