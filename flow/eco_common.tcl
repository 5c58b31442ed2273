# Procedures of the ECO stages

# start database
# Libraries of both corners, the database and the constraints of the given modes. rc.tcl reads the
# flow's settings as globals and defines procedures, so it is sourced at global scope.
proc read_eco_start {database modes} {
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode [dict get $::mode_sdcs $mode]
  }
  uplevel #0 {source flow/rc.tcl}
  set_routing_layers -signal $::signal_layers
  return [ord::get_db_block]
}

# timing on extracted wires, a scene for each mode at slow and fast

proc time_extracted {folder modes} {
  extract_corners $folder {slow fast}
  foreach corner {slow fast} {
    set name [file tail $folder]_$corner
    read_spef -name $name $folder/$corner.spef
    foreach mode $modes {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] -spef $name
    }
  }
}

proc write_mode_summary {path modes} {
  close [open $path w]
  foreach corner {slow fast} {
    foreach mode $modes {
      report_checks -path_delay max -scenes ${mode}_$corner -format slack_only -digits 3 >> $path
      report_checks -path_delay min -scenes ${mode}_$corner -format slack_only -digits 3 >> $path
    }
  }
  report_tns -max -digits 3 >> $path
  report_tns -min -digits 3 >> $path
}

# worst paths and electrical misses of the final layout, as PREFIX_hold_paths.rpt and so on
proc write_path_reports {prefix} {
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > ${prefix}_hold_paths.rpt
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > ${prefix}_setup_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}

# released cells
# Every cell of the released layout but the fill is recorded with its status and place, the fill
# goes, and the rest are locked, so that the repair places its cells without moving neighbours.
proc lock_released_cells {} {
  set block [ord::get_db_block]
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
  return $released
}

# Each released cell takes its own status back, and one that moved fails the stage.
proc unlock_released_cells {released stage} {
  set block [ord::get_db_block]
  dict for {name place} $released {
    [$block findInst $name] setPlacementStatus [lindex $place 0]
  }
  set moved 0
  dict for {name place} $released {
    set inst [$block findInst $name]
    set now [expr {$inst eq "NULL" ? "removed" : [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]}]
    if {$now ne $place} {
      puts "$stage: $name was $place, now $now"
      incr moved
    }
  }
  if {$moved > 0} {
    error "$stage: $moved released cells moved or changed"
  }
}

# signal nets on the pins of the given cells, as a dictionary by name
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc drop_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# a net's routed shapes, vias by their box, in a fixed order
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

# shapes of every routed net, by name
proc routed_wiring {} {
  set wiring {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wiring [$net getName] [wire_shapes $net]
    }
  }
  return $wiring
}

# markers in a report of the router's check or of detailed routing
proc router_markers {path} {
  set report [open $path]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  return $markers
}

# A block for the chip leaves detailed routing with no marker.
proc check_router_markers {path stage} {
  set markers [router_markers $path]
  puts "$stage: $markers router markers"
  if {$markers > 0} {
    error "$stage: detailed routing left $markers markers, see $path"
  }
}

# The incremental global route opened before the change is closed, and the nets without wires
# are routed, into PREFIX_drc.rpt and PREFIX_antenna.rpt. Further options go to detailed routing.
proc route_eco {prefix stage args} {
  global_route -end_incremental
  detailed_route -output_drc ${prefix}_drc.rpt -verbose 1 {*}$args
  check_antennas -report_file ${prefix}_antenna.rpt
  check_router_markers ${prefix}_drc.rpt $stage
}

# Decap cells go wherever they fit and plain fill closes the rest. The fill keeps off sites under
# routed Metal1, so it comes after detailed routing without a marker. fill_8 and fill_4 stay out,
# since one call closes every gap with the widest master first and fill_8 would take decap_8's
# places.
proc fill_with_decap {stage} {
  set cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $cells
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $cells} {
      dict incr counts $master
    }
  }
  puts "$stage: fill $counts"
  global_connect
  check_placement
}

# lines of a change file, without blank lines and comments
proc read_change_lines {path} {
  set lines {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

proc write_final_views {folder} {
  file mkdir $folder/final
  write_db $folder/final/$::top.odb
  write_def $folder/final/$::top.def
  write_verilog $folder/final/$::top.v
}

# A spare cell's inputs on its cluster's tie-low or tie-high net, and a tie cell's output on its
# own; returns the tie nets that it created
proc tie_spare {inst master_name cluster ties} {
  set block [ord::get_db_block]
  if {$master_name eq "sg13g2_tielo"} {
    lappend ties L_LO spare_${cluster}_lo
  } elseif {$master_name eq "sg13g2_tiehi"} {
    lappend ties L_HI spare_${cluster}_hi
  }
  set created {}
  foreach {pin net_name} $ties {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend created $net_name
    }
    [$inst findITerm $pin] connect $net
  }
  return $created
}
