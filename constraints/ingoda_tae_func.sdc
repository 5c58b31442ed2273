# Ingoda-TAE functional mode

# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_pkt -period 10.0 [get_ports clk_pkt]
create_clock -name clk_ref -period 100.0 [get_ports clk_ref]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_pkt]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ref]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# The clock muxes pass the functional clocks, the reset synchronizers work and scan shift is off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# Ingress, egress and the ring are budgeted at the block's pins, so their delays count from the
# clock's edge at its own port, with the tree's latency inside the block. The scan ports below
# count from the mean arrival at the registers.

# ingress, clk_pkt
set pkt_clock [list -clock clk_pkt]
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$pkt_clock -max 4.0 $ingress_inputs
set_input_delay {*}$pkt_clock -min 0.5 $ingress_inputs
set_output_delay {*}$pkt_clock -max 6.0 [get_ports s_axis_tready]
set_output_delay {*}$pkt_clock -min -0.5 [get_ports s_axis_tready]

# egress, clk_core
set core_clock [list -clock clk_core]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core_clock -max 4.35 $egress_outputs
set_output_delay {*}$core_clock -min -0.3 $egress_outputs

# configuration ring, clk_ring
set ring_clock [list -clock clk_ring]
set ring_inputs [get_ports {ring_data_in[*] ring_frame_in}]
set ring_outputs [get_ports {ring_data_out[*] ring_frame_out}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# scan ports
# In this mode a chain's ports are ordinary paths of the domain that holds the chain: chains 0 to 2
# lie in clk_core, 3 to 5 in clk_pkt, 6 in clk_ring and 7 in clk_ref. Each gets half its period.
set chain 0
foreach {clock half_period} {clk_core 4.3475 clk_core 4.3475 clk_core 4.3475 clk_pkt 5.0 clk_pkt 5.0 clk_pkt 5.0 clk_ring 20.0 clk_ref 50.0} {
  set chain_clock [at_mean_arrival $clock]
  set_input_delay {*}$chain_clock -max $half_period [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $half_period [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# asynchronous inputs
# A reset is released through the reset synchronizer of its domain, so it gets one period of that clock.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_pkt_n]
# clk_core reset synchronizer
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_core_n]
# clk_ref reset synchronizer
set_max_delay -ignore_clock_latency 100.0 -from [get_ports rst_ref_n]
# clk_ring reset synchronizer
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_ring_n]
# pps passes a two-flop synchronizer in clk_ref.
set_max_delay -ignore_clock_latency 100.0 -from [get_ports pps]
# Resets and pps are asynchronous, so they have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_pkt_n rst_core_n rst_ref_n rst_ring_n pps}]

# crossings
# The four clocks are asynchronous, and every crossing passes a synchronizer, a toggle handshake
# or a static register. Each gets one period of its destination clock, so that a value settles
# before the first synchronizer stage samples it twice.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_pkt] -to [get_clocks clk_core]
# local time and its tick toggle into clk_core
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_ref] -to [get_clocks clk_core]
# enables and static configuration into clk_core
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# enables and static configuration into clk_pkt
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ring] -to [get_clocks clk_pkt]
# packet-side snapshot and acknowledge into clk_ring
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_pkt] -to [get_clocks clk_ring]
# core-side snapshot and acknowledge into clk_ring
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# local-time snapshot and time-set acknowledge into clk_ring
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_ref] -to [get_clocks clk_ring]
# time set and snapshot request into clk_ref
set_max_delay -ignore_clock_latency 100.0 -from [get_clocks clk_ring] -to [get_clocks clk_ref]
# The Gray read index steps once per clk_core cycle, so its bits must settle within the source
# period, which is shorter than clk_pkt's, or two steps could be sampled as one.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_pkt]
# Asynchronous clocks have no hold relation across a crossing.
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks {clk_core clk_ring}]
# clk_core crossings, hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_pkt clk_ring}]
# clk_ref crossings, hold
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks {clk_core clk_ring}]
# clk_ring crossings, hold
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_pkt clk_ref}]
