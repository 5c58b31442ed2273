// Output port registers: rounds and saturates h0 to 16 bits and adds the stream identifier.
module output_stage
  import ingoda_tae_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic result_valid,
  input  logic [STREAM_BITS-1:0] result_stream,
  input  logic result_flag,
  input  logic signed [23:0] result_i,
  input  logic signed [23:0] result_q,

  input  logic [NUM_STREAMS-1:0][31:0] stream_id,

  output logic [31:0] m_axis_tdata,
  output logic [32:0] m_axis_tuser,
  output logic m_axis_tvalid
);

  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic [31:0] selected_id;

  // floor((h0 + 8) / 16), saturated
  function automatic logic [15:0] round_saturate(input logic signed [23:0] h0);
    logic signed [24:0] biased;
    logic signed [20:0] quotient;
    biased = 25'(h0) + 25'sd8;
    quotient = 21'(biased >>> 4);
    if (quotient > 21'sd32767) begin
      return 16'h7fff;
    end else if (quotient < -21'sd32768) begin
      return 16'h8000;
    end
    return quotient[15:0];
  endfunction

  assign rounded_i = round_saturate(result_i);
  assign rounded_q = round_saturate(result_q);

  // identifier lookup
  always_comb begin
    selected_id = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (result_stream == STREAM_BITS'(s)) begin
        selected_id = selected_id | stream_id[s];
      end
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
    end else begin
      m_axis_tvalid <= result_valid;
      if (result_valid) begin
        m_axis_tdata <= {rounded_i, rounded_q};
        m_axis_tuser <= {result_flag, selected_id};
      end
    end
  end

endmodule
