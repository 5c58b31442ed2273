# Hand-off views of one corner: Liberty model and SPEF, and at the slow corner also LEF and SDC

source flow/settings.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# corner views
set libs [dict get [list \
  slow $slow_libs \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_views/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $flow_dir/final/$top.odb
set ::clock_tree_built 1

# The model's SDC has no driving cells, which would count the slow library's input buffer into
# every arc of every corner's model.
read_sdc $handoff_dir/model_func.sdc
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $handoff_dir/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $handoff_dir/$top.lef
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  write_sdc -mode func -map_hpins $handoff_dir/${top}_func.sdc
  write_sdc -mode shift -map_hpins $handoff_dir/${top}_shift.sdc
}
