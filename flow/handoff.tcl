# Liberty model of the hand-off for one mode and corner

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
read_sdc -mode model $::env(MODEL_SDC)
define_scene model -mode model -liberty $libs

# The SPEF comes after the constraints, since a load set after it would be timed wrongly.
read_spef $handoff_dir/${top}_$corner.spef

set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]

write_timing_model -scene model -library_name $library $handoff_dir/$library.lib
