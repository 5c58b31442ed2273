# Picture of the placed block

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/placed.def

save_image -resolution 2.0 $flow_dir/reports/placed.png
