# Hand-off views of one corner: Liberty model and worst hold slack

source flow/settings.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# Each corner runs in a session of its own. With several corners loaded, the fast model would
# take the slow clock-to-output and hide hold misses at the chip.
set libs [dict get [list \
  slow $slow_libs \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_views/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $flow_dir/final/$top.odb
set ::clock_tree_built 1

# modes
# The model's constraints have no driving cells, which would count the slow library's input
# buffer into every arc of every corner's model.
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
read_sdc -mode model $::env(MODEL_SDC)
define_scene func -mode func -liberty $libs
define_scene shift -mode shift -liberty $libs
define_scene model -mode model -liberty $libs

# The SPEF comes after the constraints, since a load set after it would be timed wrongly.
read_spef $handoff_dir/${top}_$corner.spef

# worst hold slack by mode
set report [open $::env(SLACK_REPORT) w]
foreach mode {func shift} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $mode] min]]
  puts $report [format "%-6s %-6s hold %8.3f" $corner $mode $slack]
}
close $report

write_timing_model -scene model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
