// Frozen and mutated message crossing side by side, with every output compared at every step
module message_crossing_miter (
  input        clk_source,
  input        rst_source_n,
  input        clk_destination,
  input        rst_destination_n,
  input        test_mode,
  input        source_valid,
  input [51:0] source_data
);

  wire        frozen_ready;
  wire        frozen_valid;
  wire [51:0] frozen_data;
  wire        mutant_ready;
  wire        mutant_valid;
  wire [51:0] mutant_data;

  frozen u_frozen (
    .clk_source        (clk_source),
    .rst_source_n      (rst_source_n),
    .clk_destination   (clk_destination),
    .rst_destination_n (rst_destination_n),
    .test_mode         (test_mode),
    .source_valid      (source_valid),
    .source_data       (source_data),
    .source_ready      (frozen_ready),
    .destination_valid (frozen_valid),
    .destination_data  (frozen_data)
  );

  mutant u_mutant (
    .clk_source        (clk_source),
    .rst_source_n      (rst_source_n),
    .clk_destination   (clk_destination),
    .rst_destination_n (rst_destination_n),
    .test_mode         (test_mode),
    .source_valid      (source_valid),
    .source_data       (source_data),
    .source_ready      (mutant_ready),
    .destination_valid (mutant_valid),
    .destination_data  (mutant_data)
  );

  // Both copies start in a reset of both domains, in functional mode. After that the clocks,
  // resets and data are free, so a reset can come again at any time and for any length.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_source_n && !rst_destination_n && !test_mode);
    end
`ifndef FREE_TEST_MODE
    assume (!test_mode);
`endif
    assert (frozen_ready == mutant_ready);
    assert (frozen_valid == mutant_valid);
    assert (frozen_data == mutant_data);
  end

endmodule
