# ECO 3 on release 1.2's database: nets routed again in metal and via layers only

source flow/settings.tcl
source flow/eco_common.tcl
set eco3_dir $::env(ECO3_DIR)
set reports $eco3_dir/reports
file mkdir $reports

set modes {func shift capture}
set block [read_eco_start $::env(ECO3_START) $modes]

time_extracted $eco3_dir/spef/start $modes
write_mode_summary $reports/eco3_before.rpt $modes

# released cells
# Every cell stays, fill and spares included, so all of them are locked for the whole stage.
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
}

# routing rules
# Wider spacing cuts the coupling of a net to its neighbours. On the 0.42 and 0.48 um tracks,
# twice the minimum spacing keeps the next track on each side free.
set spacing_rule double_spacing
create_ndr -name $spacing_rule \
  -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42} \
  -width {Metal1 0.16 Metal2 0.20 Metal3 0.20 Metal4 0.20 Metal5 0.20}

# changes
# One line a net: its name, its class (clock, victim, hold, split) and the routing rule, or
# "default" where only its wire is laid again.
set changes {}
foreach line [read_change_lines $::env(ECO3_CHANGES)] {
  lassign $line name class rule
  if {[$block findNet $name] eq "NULL"} {
    error "eco3: no net $name in the layout"
  }
  if {$class ni {clock victim hold split}} {
    error "eco3: net $name has an unknown class '$class'"
  }
  if {$rule ni [list $spacing_rule default]} {
    error "eco3: net $name has an unknown rule '$rule'"
  }
  dict set changes $name [list $class $rule]
}
puts "eco3: [dict size $changes] nets to route again"

# released wiring
set released_wiring [routed_wiring]

# A changed net keeps the global routing guides of its released route, so that it keeps its path
# and layers. Laid out afresh by global routing, tree branches took detours of up to 400 um and
# moved the clock arrivals by up to 43 ps.
dict for {name change} $changes {
  lassign $change class rule
  if {$rule ne "default"} {
    assign_ndr -ndr $rule -net $name
  }
  drop_wires [$block findNet $name]
}
detailed_route -output_drc $reports/eco3_drc.rpt -verbose 1
# A diode would be a new cell, so an antenna left after routing fails the stage.
set antenna_nets [check_antennas -report_file $reports/eco3_antenna.rpt]
if {$antenna_nets > 0} {
  error "eco3: $antenna_nets nets break the antenna rule, see $reports/eco3_antenna.rpt"
}

check_router_markers $reports/eco3_drc.rpt eco3

# nets that changed
# The router lays the changed nets' neighbours again where it needs their tracks. The class file
# names the nets that the stage changed; the DEF comparison names every other changed net as moved
# beside them, and all are timed with the rest.
set class_names {clock clock_rule victim victim hold hold split split}
set classes_file [open $eco3_dir/net_classes.txt w]
dict for {name change} $changes {
  puts $classes_file "$name [dict get $class_names [lindex $change 0]]"
}
close $classes_file
set moved_beside 0
dict for {name shapes} $released_wiring {
  if {![dict exists $changes $name] && [wire_shapes [$block findNet $name]] ne $shapes} {
    incr moved_beside
  }
}
puts "eco3: $moved_beside nets moved beside the changed ones"

# cells
set moved 0
dict for {name place} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco3: $name was removed"
    incr moved
    continue
  }
  $inst setPlacementStatus [lindex $place 1]
  set now [list [$inst getMaster] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $place} {
    puts "eco3: $name was $place, now $now"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $released]} {
  error "eco3: cells changed ($moved moved or removed, [llength [$block getInsts]] cells for [dict size $released])"
}

# final views
write_final_views $eco3_dir

time_extracted $eco3_dir/spef/final $modes
write_mode_summary $reports/eco3_after.rpt $modes
write_path_reports $reports/eco3
