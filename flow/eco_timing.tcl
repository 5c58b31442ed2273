# Timing of an ECO stage on extracted wires, a scene for each mode at slow and fast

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
