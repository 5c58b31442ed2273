# Decap trial without the router: OpenROAD's own fill on the released DEF, blind to routed wires

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DECAP_FROM_DEF)
file mkdir $flow_dir/final $flow_dir/reports

remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set summary [open $flow_dir/reports/decap_cells.rpt w]
foreach name {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1} {
  puts $summary [format "%-16s %8d" $name [dict get $counts $name]]
}
close $summary
write_def $flow_dir/final/$top.def
