// Parser and rate table with the packet-side reset synchronizer in front, as in the top
module ingress_context_reset
  import ingoda_tae_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_in_n,
  input  logic                                  test_mode,

  input  logic [31:0]                           s_axis_tdata,
  input  logic                                  s_axis_tvalid,
  input  logic                                  s_axis_tlast,
  output logic                                  s_axis_tready,

  input  logic [NUM_STREAMS-1:0][31:0]          stream_id,
  input  logic [NUM_STREAMS-1:0]                stream_enabled,
  input  logic                                  position_out_of_range,
  input  logic                                  snapshot_load,

  output logic                                  header_valid,
  output logic [STREAM_BITS-1:0]                header_stream,
  output logic [3:0]                            header_count,
  output logic [31:0]                           header_seconds,
  output logic [39:0]                           header_picoseconds,
  output logic [15:0]                           header_length,

  output logic                                  payload_valid,
  output logic                                  payload_first,
  output logic                                  payload_last,
  output logic [31:0]                           payload_data,

  output logic [15:0]                           snapshot_malformed,
  output logic [15:0]                           snapshot_unknown,
  output logic [15:0]                           snapshot_context,

  output logic [NUM_STREAMS-1:0][RATE_BITS-1:0] rate,
  output logic [NUM_STREAMS-1:0][K_BITS-1:0]    rate_k,
  output logic [NUM_STREAMS-1:0]                rate_valid,
  output logic [NUM_STREAMS-1:0]                rate_set_event,
  output logic [NUM_STREAMS-1:0]                rate_change_event,
  output logic [7:0]                            snapshot_rate_reject
);

  logic                   reset_n;
  logic                   context_valid;
  logic [STREAM_BITS-1:0] context_stream;
  logic                   context_has_rate;
  logic [63:0]            context_rate;

  reset_synchronizer u_pkt_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  ingress_parser u_ingress_parser (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tready         (s_axis_tready),
    .stream_id             (stream_id),
    .stream_enabled        (stream_enabled),
    .position_out_of_range (position_out_of_range),
    .header_valid          (header_valid),
    .header_stream         (header_stream),
    .header_count          (header_count),
    .header_seconds        (header_seconds),
    .header_picoseconds    (header_picoseconds),
    .header_length         (header_length),
    .context_valid         (context_valid),
    .context_stream        (context_stream),
    .context_has_rate      (context_has_rate),
    .context_rate          (context_rate),
    .payload_valid         (payload_valid),
    .payload_first         (payload_first),
    .payload_last          (payload_last),
    .payload_data          (payload_data),
    .snapshot_load         (snapshot_load),
    .snapshot_malformed    (snapshot_malformed),
    .snapshot_unknown      (snapshot_unknown),
    .snapshot_context      (snapshot_context)
  );

  rate_table u_rate_table (
    .clk                  (clk),
    .rst_n                (reset_n),
    .context_valid        (context_valid),
    .context_has_rate     (context_has_rate),
    .context_stream       (context_stream),
    .context_rate         (context_rate),
    .stream_enabled       (stream_enabled),
    .rate                 (rate),
    .rate_k               (rate_k),
    .rate_valid           (rate_valid),
    .rate_set_event       (rate_set_event),
    .rate_change_event    (rate_change_event),
    .snapshot_load        (snapshot_load),
    .snapshot_rate_reject (snapshot_rate_reject)
  );

endmodule
