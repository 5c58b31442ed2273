// Per-stream sample rate R and its picosecond scale K = floor(R x 2^44 / 10^12).
// The first valid rate after an enable is kept and queued for the one shared
// restoring divider, which serves the lowest-numbered waiting stream and takes
// one quotient bit a cycle. A later context packet with a different rate only
// raises rate_change_event, and out-of-range rates are counted and ignored.
module rate_table
  import ingoda_tae_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                context_valid,
  input  logic                                context_has_rate,
  input  logic [STREAM_BITS-1:0]              context_stream,
  input  logic [63:0]                         context_rate,
  input  logic [NUM_STREAMS-1:0]              stream_enabled,

  output logic [NUM_STREAMS-1:0][RATE_BITS-1:0] rate,
  output logic [NUM_STREAMS-1:0][K_BITS-1:0]    rate_k,
  output logic [NUM_STREAMS-1:0]              rate_valid,
  output logic [NUM_STREAMS-1:0]              rate_set_event,
  output logic [NUM_STREAMS-1:0]              rate_change_event,

  input  logic                                snapshot_load,
  output logic [7:0]                          snapshot_rate_reject
);

  // R x 2^44 has 90 bits. R is below 2^46 and R / 2^6 is below 10^12, so the
  // remainder starts from R[45:6] and 50 steps shift in R[5:0] and 44 zeros.
  localparam int QUOTIENT_STEPS = K_BITS;
  localparam int LOW_BITS = 6;

  logic                         rate_offered;
  logic                         rate_in_range;
  logic                         rate_rejected;
  logic [NUM_STREAMS-1:0]       rate_set;
  logic [NUM_STREAMS-1:0]       scale_done;
  logic [NUM_STREAMS-1:0]       scale_request;

  logic                         divider_busy;
  logic [STREAM_BITS-1:0]       divider_stream;
  logic [5:0]                   divider_step;
  logic [39:0]                  remainder;
  logic [LOW_BITS-1:0]          dividend_low;
  logic [40:0]                  shifted;
  logic [40:0]                  trial;
  logic                         quotient_bit;
  logic                         divider_last;
  logic                         divider_abort;

  logic                         request_found;
  logic [STREAM_BITS-1:0]       request_stream;
  logic [RATE_BITS-1:0]         request_rate;

  logic [7:0]                   reject_count;

  // rate check
  assign rate_offered = context_valid && context_has_rate;
  assign rate_in_range = !context_rate[63] && context_rate != 64'd0 && context_rate[62:0] <= {17'd0, RATE_MAX};
  assign rate_rejected = rate_offered && !rate_in_range;

  // per-stream rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
      rate_set <= '0;
      scale_request <= '0;
      rate_set_event <= '0;
      rate_change_event <= '0;
    end else begin
      rate_set_event <= '0;
      rate_change_event <= '0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!stream_enabled[s]) begin
          rate_set[s] <= 1'b0;
          scale_request[s] <= 1'b0;
        end else begin
          if (!divider_busy && request_found && request_stream == STREAM_BITS'(s)) begin
            scale_request[s] <= 1'b0;
          end
          if (rate_offered && rate_in_range && context_stream == STREAM_BITS'(s)) begin
            if (!rate_set[s]) begin
              rate[s] <= context_rate[RATE_BITS-1:0];
              rate_set[s] <= 1'b1;
              scale_request[s] <= 1'b1;
              rate_set_event[s] <= 1'b1;
            end else if (rate[s] != context_rate[RATE_BITS-1:0]) begin
              rate_change_event[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // divider queue
  always_comb begin
    request_found = 1'b0;
    request_stream = '0;
    request_rate = '0;
    for (int s = NUM_STREAMS - 1; s >= 0; s--) begin
      if (scale_request[s]) begin
        request_found = 1'b1;
        request_stream = STREAM_BITS'(s);
        request_rate = rate[s];
      end
    end
  end

  // restoring division by 10^12
  assign shifted = {remainder, dividend_low[LOW_BITS-1]};
  assign trial = shifted - {1'b0, PICOSECONDS_PER_SECOND};
  assign quotient_bit = !trial[40];
  assign divider_last = divider_step == 6'(QUOTIENT_STEPS - 1);

  always_comb begin
    divider_abort = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (divider_stream == STREAM_BITS'(s) && !stream_enabled[s]) begin
        divider_abort = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
      divider_stream <= '0;
      divider_step <= 6'd0;
      remainder <= 40'd0;
      dividend_low <= '0;
    end else if (!divider_busy) begin
      if (request_found) begin
        divider_busy <= 1'b1;
        divider_stream <= request_stream;
        divider_step <= 6'd0;
        remainder <= request_rate[RATE_BITS-1:LOW_BITS];
        dividend_low <= request_rate[LOW_BITS-1:0];
      end
    end else begin
      remainder <= quotient_bit ? trial[39:0] : shifted[39:0];
      dividend_low <= {dividend_low[LOW_BITS-2:0], 1'b0};
      divider_step <= divider_step + 6'd1;
      if (divider_last || divider_abort) begin
        divider_busy <= 1'b0;
      end
    end
  end

  // quotient into the stream's K
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_k <= '0;
      scale_done <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!stream_enabled[s]) begin
          scale_done[s] <= 1'b0;
        end else if (divider_busy && divider_stream == STREAM_BITS'(s)) begin
          rate_k[s] <= {rate_k[s][K_BITS-2:0], quotient_bit};
          if (divider_last) begin
            scale_done[s] <= 1'b1;
          end
        end
      end
    end
  end

  assign rate_valid = rate_set & scale_done;

  // reject counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_count <= 8'd0;
      snapshot_rate_reject <= 8'd0;
    end else begin
      if (rate_rejected && reject_count != 8'hFF) begin
        reject_count <= reject_count + 8'd1;
      end
      if (snapshot_load) begin
        snapshot_rate_reject <= reject_count;
      end
    end
  end

endmodule
