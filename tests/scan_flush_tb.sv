// Scan flush through the eight chains of the stitched netlist, in scan shift mode
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_CYCLES = 12000;
  localparam real HALF_PERIOD_NS = 20.0;

  logic scan_clk = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [32:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire [7:0] ring_data_out;
  wire ring_frame_out;

  // shift mode: the muxes pass scan_clk and the resets are held off
  ingoda_tae dut (
    .clk_core(1'b0),
    .clk_pkt(1'b0),
    .clk_ref(1'b0),
    .clk_ring(1'b0),
    .rst_core_n(1'b1),
    .rst_pkt_n(1'b1),
    .rst_ref_n(1'b1),
    .rst_ring_n(1'b1),
    .pps(1'b0),
    .scan_clk(scan_clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(32'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .ring_data_in(8'h0),
    .ring_frame_in(1'b0),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out)
  );

  always #(HALF_PERIOD_NS) scan_clk = ~scan_clk;

  // patterns
  // Each chain gets its own 16-bit LFSR sequence, so that a swapped or shorted pair of chains
  // shows as a mismatch too.
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int first_known [CHAINS];

  function automatic logic [15:0] step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Outputs are sampled and inputs changed at the falling edge, half a period from the shift.
  int cycles;
  bit done;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1021 * (chain + 1));
      first_known[chain] = -1;
    end
    cycles = 0;
    done = 1'b0;
    while (!done && cycles < MAX_CYCLES) begin
      @(negedge scan_clk);
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycles] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycles;
        end
        if (first_known[chain] < 0 || cycles < first_known[chain] + PATTERN_BITS) begin
          done = 1'b0;
        end
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][cycles] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      cycles++;
    end

    // length and content
    // A chain of L flops shows at cycle k the bit sent at cycle k - L; every bit after the first
    // known one must match, X included.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      length = first_known[chain];
      mismatches = 0;
      if (length < 1) begin
        $display("chain %0d: no known bit at scan_out after %0d cycles", chain, cycles);
        $error("chain %0d is broken", chain);
        continue;
      end
      for (int k = length; k < cycles; k++) begin
        if (seen[chain][k] !== sent[chain][k - length]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("chain %0d: cycle %0d got %b, sent %b at cycle %0d", chain, k, seen[chain][k],
                     sent[chain][k - length], k - length);
          end
        end
      end
      $display("chain %0d length %0d compared %0d mismatches %0d", chain, length, cycles - length, mismatches);
      if (mismatches != 0) begin
        $error("chain %0d corrupts the pattern", chain);
      end
    end
    $display("scan flush done after %0d cycles", cycles);
    $finish;
  end

endmodule
