# Names of the cells that a repair pass adds, and the timing summary of a stage

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}

# A repair pass's new cells take a prefix that names their pass, and each is logged with its area.
proc mark_new_cells {before prefix log} {
  set known {}
  foreach name $before {
    dict set known $name 1
  }
  set area 0.0
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name]} continue
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    $inst rename ${prefix}_$name
    puts $log [format "%-12s %-24s %9.2f %s" $prefix [$master getName] $cell_area ${prefix}_$name]
    set area [expr {$area + $cell_area}]
    incr count
  }
  return [list $count $area]
}

# Worst setup and hold slack of each scene, and both total negative slacks, into one file.
proc write_timing_summary {path} {
  close [open $path w]
  foreach corner {slow fast} {
    foreach mode $::timed_modes {
      report_checks -path_delay max -scenes ${mode}_$corner -format slack_only -digits 3 >> $path
      report_checks -path_delay min -scenes ${mode}_$corner -format slack_only -digits 3 >> $path
    }
  }
  report_tns -max -digits 3 >> $path
  report_tns -min -digits 3 >> $path
}

# Spare clusters' tie nets stay as placed. The tree stage drops their dont_touch, and repair then
# put a buffer between each tie-low cell and its cluster's flops.
proc keep_spare_ties {} {
  set ties [get_nets -quiet {spare_*_lo spare_*_hi}]
  if {[llength $ties]} {
    set_dont_touch $ties
  }
}
