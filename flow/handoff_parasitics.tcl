# Parasitics of the final layout for the hand-off, one SPEF a corner

source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)

# The layout comes in as DEF with the kit's LEF, so the cut resistances are the technology
# LEF's and not the flow's estimates, which the router's database still holds.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(HANDOFF_FROM)/$top.def

# one nominal extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $handoff_dir/${top}_nominal.spef
write_spef $nominal

# corners
source flow/spef.tcl
foreach corner {slow typ fast} {
  write_corner_spef $nominal $handoff_dir/${top}_$corner.spef $corner
  puts "handoff parasitics: $corner, capacitance x [dict get $corner_capacitance $corner]"
}
file delete $nominal
