// Snapshot request from the ring, answered in one domain
module snapshot_crossing (
  input  logic clk,
  input  logic rst_n,
  input  logic request_toggle,
  output logic snapshot_load,
  output logic acknowledge_toggle
);

  logic request_synchronized;

  bit_synchronizer request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synchronized)
  );

  // The counters are copied on the same edge that returns the toggle, so the
  // ring never sees an answer before the copy has been taken.
  assign snapshot_load = request_synchronized ^ acknowledge_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_synchronized;
    end
  end

endmodule
