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
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_views/lib/${sram_master}_typ_1p20V_25C.lib]
# The sign-off's RC corners: the nominal extraction's capacitance, scaled.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
set cut_resistances {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Factors on each metal's capacitance and resistance in the kit's rules, for the flow's own
# extraction only, calibrated against the sign-off's (flow against sign-off in the physical notes).
# Empty lists leave the rules as they are.
set extraction_capacitance {}
set extraction_resistance {}
set func_sdc constraints/ingoda_tae_func.sdc
set shift_sdc constraints/ingoda_tae_shift.sdc
set capture_sdc constraints/ingoda_tae_capture.sdc
set mode_sdcs [dict create func $func_sdc shift $shift_sdc capture $capture_sdc]
# modes that placement, repair, routing and the ECO stage time
set timed_modes {func shift}

# floorplan
# The outline was frozen with the RTL at the bounding box that 52% utilization of the L gave,
# and the floorplan check holds the netlist to that share.
set utilization 0.52
set utilization_tolerance 0.01
set die_width 2217.60
set die_height 2184.84
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin_x 9.6
set core_margin_y 7.56
set pin_channel 70.0
set back_to_back 15.0
set macro_keepout 5.0
set min_logic_width 150.0
set mouth_depth 40.0
set mouth_margin 20.0
set mouth_density 50
set notch_corner_reach 0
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
# spare clusters placed with the logic
set spares_in_base 0
# a spare clock gate in every cluster, on its region's clock root, clocking the cluster's flops
set spare_clock_gates 0
set layer_adjustments {Metal2 0.35 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# clock tree
set functional_clocks {clk_core clk_pkt clk_ref clk_ring}
set clock_mux_cell sg13g2_mux2_2
set cts_cluster_size 8
set cts_max_skew 0.2
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_pins {A_CLK clk_pkt B_CLK clk_core}
set sram_clock_advance_aim 0.2
set sram_clock_advance_limit 0.3
set clock_skew_limit 0.6
set insertion_clocks {clk_core clk_pkt}
set insertion_limit 2.7
set scan_branch_steps 12
set scan_match_tolerance 0.1
# how far a domain's mean arrival in shift may stay ahead of the deepest domain's
set scan_branch_lead {}
set mux_inset 10.0
set scan_trunk_step 300.0
# twice the minimum spacing on every clock net, from the tree on
set clock_routing_rule 0
# the gates that synthesis infers, joined into one for each enable
set clock_gate_sets 0
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_least 8
set clock_gate_select sg13g2_mux2_1
set ungated_registers flow/ungated_registers.txt

# timing repair
# Hold repair keeps this much setup slack, since the sign-off extracts 12% more capacitance at
# the slow corner than the flow's nominal rules.
set hold_margin 0.1
set setup_keep 0.15
set sram_hold_cells {0.25 sg13g2_dlygate4sd1_1 0.4 sg13g2_dlygate4sd2_1 10.0 sg13g2_dlygate4sd3_1}
set sram_channel_depth 20.0

# routing
set groute_rounds 100
set groute_overflow_edges 0
set routed_hold_margin 0.05
set route_slack_allowance 0.1
# a buffer after a flop that drives a synchronizer, and the test trees' cells at their strongest
set strong_noise_drivers 0
set noise_buffer sg13g2_buf_4
set noise_tree_size 4
set noise_leaf_length 100.0
set strong_tied_clears 0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The flow's own extraction reads up to this much more slack than the sign-off's (Budgets in the
# physical notes), so the ECO adds it to the routed margins.
set correlation_hold 0.01
set correlation_setup 0.05
set eco_hold_margin [expr {$routed_hold_margin + $correlation_hold}]
set eco_setup_margin $correlation_setup
# a tighter slew limit than the Liberty's on signal nets, from the ECO stage's repair on
set signal_slew_limit {}
# the noise drivers again after the ECO stage's repairs
set eco_noise_drivers 0
set eco_noise_tree_full 0
# endpoints that take a delay cell for the crosstalk bound's hold, and the setup slack they must keep
set crosstalk_hold_repairs {}
set crosstalk_hold_cell sg13g2_dlygate4sd1_1
set crosstalk_hold_setup_keep 0.5

# A derivative's own settings file, named by the build, overrides these.
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
  source $::env(VARIANT_SETTINGS)
}
