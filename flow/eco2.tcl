# ECO 2 on release 1.1's database: spare cells on clear sites, tie nets, fill again

source flow/settings.tcl
source flow/repair_cells.tcl
source flow/eco_timing.tcl
set eco2_dir $::env(ECO2_DIR)
set reports $eco2_dir/reports
file mkdir $reports $eco2_dir/final

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(ECO2_START)
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
read_sdc -mode capture $capture_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set modes {func shift capture}

time_extracted $eco2_dir/spef/start $modes
write_mode_summary $reports/eco2_before.rpt $modes

# released cells
set released {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set released [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
dict for {name place} $released {
  [$block findInst $name] setPlacementStatus LOCKED
}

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
set drc_report [open $reports/eco2_placed_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "eco2: $markers router markers with the spares placed"
if {$markers > 0} {
  error "eco2: the placed spares give $markers markers, see $reports/eco2_placed_drc.rpt"
}

# released wiring
# The shapes of every routed net, to find the nets that the routing of the ties changes.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer via
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend found [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $found]
}

set released_wiring {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set released_wiring [$net getName] [wire_shapes $net]
  }
}

# tie nets
# One tie-low and one tie-high net a cluster; every spare input is on one of them.
global_route -start_incremental
set tie_nets {}
foreach spare $spare_cells {
  lassign $spare name master_name x y orient cluster ties
  set inst [$block findInst $name]
  if {$master_name eq "sg13g2_tielo"} {
    lappend ties L_LO spare_${cluster}_lo
  } elseif {$master_name eq "sg13g2_tiehi"} {
    lappend ties L_HI spare_${cluster}_hi
  }
  foreach {pin net_name} $ties {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend tie_nets $net_name
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco2: [llength $tie_nets] tie nets"

# The router clears a marker by routing released neighbours again, and none of them may change,
# so the ties get a single round. A marker left after it fails the stage.
set tie_route_rounds 1
global_route -end_incremental
detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1 -droute_end_iter $tie_route_rounds
check_antennas -report_file $reports/eco2_antenna.rpt

set drc_report [open $reports/eco2_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "eco2: $markers router markers"
if {$markers > 0} {
  error "eco2: detailed routing left $markers markers, see $reports/eco2_drc.rpt"
}

# A released net that the router changed marks the spares beside it. The stage writes the places
# of the changed shapes, and the sites are chosen again around them (flow/eco2.mk).
set conflicts [open $eco2_dir/conflicts.txt w]
set changed 0
dict for {name shapes} $released_wiring {
  set now [wire_shapes [$block findNet $name]]
  if {$now ne $shapes} {
    incr changed
    foreach shape $now {
      if {$shape ni $shapes} {
        lassign $shape layer x1 y1 x2 y2
        puts $conflicts "$name [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]"
      }
    }
  }
}
close $conflicts
puts "eco2: $changed released nets changed by the tie routing"
if {$changed > 0} {
  error "eco2: $changed released nets changed, see $eco2_dir/conflicts.txt"
}

# released cells back to their own status
dict for {name place} $released {
  [$block findInst $name] setPlacementStatus [lindex $place 0]
}
set moved 0
dict for {name place} $released {
  set inst [$block findInst $name]
  set now [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $place} {
    puts "eco2: $name was $place, now $now"
    incr moved
  }
}
if {$moved > 0} {
  error "eco2: $moved released cells moved or changed"
}

# fill
# As in ECO 1: decap cells where they fit, plain fill in the rest.
set eco2_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $eco2_fill_cells
set fill_counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $eco2_fill_cells} {
    dict incr fill_counts $master
  }
}
puts "eco2: fill $fill_counts"
global_connect
check_placement

# final views
write_db $eco2_dir/final/$top.odb
write_def $eco2_dir/final/$top.def
write_verilog $eco2_dir/final/$top.v

time_extracted $eco2_dir/spef/final $modes
write_mode_summary $reports/eco2_after.rpt $modes
report_design_area >> $reports/eco2_after.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/eco2_hold_paths.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $reports/eco2_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco2_electrical.rpt
