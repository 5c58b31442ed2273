// Ingoda-TAE: DIFI receive reassembly and time alignment
module ingoda_tae
  import ingoda_tae_pkg::*;
(
  input  logic        clk_pkt,
  input  logic        rst_pkt_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [31:0] m_axis_tdata,
  output logic [32:0] m_axis_tuser,
  output logic        m_axis_tvalid,

  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic        pps,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_data_in,
  input  logic        ring_frame_in,
  output logic [7:0]  ring_data_out,
  output logic        ring_frame_out,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int N = NUM_STREAMS;

  // clock roots
  logic clk_pkt_root;
  logic clk_core_root;
  logic clk_ref_root;
  logic clk_ring_root;

  clock_mux u_clk_pkt_mux (
    .clk_functional (clk_pkt),
    .clk_test       (scan_clk),
    .select         (test_mode),
    .clk_out        (clk_pkt_root)
  );

  clock_mux u_clk_core_mux (
    .clk_functional (clk_core),
    .clk_test       (scan_clk),
    .select         (test_mode),
    .clk_out        (clk_core_root)
  );

  clock_mux u_clk_ref_mux (
    .clk_functional (clk_ref),
    .clk_test       (scan_clk),
    .select         (test_mode),
    .clk_out        (clk_ref_root)
  );

  clock_mux u_clk_ring_mux (
    .clk_functional (clk_ring),
    .clk_test       (scan_clk),
    .select         (test_mode),
    .clk_out        (clk_ring_root)
  );

  // resets
  logic pkt_reset_n;
  logic core_reset_n;
  logic ref_reset_n;
  logic ring_reset_n;

  reset_synchronizer u_pkt_reset (
    .clk       (clk_pkt_root),
    .rst_in_n  (rst_pkt_n),
    .test_mode (test_mode),
    .rst_out_n (pkt_reset_n)
  );

  reset_synchronizer u_core_reset (
    .clk       (clk_core_root),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_synchronizer u_ref_reset (
    .clk       (clk_ref_root),
    .rst_in_n  (rst_ref_n),
    .test_mode (test_mode),
    .rst_out_n (ref_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clk       (clk_ring_root),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // configuration from the ring
  logic [N-1:0][31:0] stream_id;
  logic [N-1:0][31:0] epoch_seconds;
  logic [N-1:0][39:0] epoch_picoseconds;
  logic [N-1:0][31:0] start_seconds;
  logic [N-1:0][23:0] start_ticks;
  logic [N-1:0]       stream_enable;
  logic [31:0]        time_set_seconds;
  logic               time_arm;
  logic               time_applied;
  logic               snapshot_request;
  logic [2:0]         snapshot_acknowledge;

  // packet-side status
  logic [15:0]        snapshot_malformed;
  logic [15:0]        snapshot_unknown;
  logic [15:0]        snapshot_context;
  logic [15:0]        snapshot_no_rate;
  logic [7:0]         snapshot_rate_reject;
  logic [N-1:0][7:0]  snapshot_jumps;
  logic [N-1:0][15:0] snapshot_packets;
  logic [N-1:0][15:0] snapshot_gap_samples;
  logic [N-1:0][7:0]  snapshot_duplicates;
  logic [N-1:0][7:0]  snapshot_late;
  logic [N-1:0][7:0]  snapshot_reordered;
  logic [N-1:0][15:0] snapshot_window_drops;

  // core-side status
  logic [N-1:0][2:0]  snapshot_state;
  logic [N-1:0]       snapshot_rate_set;
  logic [N-1:0][8:0]  snapshot_stop_reasons;
  logic [N-1:0][15:0] snapshot_zero_filled;

  // local-time status
  logic [31:0]        snapshot_seconds;
  logic [23:0]        snapshot_ticks;
  logic               snapshot_valid;
  logic               snapshot_aligned;
  logic [5:0]         snapshot_corrections;

  register_ring u_register_ring (
    .clk                   (clk_ring_root),
    .rst_n                 (ring_reset_n),
    .scan_en               (scan_en),
    .ring_data_in          (ring_data_in),
    .ring_frame_in         (ring_frame_in),
    .ring_data_out         (ring_data_out),
    .ring_frame_out        (ring_frame_out),
    .stream_id             (stream_id),
    .epoch_seconds         (epoch_seconds),
    .epoch_picoseconds     (epoch_picoseconds),
    .start_seconds         (start_seconds),
    .start_ticks           (start_ticks),
    .stream_enable         (stream_enable),
    .time_set_seconds      (time_set_seconds),
    .time_arm              (time_arm),
    .time_applied          (time_applied),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_malformed    (snapshot_malformed),
    .snapshot_unknown      (snapshot_unknown),
    .snapshot_context      (snapshot_context),
    .snapshot_no_rate      (snapshot_no_rate),
    .snapshot_rate_reject  (snapshot_rate_reject),
    .snapshot_jumps        (snapshot_jumps),
    .snapshot_packets      (snapshot_packets),
    .snapshot_gap_samples  (snapshot_gap_samples),
    .snapshot_duplicates   (snapshot_duplicates),
    .snapshot_late         (snapshot_late),
    .snapshot_reordered    (snapshot_reordered),
    .snapshot_window_drops (snapshot_window_drops),
    .snapshot_state        (snapshot_state),
    .snapshot_rate_set     (snapshot_rate_set),
    .snapshot_stop_reasons (snapshot_stop_reasons),
    .snapshot_zero_filled  (snapshot_zero_filled),
    .snapshot_seconds      (snapshot_seconds),
    .snapshot_ticks        (snapshot_ticks),
    .snapshot_valid        (snapshot_valid),
    .snapshot_aligned      (snapshot_aligned),
    .snapshot_corrections  (snapshot_corrections)
  );

  // local time
  logic        tick_toggle;
  logic [31:0] ref_seconds;
  logic [23:0] ref_ticks;
  logic        ref_time_valid;
  logic [1:0]  ref_step_count;
  logic        ref_alive;
  logic        ref_snapshot_load;

  snapshot_crossing u_ref_snapshot (
    .clk                (clk_ref_root),
    .rst_n              (ref_reset_n),
    .request_toggle     (snapshot_request),
    .snapshot_load      (ref_snapshot_load),
    .acknowledge_toggle (snapshot_acknowledge[2])
  );

  local_time u_local_time (
    .clk                  (clk_ref_root),
    .rst_n                (ref_reset_n),
    .pps                  (pps),
    .time_set_seconds     (time_set_seconds),
    .time_arm             (time_arm),
    .time_applied         (time_applied),
    .tick_toggle          (tick_toggle),
    .seconds              (ref_seconds),
    .ticks                (ref_ticks),
    .time_valid           (ref_time_valid),
    .time_aligned         (),
    .step_count           (ref_step_count),
    .ref_alive            (ref_alive),
    .snapshot_load        (ref_snapshot_load),
    .snapshot_seconds     (snapshot_seconds),
    .snapshot_ticks       (snapshot_ticks),
    .snapshot_valid       (snapshot_valid),
    .snapshot_aligned     (snapshot_aligned),
    .snapshot_corrections (snapshot_corrections)
  );

  // packet side: crossings in
  logic [N-1:0]       pkt_stream_enabled;
  logic [N-1:0]       pkt_core_ready;
  logic [N-1:0][11:0] pkt_read_index_gray;
  logic               pkt_snapshot_load;

  logic [N-1:0]       core_ready;
  logic [N-1:0][11:0] core_read_index_gray;

  bit_synchronizer #(.WIDTH(N)) u_pkt_enable_sync (
    .clk   (clk_pkt_root),
    .rst_n (pkt_reset_n),
    .d     (stream_enable),
    .q     (pkt_stream_enabled)
  );

  bit_synchronizer #(.WIDTH(N)) u_pkt_ready_sync (
    .clk   (clk_pkt_root),
    .rst_n (pkt_reset_n),
    .d     (core_ready),
    .q     (pkt_core_ready)
  );

  bit_synchronizer #(.WIDTH(12 * N)) u_pkt_read_index_sync (
    .clk   (clk_pkt_root),
    .rst_n (pkt_reset_n),
    .d     (core_read_index_gray),
    .q     (pkt_read_index_gray)
  );

  snapshot_crossing u_pkt_snapshot (
    .clk                (clk_pkt_root),
    .rst_n              (pkt_reset_n),
    .request_toggle     (snapshot_request),
    .snapshot_load      (pkt_snapshot_load),
    .acknowledge_toggle (snapshot_acknowledge[0])
  );

  // parser
  logic        header_valid;
  logic [3:0]  header_stream;
  logic [3:0]  header_count;
  logic [31:0] header_seconds;
  logic [39:0] header_picoseconds;
  logic [15:0] header_length;
  logic        context_valid;
  logic [3:0]  context_stream;
  logic        context_has_rate;
  logic [63:0] context_rate;
  logic        payload_valid;
  logic        position_out_of_range;
  logic        payload_first;
  logic        payload_last;
  logic [31:0] payload_data;

  ingress_parser u_ingress_parser (
    .clk                (clk_pkt_root),
    .rst_n              (pkt_reset_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .stream_id          (stream_id),
    .stream_enabled     (pkt_stream_enabled),
    .header_valid       (header_valid),
    .header_stream      (header_stream),
    .header_count       (header_count),
    .header_seconds     (header_seconds),
    .header_picoseconds (header_picoseconds),
    .header_length      (header_length),
    .context_valid      (context_valid),
    .context_stream     (context_stream),
    .context_has_rate   (context_has_rate),
    .context_rate       (context_rate),
    .payload_valid      (payload_valid),
    .payload_first      (payload_first),
    .payload_last       (payload_last),
    .payload_data       (payload_data),
    .position_out_of_range (position_out_of_range),
    .snapshot_load      (pkt_snapshot_load),
    .snapshot_malformed (snapshot_malformed),
    .snapshot_unknown   (snapshot_unknown),
    .snapshot_context   (snapshot_context)
  );

  // rates
  logic [N-1:0][45:0] rate;
  logic [N-1:0][49:0] rate_k;
  logic [N-1:0]       rate_valid;
  logic [N-1:0]       rate_set_event;
  logic [N-1:0]       rate_change_event;

  rate_table u_rate_table (
    .clk                  (clk_pkt_root),
    .rst_n                (pkt_reset_n),
    .context_valid        (context_valid),
    .context_has_rate     (context_has_rate),
    .context_stream       (context_stream),
    .context_rate         (context_rate),
    .stream_enabled       (pkt_stream_enabled),
    .rate                 (rate),
    .rate_k               (rate_k),
    .rate_valid           (rate_valid),
    .rate_set_event       (rate_set_event),
    .rate_change_event    (rate_change_event),
    .snapshot_load        (pkt_snapshot_load),
    .snapshot_rate_reject (snapshot_rate_reject)
  );

  // sample index
  logic [N-1:0]              stream_armed;
  logic                      descriptor_valid;
  logic                      descriptor_drop;
  logic [3:0]                descriptor_stream;
  logic [3:0]                descriptor_count;
  logic [47:0]               descriptor_index;
  logic [15:0]               descriptor_length;
  logic                      message_valid;
  logic [MESSAGE_BITS-1:0]   message_data;
  logic                      message_ready;
  logic                      decision_valid;
  logic                      decision_accept;
  logic [3:0]                decision_stream;

  timestamp_mapper u_timestamp_mapper (
    .clk                (clk_pkt_root),
    .rst_n              (pkt_reset_n),
    .header_valid       (header_valid),
    .header_stream      (header_stream),
    .header_count       (header_count),
    .header_seconds     (header_seconds),
    .header_picoseconds (header_picoseconds),
    .header_length      (header_length),
    .epoch_seconds      (epoch_seconds),
    .epoch_picoseconds  (epoch_picoseconds),
    .rate               (rate),
    .rate_k             (rate_k),
    .rate_valid         (rate_valid),
    .rate_set_event     (rate_set_event),
    .rate_change_event  (rate_change_event),
    .stream_enabled     (pkt_stream_enabled),
    .core_ready         (pkt_core_ready),
    .stream_armed       (stream_armed),
    .descriptor_valid   (descriptor_valid),
    .descriptor_drop    (descriptor_drop),
    .descriptor_stream  (descriptor_stream),
    .descriptor_count   (descriptor_count),
    .descriptor_index   (descriptor_index),
    .descriptor_length  (descriptor_length),
    .message_valid      (message_valid),
    .message_data       (message_data),
    .message_ready      (message_ready),
    .position_out_of_range (position_out_of_range),
    .decision_valid     (decision_valid),
    .decision_accept    (decision_accept),
    .decision_stream    (decision_stream),
    .snapshot_load      (pkt_snapshot_load),
    .snapshot_no_rate   (snapshot_no_rate),
    .snapshot_jumps     (snapshot_jumps)
  );

  // sequence
  logic [N-1:0][47:0] read_index_full;
  logic [47:0]        decision_index;

  sequence_checker u_sequence_checker (
    .clk                  (clk_pkt_root),
    .rst_n                (pkt_reset_n),
    .descriptor_valid     (descriptor_valid),
    .descriptor_drop      (descriptor_drop),
    .descriptor_stream    (descriptor_stream),
    .descriptor_count     (descriptor_count),
    .descriptor_index     (descriptor_index),
    .descriptor_length    (descriptor_length),
    .stream_enabled       (pkt_stream_enabled),
    .stream_armed         (stream_armed),
    .read_index_full      (read_index_full),
    .decision_valid       (decision_valid),
    .decision_accept      (decision_accept),
    .decision_stream      (decision_stream),
    .decision_index       (decision_index),
    .snapshot_load        (pkt_snapshot_load),
    .snapshot_packets     (snapshot_packets),
    .snapshot_gap_samples (snapshot_gap_samples),
    .snapshot_duplicates  (snapshot_duplicates),
    .snapshot_late        (snapshot_late),
    .snapshot_reordered   (snapshot_reordered)
  );

  // write bus
  logic        write_valid;
  logic [3:0]  write_stream;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  write_controller u_write_controller (
    .clk                   (clk_pkt_root),
    .rst_n                 (pkt_reset_n),
    .decision_valid        (decision_valid),
    .decision_accept       (decision_accept),
    .decision_stream       (decision_stream),
    .decision_index        (decision_index),
    .payload_valid         (payload_valid),
    .payload_first         (payload_first),
    .payload_last          (payload_last),
    .payload_data          (payload_data),
    .read_index_gray       (pkt_read_index_gray),
    .stream_enabled        (pkt_stream_enabled),
    .stream_armed          (stream_armed),
    .read_index_full       (read_index_full),
    .write_valid           (write_valid),
    .write_stream          (write_stream),
    .write_address         (write_address),
    .write_data            (write_data),
    .snapshot_load         (pkt_snapshot_load),
    .snapshot_window_drops (snapshot_window_drops)
  );

  // core side: crossings in
  logic [N-1:0]            core_stream_enabled;
  logic                    core_pkt_alive;
  logic                    core_snapshot_load;
  logic                    core_message_valid;
  logic [MESSAGE_BITS-1:0] core_message_data;
  logic                    tick;
  logic [31:0]             now_seconds;
  logic [23:0]             now_ticks;
  logic                    now_valid;
  logic                    time_step;
  logic                    core_ref_alive;

  bit_synchronizer #(.WIDTH(N)) u_core_enable_sync (
    .clk   (clk_core_root),
    .rst_n (core_reset_n),
    .d     (stream_enable),
    .q     (core_stream_enabled)
  );

  // the packet side's synchronized reset doubles as its alive flag
  bit_synchronizer #(.WIDTH(1)) u_core_pkt_alive_sync (
    .clk   (clk_core_root),
    .rst_n (core_reset_n),
    .d     (pkt_reset_n),
    .q     (core_pkt_alive)
  );

  message_crossing u_message_crossing (
    .clk_source        (clk_pkt_root),
    .rst_source_n      (pkt_reset_n),
    .clk_destination   (clk_core_root),
    .rst_destination_n (core_reset_n),
    .source_valid      (message_valid),
    .source_data       (message_data),
    .source_ready      (message_ready),
    .destination_valid (core_message_valid),
    .destination_data  (core_message_data)
  );

  time_crossing u_time_crossing (
    .clk            (clk_core_root),
    .rst_n          (core_reset_n),
    .tick_toggle    (tick_toggle),
    .seconds        (ref_seconds),
    .ticks          (ref_ticks),
    .time_valid     (ref_time_valid),
    .step_count     (ref_step_count),
    .ref_alive      (ref_alive),
    .tick           (tick),
    .now_seconds    (now_seconds),
    .now_ticks      (now_ticks),
    .now_valid      (now_valid),
    .time_step      (time_step),
    .ref_alive_sync (core_ref_alive)
  );

  snapshot_crossing u_core_snapshot (
    .clk                (clk_core_root),
    .rst_n              (core_reset_n),
    .request_toggle     (snapshot_request),
    .snapshot_load      (core_snapshot_load),
    .acknowledge_toggle (snapshot_acknowledge[1])
  );

  // buffers
  logic               release_valid;
  logic [3:0]         release_stream;
  logic [8:0]         release_address;
  logic [N-1:0]       scrub_start;
  logic [N-1:0]       scrub_busy;
  logic [N-1:0][31:0] read_data;

  for (genvar stream = 0; stream < N; stream++) begin : g_buffer
    sample_buffer #(.STREAM(stream)) u_sample_buffer (
      .clk_write       (clk_pkt_root),
      .rst_write_n     (pkt_reset_n),
      .clk_read        (clk_core_root),
      .rst_read_n      (core_reset_n),
      .write_valid     (write_valid),
      .write_stream    (write_stream),
      .write_address   (write_address),
      .write_data      (write_data),
      .release_valid   (release_valid),
      .release_stream  (release_stream),
      .release_address (release_address),
      .scrub_start     (scrub_start[stream]),
      .scrub_busy      (scrub_busy[stream]),
      .read_data       (read_data[stream]),
      .read_valid      (),
      .scan_en         (scan_en)
    );
  end

  // release
  logic        return_valid;
  logic [3:0]  return_stream;
  logic [15:0] return_mu;
  logic [31:0] return_data;
  logic [N-1:0] history_clear;

  epoch_scheduler u_epoch_scheduler (
    .clk                   (clk_core_root),
    .rst_n                 (core_reset_n),
    .stream_enabled        (core_stream_enabled),
    .start_seconds         (start_seconds),
    .start_ticks           (start_ticks),
    .tick                  (tick),
    .now_seconds           (now_seconds),
    .now_ticks             (now_ticks),
    .time_valid            (now_valid),
    .time_step             (time_step),
    .ref_alive             (core_ref_alive),
    .pkt_alive             (core_pkt_alive),
    .message_valid         (core_message_valid),
    .message_data          (core_message_data),
    .release_valid         (release_valid),
    .release_stream        (release_stream),
    .release_address       (release_address),
    .scrub_start           (scrub_start),
    .scrub_busy            (scrub_busy),
    .read_data             (read_data),
    .return_valid          (return_valid),
    .return_stream         (return_stream),
    .return_mu             (return_mu),
    .return_data           (return_data),
    .history_clear         (history_clear),
    .core_ready            (core_ready),
    .read_index_gray       (core_read_index_gray),
    .snapshot_load         (core_snapshot_load),
    .snapshot_state        (snapshot_state),
    .snapshot_rate_set     (snapshot_rate_set),
    .snapshot_stop_reasons (snapshot_stop_reasons)
  );

  // interpolation
  logic               result_valid;
  logic [3:0]         result_stream;
  logic               result_flag;
  logic signed [23:0] result_i;
  logic signed [23:0] result_q;

  farrow_interpolator u_farrow_interpolator (
    .clk                  (clk_core_root),
    .rst_n                (core_reset_n),
    .return_valid         (return_valid),
    .return_stream        (return_stream),
    .return_mu            (return_mu),
    .return_data          (return_data),
    .history_clear        (history_clear),
    .scan_en              (scan_en),
    .result_valid         (result_valid),
    .result_stream        (result_stream),
    .result_flag          (result_flag),
    .result_i             (result_i),
    .result_q             (result_q),
    .snapshot_load        (core_snapshot_load),
    .snapshot_zero_filled (snapshot_zero_filled)
  );

  output_stage u_output_stage (
    .clk           (clk_core_root),
    .rst_n         (core_reset_n),
    .result_valid  (result_valid),
    .result_stream (result_stream),
    .result_flag   (result_flag),
    .result_i      (result_i),
    .result_q      (result_q),
    .stream_id     (stream_id),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
