// Frozen and mutated parser with rate table side by side, with every output compared at every step
module ingress_context_miter (
  input          clk,
  input          rst_in_n,
  input          test_mode,
  input  [31:0]  s_axis_tdata,
  input          s_axis_tvalid,
  input          s_axis_tlast,
  input  [255:0] stream_id,
  input  [7:0]   stream_enabled,
  input          position_out_of_range,
  input          snapshot_load
);

  // outputs of the eight-stream package, concatenated in port order
  localparam OUTPUT_BITS = 1 + 1 + 4 + 4 + 32 + 40 + 16 + 1 + 1 + 1 + 32 + 3 * 16 + 8 * 46 + 8 * 50 + 3 * 8 + 8;

  wire [OUTPUT_BITS-1:0] frozen_outputs;
  wire [OUTPUT_BITS-1:0] mutant_outputs;

  frozen u_frozen (
    .clk                   (clk),
    .rst_in_n              (rst_in_n),
    .test_mode             (test_mode),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tready         (frozen_outputs[0]),
    .stream_id             (stream_id),
    .stream_enabled        (stream_enabled),
    .position_out_of_range (position_out_of_range),
    .snapshot_load         (snapshot_load),
    .header_valid          (frozen_outputs[1]),
    .header_stream         (frozen_outputs[5:2]),
    .header_count          (frozen_outputs[9:6]),
    .header_seconds        (frozen_outputs[41:10]),
    .header_picoseconds    (frozen_outputs[81:42]),
    .header_length         (frozen_outputs[97:82]),
    .payload_valid         (frozen_outputs[98]),
    .payload_first         (frozen_outputs[99]),
    .payload_last          (frozen_outputs[100]),
    .payload_data          (frozen_outputs[132:101]),
    .snapshot_malformed    (frozen_outputs[148:133]),
    .snapshot_unknown      (frozen_outputs[164:149]),
    .snapshot_context      (frozen_outputs[180:165]),
    .rate                  (frozen_outputs[548:181]),
    .rate_k                (frozen_outputs[948:549]),
    .rate_valid            (frozen_outputs[956:949]),
    .rate_set_event        (frozen_outputs[964:957]),
    .rate_change_event     (frozen_outputs[972:965]),
    .snapshot_rate_reject  (frozen_outputs[980:973])
  );

  mutant u_mutant (
    .clk                   (clk),
    .rst_in_n              (rst_in_n),
    .test_mode             (test_mode),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tready         (mutant_outputs[0]),
    .stream_id             (stream_id),
    .stream_enabled        (stream_enabled),
    .position_out_of_range (position_out_of_range),
    .snapshot_load         (snapshot_load),
    .header_valid          (mutant_outputs[1]),
    .header_stream         (mutant_outputs[5:2]),
    .header_count          (mutant_outputs[9:6]),
    .header_seconds        (mutant_outputs[41:10]),
    .header_picoseconds    (mutant_outputs[81:42]),
    .header_length         (mutant_outputs[97:82]),
    .payload_valid         (mutant_outputs[98]),
    .payload_first         (mutant_outputs[99]),
    .payload_last          (mutant_outputs[100]),
    .payload_data          (mutant_outputs[132:101]),
    .snapshot_malformed    (mutant_outputs[148:133]),
    .snapshot_unknown      (mutant_outputs[164:149]),
    .snapshot_context      (mutant_outputs[180:165]),
    .rate                  (mutant_outputs[548:181]),
    .rate_k                (mutant_outputs[948:549]),
    .rate_valid            (mutant_outputs[956:949]),
    .rate_set_event        (mutant_outputs[964:957]),
    .rate_change_event     (mutant_outputs[972:965]),
    .snapshot_rate_reject  (mutant_outputs[980:973])
  );

  // Both copies start in reset, in functional mode. After that the clock, the reset, test_mode
  // and every other input are free, so a reset can come again at any time and for any length,
  // and test_mode can end one without a clock edge.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_in_n && !test_mode);
    end
    assert (frozen_outputs == mutant_outputs);
  end

endmodule
