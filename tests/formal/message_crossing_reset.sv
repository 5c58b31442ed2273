// Message crossing with the core reset synchronizer in front of its destination side, as in the top
module message_crossing_reset
  import ingoda_tae_pkg::*;
(
  input  logic                    clk_source,
  input  logic                    rst_source_n,
  input  logic                    clk_destination,
  input  logic                    rst_destination_n,
  input  logic                    test_mode,
  input  logic                    source_valid,
  input  logic [MESSAGE_BITS-1:0] source_data,
  output logic                    source_ready,
  output logic                    destination_valid,
  output logic [MESSAGE_BITS-1:0] destination_data
);

  logic destination_reset_n;

  reset_synchronizer u_destination_reset (
    .clk       (clk_destination),
    .rst_in_n  (rst_destination_n),
    .test_mode (test_mode),
    .rst_out_n (destination_reset_n)
  );

  message_crossing u_message_crossing (
    .clk_source        (clk_source),
    .rst_source_n      (rst_source_n),
    .clk_destination   (clk_destination),
    .rst_destination_n (destination_reset_n),
    .source_valid      (source_valid),
    .source_data       (source_data),
    .source_ready      (source_ready),
    .destination_valid (destination_valid),
    .destination_data  (destination_data)
  );

endmodule
