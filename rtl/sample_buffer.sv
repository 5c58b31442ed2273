// One stream's sample memory. Port A takes this stream's words from the write
// bus. Port B reads each released sample and writes the empty marker into the
// same address on the next edge, and on scrub_start it writes the marker into
// all 512 addresses, one a cycle. The request and read data registers are the
// only logic at the macro's pins, so that the read path keeps its full cycle.
module sample_buffer
  import ingoda_tae_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic                   clk_write,
  input  logic                   rst_write_n,
  input  logic                   clk_read,
  input  logic                   rst_read_n,

  input  logic                   write_valid,
  input  logic [STREAM_BITS-1:0] write_stream,
  input  logic [ADDR_BITS-1:0]   write_address,
  input  logic [31:0]            write_data,

  input  logic                   release_valid,
  input  logic [STREAM_BITS-1:0] release_stream,
  input  logic [ADDR_BITS-1:0]   release_address,

  input  logic                   scrub_start,
  output logic                   scrub_busy,

  output logic [31:0]            read_data,
  output logic                   read_valid,

  input  logic                   scan_en
);

  logic                 port_a_write;
  logic [ADDR_BITS-1:0] port_a_address;
  logic [31:0]          port_a_data;

  logic                 release_hit;
  logic                 scrub_step;
  logic                 port_b_read;
  logic                 port_b_write;
  logic [ADDR_BITS-1:0] port_b_address;
  logic [ADDR_BITS-1:0] scrub_address;
  logic                 read_pending;
  logic [31:0]          sram_read_data;
  logic [31:0]          captured_data;

  // port A registers
  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      port_a_write <= 1'b0;
      port_a_address <= '0;
      port_a_data <= '0;
    end else begin
      port_a_write <= write_valid && write_stream == STREAM_BITS'(STREAM);
      if (write_valid && write_stream == STREAM_BITS'(STREAM)) begin
        port_a_address <= write_address;
        port_a_data <= write_data;
      end
    end
  end

  // port B request
  // A marker write that trails a read holds the address for one more edge, so
  // the scrub waits for it.
  assign release_hit = release_valid && release_stream == STREAM_BITS'(STREAM);
  assign scrub_step = scrub_busy && !port_b_read;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      port_b_read <= 1'b0;
      port_b_write <= 1'b0;
      port_b_address <= '0;
    end else begin
      port_b_read <= release_hit;
      port_b_write <= port_b_read || scrub_step;
      if (release_hit) begin
        port_b_address <= release_address;
      end else if (scrub_step) begin
        port_b_address <= scrub_address;
      end
    end
  end

  // scrub
  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      scrub_busy <= 1'b0;
      scrub_address <= '0;
    end else if (scrub_start) begin
      scrub_busy <= 1'b1;
      scrub_address <= '0;
    end else if (scrub_step) begin
      scrub_busy <= scrub_address != '1;
      scrub_address <= scrub_address + 1'b1;
    end
  end

  sram_2p_512x32 sram (
    .a_clk        (clk_write),
    .a_write      (port_a_write),
    .a_address    (port_a_address),
    .a_data       (port_a_data),
    .b_clk        (clk_read),
    .b_read       (port_b_read),
    .b_write      (port_b_write),
    .b_address    (port_b_address),
    .b_write_data (MARKER),
    .b_read_data  (sram_read_data),
    .scan_en      (scan_en)
  );

  // read data at R+3
  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      captured_data <= '0;
    end else begin
      read_pending <= port_b_read;
      read_valid <= read_pending;
      captured_data <= sram_read_data;
    end
  end

  assign read_data = captured_data & {32{read_valid}};

endmodule
