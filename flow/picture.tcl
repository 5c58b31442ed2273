# Picture of the placed block

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/placed.def

# The grid is left out, so that cells, macros and pins show.
save_image -resolution 2.0 \
  -display_option {{Layers/Metal1} false} \
  -display_option {{Layers/Metal5} false} \
  -display_option {{Layers/TopMetal1} false} \
  $flow_dir/reports/placed.png
