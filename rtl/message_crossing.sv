// Packet-to-core messages, one in flight at a time. The source holds each
// message in its own register and flips a request toggle; the destination
// copies the register once its synchronized request differs from its
// acknowledge, pulses destination_valid and returns the toggle. source_ready
// stays low until that acknowledge has come back.
module message_crossing
  import ingoda_tae_pkg::*;
(
  input  logic                    clk_source,
  input  logic                    rst_source_n,
  input  logic                    clk_destination,
  input  logic                    rst_destination_n,
  input  logic                    source_valid,
  input  logic [MESSAGE_BITS-1:0] source_data,
  output logic                    source_ready,
  output logic                    destination_valid,
  output logic [MESSAGE_BITS-1:0] destination_data
);

  logic                    request;
  logic [MESSAGE_BITS-1:0] held_data;
  logic                    acknowledge_synchronized;
  logic [1:0]              source_settle;

  logic                    acknowledge;
  logic                    request_synchronized;
  logic [2:0]              destination_settle;

  // source side
  bit_synchronizer acknowledge_sync (
    .clk   (clk_source),
    .rst_n (rst_source_n),
    .d     (acknowledge),
    .q     (acknowledge_synchronized)
  );

  // The acknowledge synchronizer reads 0 for two cycles after a source reset,
  // whatever the destination holds, so source_ready waits for it to settle.
  // A source reset leaves a NOP in the held register, which the destination
  // may deliver once to bring the toggles back together.
  assign source_ready = source_settle[1] & (request == acknowledge_synchronized);

  always_ff @(posedge clk_source or negedge rst_source_n) begin
    if (!rst_source_n) begin
      source_settle <= '0;
      request <= 1'b0;
      held_data <= '0;
    end else begin
      source_settle <= {source_settle[0], 1'b1};
      if (source_valid && source_ready) begin
        request <= ~request;
        held_data <= source_data;
      end
    end
  end

  // destination side
  bit_synchronizer request_sync (
    .clk   (clk_destination),
    .rst_n (rst_destination_n),
    .d     (request),
    .q     (request_synchronized)
  );

  // For three cycles after a destination reset the synchronized request is
  // taken as already acknowledged. A message left open across the reset is
  // dropped, because delivering it could repeat it or read the held register
  // while the source replaces it.
  always_ff @(posedge clk_destination or negedge rst_destination_n) begin
    if (!rst_destination_n) begin
      destination_settle <= '0;
      acknowledge <= 1'b0;
      destination_valid <= 1'b0;
      destination_data <= '0;
    end else begin
      destination_settle <= {destination_settle[1:0], 1'b1};
      acknowledge <= request_synchronized;
      destination_valid <= destination_settle[2] & (request_synchronized != acknowledge);
      if (destination_settle[2] && request_synchronized != acknowledge) begin
        destination_data <= held_data;
      end
    end
  end

endmodule
