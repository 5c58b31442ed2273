# Wire and via resistance of the flow's estimates and extraction

source $platform/setRC.tcl

# The extraction takes the via resistances of the technology LEF, with Via3 (which the LEF leaves
# out) as its neighbours, as the sign-off does. The platform's values, a tenth of those, stay in
# the estimates of placement, clock tree and global route, with which the block was built.
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The timer takes extracted parasitics through SPEF files. The kit's rules are nominal only, so
# the slow and fast corners take the nominal capacitance scaled as the sign-off does.
proc extract_corners {folder corners} {
  file mkdir $folder
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $folder/nominal.spef
  foreach corner $corners {
    set factor [dict get $::corner_capacitance $corner]
    exec python3 flow/scale_spef.py $folder/nominal.spef $folder/$corner.spef $factor
  }
}

# one corner in a session of its own
proc extract_for_timing {folder corner} {
  extract_corners $folder [list $corner]
  read_spef $folder/$corner.spef
}
