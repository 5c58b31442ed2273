// Control outputs of the gate netlist after reset, in four states
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES_REF = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam real RUN_NS = 4000.0;

  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_ref_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic pps = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [7:0] ring_data_in = '0;
  logic ring_frame_in = 1'b0;

  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [32:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire [7:0] ring_data_out;
  wire ring_frame_out;
  wire [7:0] scan_out;

  ingoda_tae dut (.*);

  // clocks, with edges apart
  always #5.0 clk_pkt = ~clk_pkt;
  always #4.3475 clk_core = ~clk_core;
  always #50.0 clk_ref = ~clk_ref;
  always #20.0 clk_ring = ~clk_ring;
  always #20.0 scan_clk = ~scan_clk;

  // checks at the falling edge of each domain's clock
  int unsigned unknown_count = 0;
  int unsigned checked_count = 0;
  bit pkt_checked = 1'b0;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;

  task automatic judge(input string name, input logic [7:0] value);
    checked_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("unknown %s = %b at %t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_pkt) begin
    if (pkt_checked) begin
      judge("s_axis_tready", {7'b0, s_axis_tready});
    end
  end

  always @(negedge clk_core) begin
    if (core_checked) begin
      judge("m_axis_tvalid", {7'b0, m_axis_tvalid});
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      judge("ring_frame_out", {7'b0, ring_frame_out});
      judge("ring_data_out", ring_data_out);
    end
  end

  // Every domain's reset is held together here, and each domain is judged from a few of its own
  // cycles after release, once its reset synchronizer has let go.
  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (RESET_CYCLES_REF) @(posedge clk_ref);
    #13.0;
    rst_pkt_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_ring_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_pkt);
        pkt_checked = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_ring);
        ring_checked = 1'b1;
      end
    join

    // a PPS edge, so that local time leaves its reset state too
    repeat (5) @(posedge clk_ref);
    #7.0;
    pps = 1'b1;
    #1000.0;
    pps = 1'b0;
    #(RUN_NS);

    $display("FIGURE unknown_control_outputs %0d", unknown_count);
    if (checked_count == 0) begin
      $error("no output was sampled");
      $display("RESET_X FAIL nothing checked");
    end else if (unknown_count != 0) begin
      $error("%0d of %0d samples of the control outputs were unknown", unknown_count, checked_count);
      $display("RESET_X FAIL %0d unknown samples", unknown_count);
    end else begin
      $display("RESET_X PASS %0d samples known", checked_count);
    end
    $finish;
  end

endmodule
