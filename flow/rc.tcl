# Wire and via resistance of the flow's estimates and extraction

source $platform/setRC.tcl
source flow/spef.tcl

# The extraction takes the via resistances of the technology LEF, with Via3 (which the LEF leaves
# out) as its neighbours, as the sign-off does. The platform's values, a tenth of those, stay in
# the estimates of placement, clock tree and global route, with which the block was built.
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit's rules with each metal's capacitance and resistance scaled by its calibration factor.
# A table line holds a spacing, the coupling and fringe capacitance and the resistance, but the
# RESOVER tables hold two spacings there. The rules number the metals by routing level.
proc calibrated_rules {rules target} {
  set capacitance {}
  set resistance {}
  foreach {setting factors} [list capacitance $::extraction_capacitance resistance $::extraction_resistance] {
    dict for {layer factor} $factors {
      set found [[ord::get_db_tech] findLayer $layer]
      if {$found eq "NULL" || [$found getRoutingLevel] == 0} {
        error "extraction_$setting names $layer, which is no routing layer"
      }
      dict set $setting [$found getRoutingLevel] $factor
    }
  }

  set source [open $rules r]
  set partial [open $target.partial w]
  set level 0
  set table ""
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> level table]} {
      puts $partial $line
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    if {$level == 0 || [llength $words] != 4 || ![string is double -strict [lindex $words 0]]} {
      puts $partial $line
      continue
    }
    lassign $words spacing coupling fringe ohms
    if {$table ne "RESOVER" && [dict exists $capacitance $level]} {
      set scale [dict get $capacitance $level]
      set coupling [format %.6g [expr {$coupling * $scale}]]
      set fringe [format %.6g [expr {$fringe * $scale}]]
    }
    if {[dict exists $resistance $level]} {
      set ohms [format %.6g [expr {$ohms * [dict get $resistance $level]}]]
    }
    puts $partial "$spacing $coupling $fringe $ohms"
  }
  close $source
  close $partial
  file rename -force $target.partial $target
  return $target
}

# The timer takes extracted parasitics through SPEF files, one a corner.
proc extract_corners {folder corners} {
  file mkdir $folder
  set rules $::platform/rcx_patterns.rules
  if {[llength $::extraction_capacitance] || [llength $::extraction_resistance]} {
    set rules [calibrated_rules $rules $folder/calibrated.rules]
  }
  extract_parasitics -ext_model_file $rules
  write_spef $folder/nominal.spef
  foreach corner $corners {
    write_corner_spef $folder/nominal.spef $folder/$corner.spef $corner
  }
}

# one corner in a session of its own
proc extract_for_timing {folder corner} {
  extract_corners $folder [list $corner]
  read_spef $folder/$corner.spef
}
