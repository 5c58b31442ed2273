# Hand-off views of one mode and corner: Liberty model, and in the functional mode the worst hold slack

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# Each model runs in a session of its own. With several corners loaded, the fast model would
# take the slow clock-to-output and hide hold misses at the chip.
set libs [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM)/$top.odb
set ::clock_tree_built 1
set ::ingoda_tae_corner $corner

# modes
# The model's constraints are the hand-off's without driving cells, which would count the slow
# library's input buffer into every arc of every corner's model.
if {$mode eq "func"} {
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  define_scene func -mode func -liberty $libs
  define_scene shift -mode shift -liberty $libs
}
read_sdc -mode model $::env(MODEL_SDC)
define_scene model -mode model -liberty $libs

# The SPEF comes after the constraints, since a load set after it would be timed wrongly.
read_spef $handoff_dir/${top}_$corner.spef

# worst hold slack by mode
if {$mode eq "func"} {
  set report [open $::env(SLACK_REPORT) w]
  foreach slack_mode {func shift} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slack_mode] min]]
    puts $report [format "%-6s %-6s hold %8.3f" $corner $slack_mode $slack]
  }
  close $report
  set library ${top}_$corner
} else {
  set library ${top}_${mode}_$corner
}

write_timing_model -scene model -library_name $library $handoff_dir/$library.lib
