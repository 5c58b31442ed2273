# Parasitics of the final layout for the hand-off, one SPEF a corner

source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)

# The layout comes in as DEF with the kit's LEF, so the cut resistances are the technology
# LEF's and not the flow's estimates, which the router's database still holds.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/final/$top.def

# one nominal extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $handoff_dir/${top}_nominal.spef
write_spef $nominal

# corners
# The kit has one set of extraction rules. Sign-off times the slow corner with 12% more
# capacitance and the fast one with 12% less, at nominal resistance, so each corner's file is
# the nominal one with its capacitance unit scaled.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
dict for {corner scale} $capacitance_scale {
  set source [open $nominal r]
  set target [open $handoff_dir/${top}_$corner.spef.partial w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $target "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
      set scaled 1
      break
    }
    puts $target $line
  }
  if {!$scaled} {
    error "handoff parasitics: no *C_UNIT line in $nominal"
  }
  fcopy $source $target
  close $source
  close $target
  file rename -force $handoff_dir/${top}_$corner.spef.partial $handoff_dir/${top}_$corner.spef
  puts "handoff parasitics: $corner, capacitance x $scale"
}
file delete $nominal
