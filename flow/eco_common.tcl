# Procedures of the ECO stages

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

# markers in a report of the router's check or of detailed routing
proc router_markers {path} {
  set report [open $path]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  return $markers
}
