// Write controller: extends each stream's synchronized Gray read index to the
// full read index rd and writes the samples of accepted packets into the
// stream's buffer. Every payload packet takes the decision that came before
// its first sample, and sample k of it is written to address k mod 512 only
// when rd + G <= k < rd + 512 - G. The other samples of an accepted packet are
// counted as window drops.
module write_controller
  import ingoda_tae_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        decision_valid,
  input  logic                                        decision_accept,
  input  logic [STREAM_BITS-1:0]                      decision_stream,
  input  logic [INDEX_BITS-1:0]                       decision_index,

  input  logic                                        payload_valid,
  input  logic                                        payload_first,
  input  logic                                        payload_last,
  input  logic [31:0]                                 payload_data,

  input  logic [NUM_STREAMS-1:0][READ_INDEX_BITS-1:0] read_index_gray,
  input  logic [NUM_STREAMS-1:0]                      stream_enabled,
  input  logic [NUM_STREAMS-1:0]                      stream_armed,
  output logic [NUM_STREAMS-1:0][INDEX_BITS-1:0]      read_index_full,

  output logic                                        write_valid,
  output logic [STREAM_BITS-1:0]                      write_stream,
  output logic [ADDR_BITS-1:0]                        write_address,
  output logic [31:0]                                 write_data,

  input  logic                                        snapshot_load,
  output logic [NUM_STREAMS-1:0][15:0]                snapshot_window_drops
);

  // k - rd with k signed and rd unsigned, both 48 bits
  localparam int OFFSET_BITS = INDEX_BITS + 2;
  localparam int WINDOW_END = 512 - GUARD;

  // read index
  logic [NUM_STREAMS-1:0][READ_INDEX_BITS-1:0] read_binary;

  // held decision
  logic                   decision_held;
  logic                   held_accept;
  logic [STREAM_BITS-1:0] held_stream;
  logic [INDEX_BITS-1:0]  held_index;

  // sample stage
  logic                   sample_valid;
  logic                   sample_accept;
  logic [STREAM_BITS-1:0] sample_stream;
  logic [INDEX_BITS-1:0]  sample_index;
  logic [31:0]            sample_data;

  // window test
  logic [INDEX_BITS-1:0]         selected_read_index;
  logic                          selected_armed;
  logic [OFFSET_BITS-1:0]        window_offset;
  logic                          in_window;
  logic                          sample_wanted;
  logic [15:0]                   selected_window_drops;
  logic [15:0]                   window_drops_next;

  logic [NUM_STREAMS-1:0][15:0] window_drops;
  logic                         unused_payload_last;

  // The decision comes before the first sample, so the packet's end needs no
  // tracking here.
  assign unused_payload_last = payload_last;

  // Gray to binary
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int b = 0; b < READ_INDEX_BITS; b++) begin
        read_binary[s][b] = ^(read_index_gray[s] >> b);
      end
    end
  end

  // full read index
  // Adding (binary - rd) mod 4096 to rd is the same as taking the binary count
  // as the low 12 bits and carrying one into the high bits when it wraps
  // below them, which keeps the 48-bit adder off this path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_full <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!stream_armed[s]) begin
          read_index_full[s] <= '0;
        end else begin
          read_index_full[s][READ_INDEX_BITS-1:0] <= read_binary[s];
          if (read_binary[s] < read_index_full[s][READ_INDEX_BITS-1:0]) begin
            read_index_full[s][INDEX_BITS-1:READ_INDEX_BITS] <= read_index_full[s][INDEX_BITS-1:READ_INDEX_BITS] + 1'b1;
          end
        end
      end
    end
  end

  // decision for the next payload packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_held <= 1'b0;
      held_accept <= 1'b0;
      held_stream <= '0;
      held_index <= '0;
    end else if (decision_valid) begin
      decision_held <= 1'b1;
      held_accept <= decision_accept;
      held_stream <= decision_stream;
      held_index <= decision_index;
    end else if (payload_valid && payload_first) begin
      decision_held <= 1'b0;
    end
  end

  // sample stage, index counted from the packet's start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_accept <= 1'b0;
      sample_stream <= '0;
      sample_index <= '0;
    end else begin
      sample_valid <= payload_valid;
      if (payload_valid && payload_first) begin
        sample_accept <= decision_held && held_accept;
        sample_stream <= held_stream;
        sample_index <= held_index;
      end else if (payload_valid) begin
        sample_index <= sample_index + 1'b1;
      end
    end
  end

  // marker substitution
  always_ff @(posedge clk) begin
    if (payload_valid) begin
      sample_data <= payload_data == MARKER ? MARKER_SUBSTITUTE : payload_data;
    end
  end

  // window test
  always_comb begin
    selected_read_index = '0;
    selected_armed = 1'b0;
    selected_window_drops = 16'd0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (sample_stream == STREAM_BITS'(s)) begin
        selected_read_index = read_index_full[s];
        selected_armed = stream_armed[s];
        selected_window_drops = window_drops[s];
      end
    end
  end

  // One subtract replaces the three compares: an offset of G to 503 implies
  // k >= 0, because rd is never negative.
  assign window_offset = {{2{sample_index[INDEX_BITS-1]}}, sample_index} - {2'b00, selected_read_index};
  assign in_window = window_offset[OFFSET_BITS-1:ADDR_BITS] == '0
                     && window_offset[ADDR_BITS-1:0] >= ADDR_BITS'(GUARD)
                     && window_offset[ADDR_BITS-1:0] < ADDR_BITS'(WINDOW_END);
  assign sample_wanted = sample_valid && sample_accept && selected_armed;

  // write bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_stream <= '0;
      write_address <= '0;
    end else begin
      write_valid <= sample_wanted && in_window;
      if (sample_wanted && in_window) begin
        write_stream <= sample_stream;
        write_address <= sample_index[ADDR_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_wanted && in_window) begin
      write_data <= sample_data;
    end
  end

  // window drops, saturating
  assign window_drops_next = selected_window_drops + {15'd0, selected_window_drops != 16'hFFFF};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_drops <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!stream_enabled[s]) begin
          window_drops[s] <= 16'd0;
        end else if (sample_wanted && !in_window && sample_stream == STREAM_BITS'(s)) begin
          window_drops[s] <= window_drops_next;
        end
      end
    end
  end

  // snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_window_drops <= '0;
    end else if (snapshot_load) begin
      snapshot_window_drops <= window_drops;
    end
  end

endmodule
