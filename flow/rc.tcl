# Wire and via resistance of the flow's estimates and extraction

source $platform/setRC.tcl
source flow/spef.tcl

# The extraction takes the via resistances of the technology LEF, with Via3 (which the LEF leaves
# out) as its neighbours, as the sign-off does. The platform's values, a tenth of those, stay in
# the estimates of placement, clock tree and global route, with which the block was built.
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The timer takes extracted parasitics through SPEF files, one a corner.
proc extract_corners {folder corners} {
  file mkdir $folder
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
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
