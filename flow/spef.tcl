# SPEF of one corner from the nominal extraction

# The kit's rules are nominal only, and the sign-off times the slow and fast corners with the
# nominal capacitance scaled (corner_capacitance in the settings). A corner's file is the nominal
# one with its capacitance unit scaled, at nominal resistance.
proc write_corner_spef {nominal target corner} {
  set scale [dict get $::corner_capacitance $corner]
  set source [open $nominal r]
  set partial [open $target.partial w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $partial "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
      set scaled 1
      break
    }
    puts $partial $line
  }
  if {!$scaled} {
    error "no *C_UNIT line in $nominal"
  }
  fcopy $source $partial
  close $source
  close $partial
  file rename -force $target.partial $target
}
