// Two-port 512 x 32 SRAM of the kit, port A write only, port B read and write
module sram_2p_512x32 (
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_data,

  input  logic        b_clk,
  input  logic        b_read,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  input  logic        scan_en
);

  // BIST tied off, DLY tied high as the kit requires
  RM_IHPSG13_2P_512x32_c2_bm_bist macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_write & ~scan_en),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       ((b_read | b_write) & ~scan_en),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // A read and a write on one port B edge would lose one of them.
  port_b_single_access : assert property (
    @(posedge b_clk) disable iff (scan_en) !(b_read && b_write)
  );

endmodule
