# Ingoda-TAE layout settings, by stage

# design and kit
set top ingoda_tae
set flow_dir $::env(FLOW_DIR)
# The flow's platform views of the cells are the ones that sign-off reads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lef $sram_views/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_views/lib/${sram_master}_slow_1p08V_125C.lib]
set func_sdc constraints/ingoda_tae_func.sdc

# floorplan
set utilization 0.52
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin_x 9.6
set core_margin_y 7.56
set pin_channel 70.0
set back_to_back 15.0
set macro_keepout 5.0
set min_logic_width 150.0
set signal_layers Metal1-Metal5
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set pin_pitch 6.0
set corner_offset 20.0

# power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 40.0
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 100.0

# scan
set scan_chain_clocks {clk_core clk_core clk_core clk_pkt clk_pkt clk_pkt clk_ring clk_ref}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_bin 60.0

# placement
set place_density 0.60
set place_threads 8
