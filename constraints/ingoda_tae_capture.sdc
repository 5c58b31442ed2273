# Ingoda-TAE scan capture mode

# clocks
# Every clock mux passes scan_clk, so all four domains run on it and each functional path,
# the crossings among the domains included, is a path from scan_clk to scan_clk.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode selects scan_clk at every clock mux and holds each synchronized reset inactive.
# scan_en is low at the capture edge, where every flop takes its functional input and the clock
# gates and SRAM enables follow their functional requests, so a capture can write or read an SRAM.
# It changes in the cycles around that edge, so it is timed as data below and not held constant.
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
# They are budgeted at the block's pins, so their delays count from scan_clk's edge at its port.
# In capture a chain's last flop still drives its scan output.
set_input_delay -clock scan_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# ingress, egress and the ring
# The tester drives and strobes the functional ports on scan_clk, half a period each way from the
# registers' mean arrival.
set scan_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast ring_data_in[*] ring_frame_in}]
set data_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid ring_data_out[*] ring_frame_out}]
set_input_delay {*}$scan_clock -max 20.0 $data_inputs
set_input_delay {*}$scan_clock -min 0.0 $data_inputs
set_output_delay {*}$scan_clock -max 20.0 $data_outputs
set_output_delay {*}$scan_clock -min 0.0 $data_outputs

# scan enable
# scan_en reaches every scan flop's SCE, every clock gate's test enable and, through the SRAM
# wrappers, every macro's MEN. It gets the functional ports' budget, half a period each way from
# the registers' mean arrival, so a tester that changes it at scan_clk's falling edge at the pin
# meets it at every corner.
set_input_delay {*}$scan_clock -max 20.0 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_en]

# asynchronous inputs
# pps passes a two-flop synchronizer, which captures on scan_clk here, so it gets one scan period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports pps]
# Resets are held off by test_mode, so whatever paths remain get one scan period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_pkt_n rst_core_n rst_ref_n rst_ring_n}]
# Resets and pps are asynchronous, so they have no hold relation to scan_clk.
set_false_path -hold -from [get_ports {rst_pkt_n rst_core_n rst_ref_n rst_ring_n pps}]

# crossings
# None is cut or bounded: in capture the synchronizers, handshakes and static registers between
# the domains are timed, setup and hold, as ordinary scan_clk paths.
