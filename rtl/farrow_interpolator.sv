// Cubic Farrow interpolator shared by every stream. Each returned sample is
// tested for the empty marker and shifted into its stream's three-tap history,
// and the four taps give the Lagrange coefficients c3 to c0. Three Horner
// steps, each a multiply by mu over two cycles, then give h0 for I and Q side
// by side, eight cycles after the return register.
module farrow_interpolator
  import ingoda_tae_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic return_valid,
  input  logic [STREAM_BITS-1:0] return_stream,
  input  logic [MU_BITS-1:0] return_mu,
  input  logic [31:0] return_data,

  input  logic [NUM_STREAMS-1:0] history_clear,
  input  logic scan_en,

  output logic result_valid,
  output logic [STREAM_BITS-1:0] result_stream,
  output logic result_flag,
  output logic signed [23:0] result_i,
  output logic signed [23:0] result_q,

  input  logic snapshot_load,
  output logic [NUM_STREAMS-1:0][15:0] snapshot_zero_filled
);

  logic return_marker;
  logic [NUM_STREAMS-1:0][2:0][31:0] history_word;
  logic [NUM_STREAMS-1:0][2:0] history_marker;
  logic [2:0][31:0] selected_word;
  logic [2:0] selected_marker;

  logic [12:5] stage_valid;
  logic [STREAM_BITS-1:0] stage_stream [5:12];
  logic [12:5] stage_flag;
  logic [MU_BITS-1:0] stage_mu [5:10];
  logic released_marker;

  logic [NUM_STREAMS-1:0][15:0] zero_filled;
  logic signed [23:0] channel_result [2];

  assign return_marker = return_data == MARKER;

  // per-stream history, newest tap first
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_history
    logic history_load;
    logic history_clock;
    logic [2:0][31:0] taps;
    logic [2:0] tap_marker;

    assign history_load = return_valid && return_stream == STREAM_BITS'(s);

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(history_load || history_clear[s]),
      .test_enable(scan_en),
      .gated_clk(history_clock)
    );

    // The words need no clear because a set marker bit masks them.
    always_ff @(posedge history_clock) begin
      taps <= {taps[1:0], return_data};
    end

    always_ff @(posedge history_clock or negedge rst_n) begin
      if (!rst_n) begin
        tap_marker <= '1;
      end else if (history_clear[s]) begin
        tap_marker <= '1;
      end else begin
        tap_marker <= {tap_marker[1:0], return_marker};
      end
    end

    assign history_word[s] = taps;
    assign history_marker[s] = tap_marker;
  end

  // returned stream's taps
  always_comb begin
    selected_word = '0;
    selected_marker = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (return_stream == STREAM_BITS'(s)) begin
        selected_word = selected_word | history_word[s];
        selected_marker = selected_marker | history_marker[s];
      end
    end
  end

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:5], return_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_stream[5] <= return_stream;
    stage_flag[5] <= return_marker || |selected_marker;
    for (int k = 6; k <= 12; k++) begin
      stage_stream[k] <= stage_stream[k-1];
      stage_flag[k] <= stage_flag[k-1];
    end

    stage_mu[5] <= return_mu;
    for (int k = 6; k <= 10; k++) begin
      stage_mu[k] <= stage_mu[k-1];
    end

    released_marker <= return_marker;
  end

  assign result_valid = stage_valid[12];
  assign result_stream = stage_stream[12];
  assign result_flag = stage_flag[12];

  // zero-fill counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_filled <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (history_clear[s]) begin
          zero_filled[s] <= '0;
        end else if (stage_valid[5] && released_marker && stage_stream[5] == STREAM_BITS'(s)
                     && zero_filled[s] != '1) begin
          zero_filled[s] <= zero_filled[s] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_zero_filled <= '0;
    end else if (snapshot_load) begin
      snapshot_zero_filled <= zero_filled;
    end
  end

  // I in channel 0, Q in channel 1
  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    // Widths follow the bounds for full-scale taps: c3 and c1 stay within
    // 2^20, h2 within 2^21, and h1 and h0 within 2^22.
    logic signed [15:0] tap_a;
    logic signed [15:0] tap_b;
    logic signed [15:0] tap_c;
    logic signed [15:0] tap_e;

    logic signed [18:0] s3;
    logic signed [19:0] s1;
    logic signed [16:0] b_plus_e;
    logic signed [15:0] center;

    logic signed [34:0] c3_product;
    logic signed [35:0] c1_product;
    logic signed [20:0] c3;
    logic signed [20:0] c1;
    logic signed [17:0] c2_eighth;
    logic signed [17:0] c2_eighth_delay;
    logic signed [20:0] c1_delay [7:9];
    logic signed [15:0] center_delay [6:11];

    logic signed [28:0] h2_low_product;
    logic signed [28:0] h2_high;
    logic signed [20:0] h2_low;
    logic signed [29:0] h2_sum;
    logic signed [21:0] h2;
    logic signed [29:0] h1_low_product;
    logic signed [29:0] h1_high;
    logic signed [21:0] h1_low;
    logic signed [30:0] h1_sum;
    logic signed [22:0] h1;
    logic signed [30:0] h0_low_product;
    logic signed [30:0] h0_high;
    logic signed [22:0] h0_low;
    logic signed [30:0] h0_sum;
    logic signed [22:0] h0;

    // marker taps enter as zero
    assign tap_a = selected_marker[2] ? '0 : selected_word[2][31-16*ch -: 16];
    assign tap_b = selected_marker[1] ? '0 : selected_word[1][31-16*ch -: 16];
    assign tap_c = selected_marker[0] ? '0 : selected_word[0][31-16*ch -: 16];
    assign tap_e = return_marker ? '0 : return_data[31-16*ch -: 16];

    // R+5: tap sums
    always_ff @(posedge clk) begin
      s3 <= 19'(tap_a) - 19'(tap_b) * 19'sd3 + 19'(tap_c) * 19'sd3 - 19'(tap_e);
      s1 <= 20'(tap_b) * 20'sd6 - 20'(tap_a) - 20'(tap_c) * 20'sd3 - 20'(tap_e) * 20'sd2;
      b_plus_e <= 17'(tap_b) + 17'(tap_e);
      center <= tap_c;
    end

    // R+6: coefficients, c2 held as c2 / 8
    assign c3_product = 35'(s3) * 35'sd43691;
    assign c1_product = 36'(s1) * 36'sd43691;

    always_ff @(posedge clk) begin
      c3 <= 21'(c3_product >>> 14);
      c1 <= 21'(c1_product >>> 14);
      c2_eighth <= 18'(b_plus_e) - 18'(center) * 18'sd2;
      center_delay[6] <= center;
    end

    // Each product is split at mu bit 8, so that a stage holds one narrow
    // multiply and the next adds the halves and the coefficient.

    // R+7, R+8: h2 = floor(c3 x mu / 2^16) + c2
    assign h2_low_product = c3 * $signed({1'b0, stage_mu[6][7:0]});

    always_ff @(posedge clk) begin
      h2_high <= c3 * $signed({1'b0, stage_mu[6][15:8]});
      h2_low <= 21'(h2_low_product >>> 8);
      c2_eighth_delay <= c2_eighth;
      c1_delay[7] <= c1;
      center_delay[7] <= center_delay[6];
    end

    assign h2_sum = 30'(h2_high) + 30'(h2_low) + 30'(c2_eighth_delay) * 30'sd2048;

    always_ff @(posedge clk) begin
      h2 <= 22'(h2_sum >>> 8);
      c1_delay[8] <= c1_delay[7];
      center_delay[8] <= center_delay[7];
    end

    // R+9, R+10: h1 = floor(h2 x mu / 2^16) + c1
    assign h1_low_product = h2 * $signed({1'b0, stage_mu[8][7:0]});

    always_ff @(posedge clk) begin
      h1_high <= h2 * $signed({1'b0, stage_mu[8][15:8]});
      h1_low <= 22'(h1_low_product >>> 8);
      c1_delay[9] <= c1_delay[8];
      center_delay[9] <= center_delay[8];
    end

    assign h1_sum = 31'(h1_high) + 31'(h1_low) + 31'(c1_delay[9]) * 31'sd256;

    always_ff @(posedge clk) begin
      h1 <= 23'(h1_sum >>> 8);
      center_delay[10] <= center_delay[9];
    end

    // R+11, R+12: h0 = floor(h1 x mu / 2^16) + 16c
    assign h0_low_product = h1 * $signed({1'b0, stage_mu[10][7:0]});

    always_ff @(posedge clk) begin
      h0_high <= h1 * $signed({1'b0, stage_mu[10][15:8]});
      h0_low <= 23'(h0_low_product >>> 8);
      center_delay[11] <= center_delay[10];
    end

    assign h0_sum = h0_high + 31'(h0_low) + 31'(center_delay[11]) * 31'sd4096;

    always_ff @(posedge clk) begin
      h0 <= 23'(h0_sum >>> 8);
    end

    assign channel_result[ch] = 24'(h0);
  end

  assign result_i = channel_result[0];
  assign result_q = channel_result[1];

endmodule
