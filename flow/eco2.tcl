# ECO 2 on release 1.1's database: spare cells on clear sites, tie nets, fill again

source flow/settings.tcl
source flow/repair_cells.tcl
source flow/eco_common.tcl
set eco2_dir $::env(ECO2_DIR)
set reports $eco2_dir/reports
file mkdir $reports

set modes {func shift capture}
set block [read_eco_start $::env(ECO2_START) $modes]

time_extracted $eco2_dir/spef/start $modes
write_mode_summary $reports/eco2_before.rpt $modes

# released cells
set released [lock_released_cells]

# spare cells
# Their sites come from scripts/spare_sites.py, which keeps them off routed Metal1 and under a
# free Metal2 landing for each input.
set spare_cells {}
source $eco2_dir/spare_cells.tcl
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/spare_cells.rpt w]
foreach spare $spare_cells {
  lassign $spare name master_name x y orient cluster ties
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set spare_area [expr {$spare_area + $area}]
  puts $log [format "%-24s %-18s %9.2f %s" $name $master_name $area $cluster]
}
close $log
global_connect
puts "eco2: [llength $spare_cells] spare cells, [format %.1f $spare_area] um2"
check_placement

# The router checks the placed spares against the routed layout before any tie is routed: each
# input must have an access point, and the spares' own metal must not touch a released wire.
pin_access
drt::check_drc -output_file $reports/eco2_placed_drc.rpt
set markers [router_markers $reports/eco2_placed_drc.rpt]
puts "eco2: $markers router markers with the spares placed"
if {$markers > 0} {
  error "eco2: the placed spares give $markers markers, see $reports/eco2_placed_drc.rpt"
}

# crosstalk hold repair
# Each endpoint whose hold misses under the crosstalk bound on release 1.1, where the analysis could
# not rule its aggressors out, takes a delay cell in front of the capturing pin. The margins are
# below 0.15 ns, which the smallest delay cell covers at every corner. An endpoint whose repair
# made the router change a released net in an earlier round stays unrepaired and is listed.
set repair_cell sg13g2_dlygate4sd1_1
set repair_setup_keep 0.5
set dropped {}
if {[file exists $::env(ECO2_DROPPED)]} {
  set dropped_file [open $::env(ECO2_DROPPED)]
  set dropped [split [string trim [read $dropped_file]] \n]
  close $dropped_file
}
set repair_log [open $reports/hold_cells_eco2.rpt w]
set repair_endpoint {}
set repair_area 0.0
set repairs [open $::env(ECO2_REPAIRS)]
foreach line [split [read $repairs] \n] {
  if {![regexp {^REPAIR hold ((\S+)/(\S+)) margin} $line -> endpoint instance pin]} {
    continue
  }
  if {$endpoint in $dropped} {
    puts "eco2: $endpoint left unrepaired"
    continue
  }
  set pins [get_pins [string map {[ \\[ ] \\]} $instance]/$pin]
  if {[llength $pins] != 1} {
    error "eco2: no single pin $endpoint for the crosstalk repair"
  }
  # The analysis weighs setup in the modes where hold misses; a pin that another mode times
  # tighter keeps its setup slack instead.
  set setup_slack [get_property $pins slack_max]
  if {$setup_slack < $repair_setup_keep} {
    puts "eco2: $endpoint left unrepaired, setup slack [format %.3f $setup_slack] ns"
    continue
  }
  set before [instance_names]
  insert_buffer -buffer_cell $repair_cell -load_pins $pins -buffer_name xtalk -net_name xtalk_net
  set name eco2_hold_[dict size $repair_endpoint]
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $before} {
      $inst rename $name
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set repair_area [expr {$repair_area + $area}]
      puts $repair_log [format "%-12s %-24s %9.2f %s" eco2_hold [$master getName] $area $name]
    }
  }
  dict set repair_endpoint $name $endpoint
}
close $repairs
close $repair_log
puts "eco2: [dict size $repair_endpoint] crosstalk hold cells, [format %.1f $repair_area] um2"

# Only the new delay cells move into place.
if {[dict size $repair_endpoint] > 0} {
  detailed_placement
}
set repair_nets {}
dict for {name endpoint} $repair_endpoint {
  foreach net_name [dict keys [signal_nets [list [$block findInst $name]]]] {
    dict set repair_nets $net_name $endpoint
  }
}

# released wiring
# The shapes of every routed net, to find the nets that the routing of the ties changes.
set released_wiring [routed_wiring]

# tie nets
# One tie-low and one tie-high net a cluster; every spare input is on one of them. The nets of the
# delay cells lose their wires, and the router lays them again with the ties.
global_route -start_incremental
drop_wires [lmap name [dict keys $repair_nets] {$block findNet $name}]
puts "eco2: [dict size $repair_nets] nets of the delay cells routed again"
set tie_nets {}
foreach spare $spare_cells {
  lassign $spare name master_name x y orient cluster ties
  lappend tie_nets {*}[tie_spare [$block findInst $name] $master_name $cluster $ties]
}
puts "eco2: [llength $tie_nets] tie nets"

# The router clears a marker by routing released neighbours again, and none of them may change,
# so the ties get a single round. A marker left after it fails the stage.
set tie_route_rounds 1
route_eco $reports/eco2 eco2 -droute_end_iter $tie_route_rounds

# A released net that the router changed marks what was routed beside it. A delay cell's net within
# a micron of a changed shape drops that endpoint's repair; otherwise the places of the changed
# shapes keep the spares away when the sites are chosen again (flow/eco2.mk).
set new_shapes {}
foreach name [concat $tie_nets [dict keys $repair_nets]] {
  foreach shape [wire_shapes [$block findNet $name]] {
    lappend new_shapes [list $name {*}[lrange $shape 1 end]]
  }
}
set conflicts [open $eco2_dir/conflicts.txt w]
set clusters [open $eco2_dir/conflict_clusters.txt w]
set dropped_now [open $eco2_dir/dropped_now.txt w]
set changed 0
dict for {name shapes} $released_wiring {
  if {[dict exists $repair_nets $name]} {
    continue
  }
  set now [wire_shapes [$block findNet $name]]
  if {$now eq $shapes} {
    continue
  }
  incr changed
  set causes {}
  foreach shape $now {
    if {$shape in $shapes} {
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    foreach new $new_shapes {
      lassign $new cause nx1 ny1 nx2 ny2
      if {[dict exists $repair_nets $cause] && $nx1 < $x2 + 1000 && $nx2 > $x1 - 1000
          && $ny1 < $y2 + 1000 && $ny2 > $y1 - 1000} {
        dict set causes [dict get $repair_nets $cause] 1
      }
    }
  }
  if {[dict size $causes] > 0} {
    foreach endpoint [dict keys $causes] {
      puts $dropped_now $endpoint
    }
    puts "eco2: $name changed beside the repair of [dict keys $causes]"
    continue
  }
  set ties {}
  foreach shape $now {
    if {$shape in $shapes} {
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    puts $conflicts "$name [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]"
    foreach new $new_shapes {
      lassign $new cause nx1 ny1 nx2 ny2
      if {![dict exists $repair_nets $cause] && $nx1 < $x2 + 1000 && $nx2 > $x1 - 1000
          && $ny1 < $y2 + 1000 && $ny2 > $y1 - 1000} {
        dict set ties $cause 1
      }
    }
  }
  # A net changed again in a later round takes the whole cluster of the ties beside it away.
  foreach tie [dict keys $ties] {
    foreach iterm [[$block findNet $tie] getITerms] {
      set box [[$iterm getInst] getBBox]
      puts $clusters "$name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
  }
}
close $conflicts
close $clusters
close $dropped_now
puts "eco2: $changed released nets changed by the tie routing"
if {$changed > 0} {
  error "eco2: $changed released nets changed, see $eco2_dir/conflicts.txt"
}

# released cells back to their own status
unlock_released_cells $released eco2

# fill
# As in ECO 1: decap cells where they fit, plain fill in the rest.
fill_with_decap eco2

# final views
write_final_views $eco2_dir

time_extracted $eco2_dir/spef/final $modes
write_mode_summary $reports/eco2_after.rpt $modes
report_design_area >> $reports/eco2_after.rpt
write_path_reports $reports/eco2
