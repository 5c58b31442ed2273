# Picture of the placed or the routed block

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set picture $::env(PICTURE)
read_def [dict get [list placed $flow_dir/placed.def routed $flow_dir/final/$top.def] $picture]

# The grid's layers are left out, so that cells, wires and macros show. The placed picture also
# drops Metal1 and Metal5, which hold only rails and straps there.
set hidden [dict get {placed {Metal1 Metal5 TopMetal1} routed {TopMetal1}} $picture]
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 2.0 {*}$options $flow_dir/reports/$picture.png
