# Eight-stream derivative: what differs from the six-stream settings

# floorplan
# The notch keeps the six-stream block's size, since the packet engine that fills it is the
# same, and the arms grow until the L holds the cells, spare clusters and SRAMs at 52%.
set notch_width 1108.80
set notch_height 1092.42
set spare_share 16089.0
set spare_cluster_area 288.5
set die_width 2427.84
set die_height 2415.42

# Each stack is seated toward the inner end of its arm: the north-west one stands on the notch's
# south line (its top is that line plus the stack's 1,034.08 um), the south-east one 100.32 um
# east of the notch's inner edge. Flush with that edge, the write bus from the notch's inner
# corner ran down the stack's side and overflowed there.
set west_stack_top 2357.08
set east_stack_x 1419.36

# clk_core enters where the paths to the two stacks' far channels balance.
set west_pin_starts {core 825.0 test 1100.0}

# placement and timing
# The minimum-size four-input cells are the most pin-dense, and the scheduler packs thousands of
# them into its stream selects near (400, 1065) um, which then asked 112% of what detailed
# routing fills there. One empty site each side of every a22oi_1 and nand4_1, and two for the
# scheduler's, spreads them over more rows.
set placement_padding {
  * sg13g2_a22oi_1 1
  * sg13g2_nand4_1 1
  u_epoch_scheduler.* sg13g2_a22oi_* 2
  u_epoch_scheduler.* sg13g2_nand4_* 2
}
set spares_in_base 1
set timed_modes {func shift capture}
set clock_routing_rule 1
# The noise bound's nets get strong drivers before routing: a buf_8 after each flop that drives a
# synchronizer's first stage, size 8 inside the scan_en and test_mode trees, and size 8 on every
# driver of the trees that carry the unused clears from tie cells. At size 4 each closure build
# left another net of these at its threshold, since the drivers also set their neighbours' edges.
set strong_noise_drivers 1
set noise_buffer sg13g2_buf_8
set noise_tree_size 8
set strong_tied_clears 1

# Decap cells fill the gaps ahead of plain fill. fill_8 and fill_4 stay out, since the widest
# master goes first and would take decap_8's places.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# routing
# The clock nets take Metal3 and above, where their doubled spacing costs the pin-access layer
# nothing. On Metal2 they pushed a few edges beside the clock roots over capacity.
set clock_layers Metal3-Metal5

# ECO
# Under the crosstalk bound's doubled coupling, weak drivers on long wires took two paths past
# their setup, though their slews met the Liberty's 2.5 ns. The ECO stage repairs every signal
# net slower than 0.8 ns at the slow corner, on extracted wires.
set signal_slew_limit 0.8

# checks
# The outline, the SRAM places and the pins were frozen after the first full pass.
set frozen_floorplan flow/frozen_floorplan_s8.txt
