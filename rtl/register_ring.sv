// Register ring node and the block's configuration and status registers. Every
// byte and strobe leaves one clk_ring cycle after it arrives, with the hop
// count of byte 0 decremented. The node that sees hop count 0 is the target:
// it puts a read's register value into bytes 3 to 6, commits a write as byte 7
// passes and sets the status bits in byte 7.
module register_ring
  import ingoda_tae_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [7:0]                      ring_data_in,
  input  logic                            ring_frame_in,
  output logic [7:0]                      ring_data_out,
  output logic                            ring_frame_out,

  // configuration
  output logic [NUM_STREAMS-1:0][31:0]    stream_id,
  output logic [NUM_STREAMS-1:0][31:0]    epoch_seconds,
  output logic [NUM_STREAMS-1:0][31:0]    start_seconds,
  output logic [NUM_STREAMS-1:0][39:0]    epoch_picoseconds,
  output logic [NUM_STREAMS-1:0][23:0]    start_ticks,
  output logic [NUM_STREAMS-1:0]          stream_enable,
  output logic [31:0]                     time_set_seconds,
  output logic                            time_arm,
  input  logic                            time_applied,

  // snapshot handshake
  output logic                            snapshot_request,
  input  logic [2:0]                      snapshot_acknowledge,

  // packet side snapshot
  input  logic [15:0]                     snapshot_malformed,
  input  logic [15:0]                     snapshot_unknown,
  input  logic [15:0]                     snapshot_context,
  input  logic [15:0]                     snapshot_no_rate,
  input  logic [7:0]                      snapshot_rate_reject,
  input  logic [NUM_STREAMS-1:0][7:0]     snapshot_jumps,
  input  logic [NUM_STREAMS-1:0][15:0]    snapshot_packets,
  input  logic [NUM_STREAMS-1:0][15:0]    snapshot_gap_samples,
  input  logic [NUM_STREAMS-1:0][7:0]     snapshot_duplicates,
  input  logic [NUM_STREAMS-1:0][7:0]     snapshot_late,
  input  logic [NUM_STREAMS-1:0][7:0]     snapshot_reordered,
  input  logic [NUM_STREAMS-1:0][15:0]    snapshot_window_drops,

  // core side snapshot
  input  logic [NUM_STREAMS-1:0][2:0]     snapshot_state,
  input  logic [NUM_STREAMS-1:0]          snapshot_rate_set,
  input  logic [NUM_STREAMS-1:0][8:0]     snapshot_stop_reasons,
  input  logic [NUM_STREAMS-1:0][15:0]    snapshot_zero_filled,

  // local time snapshot
  input  logic [31:0]                     snapshot_seconds,
  input  logic [23:0]                     snapshot_ticks,
  input  logic                            snapshot_valid,
  input  logic                            snapshot_aligned,
  input  logic [5:0]                      snapshot_corrections
);

  // global registers
  localparam logic [3:0] GLOBAL_BLOCK_ID = 4'h0;
  localparam logic [3:0] GLOBAL_TIME_SET_SECONDS = 4'h1;
  localparam logic [3:0] GLOBAL_TIME_CONTROL = 4'h2;
  localparam logic [3:0] GLOBAL_SNAPSHOT = 4'h3;
  localparam logic [3:0] GLOBAL_SNAPSHOT_STATUS = 4'h4;
  localparam logic [3:0] GLOBAL_TIME_SECONDS = 4'h5;
  localparam logic [3:0] GLOBAL_TIME_STATUS = 4'h6;
  localparam logic [3:0] GLOBAL_MALFORMED = 4'h7;
  localparam logic [3:0] GLOBAL_UNKNOWN = 4'h8;
  localparam logic [3:0] GLOBAL_NO_RATE = 4'h9;
  localparam logic [3:0] GLOBAL_CONTEXT = 4'hA;

  // stream registers
  localparam logic [3:0] STREAM_ID = 4'h0;
  localparam logic [3:0] STREAM_CONTROL = 4'h1;
  localparam logic [3:0] STREAM_EPOCH_SECONDS = 4'h2;
  localparam logic [3:0] STREAM_EPOCH_PICOSECONDS = 4'h3;
  localparam logic [3:0] STREAM_EPOCH_PS_HIGH = 4'h4;
  localparam logic [3:0] STREAM_START_SECONDS = 4'h5;
  localparam logic [3:0] STREAM_START_TICKS = 4'h6;
  localparam logic [3:0] STREAM_STATUS = 4'h7;
  localparam logic [3:0] STREAM_PACKETS = 4'h8;
  localparam logic [3:0] STREAM_GAP_SAMPLES = 4'h9;
  localparam logic [3:0] STREAM_DROPS = 4'hA;
  localparam logic [3:0] STREAM_WINDOW_DROPS = 4'hB;
  localparam logic [3:0] STREAM_ZERO_FILLED = 4'hC;

  localparam logic [31:0] BLOCK_ID = 32'h7AE0_0000 + 32'(NUM_STREAMS);

  // frame position, 8 once past the last byte
  logic        strobe_previous;
  logic        frame_cut;
  logic        frame_lost;
  logic        frame_live;
  logic [3:0]  byte_index;
  logic        target;
  logic        read_access;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [23:0] read_hold;

  logic        status_byte;
  logic        global_region;
  logic        global_exists;
  logic [NUM_STREAMS-1:0] stream_hit;
  logic        stream_exists;
  logic        stream_writable;
  logic        stream_protected;
  logic        time_set_protected;
  logic        no_such_register;
  logic        refused;
  logic        commit;
  logic        global_write;
  logic        time_set_write;
  logic [NUM_STREAMS-1:0] bank_write;
  logic [2:0]  released;
  logic        configuration_clear;

  logic [31:0] global_value;
  logic [NUM_STREAMS-1:0][31:0] stream_value;
  logic [31:0] read_value;

  logic        time_set_armed;
  logic        time_set_armed_next;
  logic        applied_synchronized;
  logic [2:0]  acknowledge_synchronized;
  logic [2:0]  snapshot_done;

  // address decode
  assign global_region = (address[15:4] == 12'h000);
  assign global_exists = global_region && (address[3:0] <= GLOBAL_CONTEXT);

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : gen_stream_hit
    assign stream_hit[s] = (address[15:8] == 8'h01) && (address[7:4] == 4'(s)) && (address[3:0] <= STREAM_ZERO_FILLED);
  end

  assign stream_exists = |stream_hit;
  assign stream_writable = stream_exists && (address[3:0] <= STREAM_START_TICKS);
  assign stream_protected = stream_writable && (address[3:0] != STREAM_CONTROL) && |(stream_hit & stream_enable);
  assign time_set_protected = global_region && (address[3:0] == GLOBAL_TIME_SET_SECONDS) && time_set_armed;
  assign no_such_register = !global_exists && !stream_exists;
  assign refused = !read_access && (stream_protected || time_set_protected);

  // frame cut by reset
  // A frame that was running when the node left reset is held off the ring
  // until its strobe falls, so that its middle is never read as a header. The
  // strobe is sampled through the reset, so a frame that starts on the first
  // edge after it passes.
  always_ff @(posedge clk) begin
    strobe_previous <= ring_frame_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cut <= 1'b1;
    end else begin
      frame_cut <= frame_lost && ring_frame_in;
    end
  end

  assign frame_lost = frame_cut && strobe_previous;
  assign frame_live = ring_frame_in && !frame_lost;

  // write commit as byte 7 passes
  assign status_byte = frame_live && (byte_index == 4'd7) && target;
  assign commit = status_byte && !read_access && !no_such_register && !refused;
  assign global_write = commit && global_region;
  assign time_set_write = global_write && (address[3:0] == GLOBAL_TIME_SET_SECONDS);
  assign bank_write = {NUM_STREAMS{commit && stream_writable}} & stream_hit;

  // frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= '0;
      target <= 1'b0;
      read_access <= 1'b0;
      address <= '0;
      write_data <= '0;
      read_hold <= '0;
    end else begin
      if (!frame_live) begin
        byte_index <= '0;
      end else if (byte_index != 4'd8) begin
        byte_index <= byte_index + 4'd1;
      end

      if (frame_live) begin
        case (byte_index)
          4'd0: begin
            target <= (ring_data_in[6:0] == 7'd0);
            read_access <= ring_data_in[7];
          end
          4'd1: address[15:8] <= ring_data_in;
          4'd2: address[7:0] <= ring_data_in;
          4'd3: begin
            write_data[31:24] <= ring_data_in;
            read_hold <= read_value[23:0];
          end
          4'd4: begin
            write_data[23:16] <= ring_data_in;
            read_hold <= {read_hold[15:0], 8'h00};
          end
          4'd5: begin
            write_data[15:8] <= ring_data_in;
            read_hold <= {read_hold[15:0], 8'h00};
          end
          4'd6: write_data[7:0] <= ring_data_in;
          default: ;
        endcase
      end
    end
  end

  // ring output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_data_out <= '0;
      ring_frame_out <= 1'b0;
    end else begin
      ring_frame_out <= frame_live;
      ring_data_out <= frame_lost ? 8'h00 : ring_data_in;
      if (frame_live) begin
        if (byte_index == 4'd0) begin
          ring_data_out[6:0] <= ring_data_in[6:0] - 7'd1;
        end else if (target && read_access && byte_index == 4'd3) begin
          ring_data_out <= read_value[31:24];
        end else if (target && read_access && byte_index >= 4'd4 && byte_index <= 4'd6) begin
          ring_data_out <= read_hold[23:16];
        end else if (status_byte) begin
          ring_data_out[0] <= 1'b1;
          ring_data_out[1] <= ring_data_in[1] | refused;
          ring_data_out[2] <= ring_data_in[2] | no_such_register;
        end
      end
    end
  end

  // global registers
  bit_synchronizer applied_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_applied),
    .q     (applied_synchronized)
  );

  bit_synchronizer #(
    .WIDTH (3)
  ) acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (acknowledge_synchronized)
  );

  assign snapshot_done = ~(acknowledge_synchronized ^ {3{snapshot_request}});

  // Configuration clear after a ring reset. The enables and the arm fall with
  // the reset, but the data read under them in other clocks is held until the
  // third edge after the node leaves reset, 320 ns or more after rst_ring_n
  // falls, when every domain has seen its enable or arm low. No frame reaches
  // byte 3 before that edge, so write_data is still zero and is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= {released[1:0], 1'b1};
    end
  end

  assign configuration_clear = released[1] && !released[2];

  clear_loads_zero : assert property (
    @(posedge clk) disable iff (!rst_n) configuration_clear |-> (write_data == '0)
  );

  always_ff @(posedge clk) begin
    if (time_set_write || configuration_clear) begin
      time_set_seconds <= write_data;
    end
  end

  // Time set arm. The block clears the software's arm when the applied level
  // answers the arm level that was sent, and holds the sent level low while
  // applied is still high, so that an arm written again meanwhile waits for
  // the handshake to close instead of being cleared with the last one.
  always_comb begin
    time_set_armed_next = time_set_armed;
    if (global_write && address[3:0] == GLOBAL_TIME_CONTROL) begin
      time_set_armed_next = write_data[0];
    end else if (applied_synchronized && time_arm) begin
      time_set_armed_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_set_armed <= 1'b0;
      time_arm <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      time_set_armed <= time_set_armed_next;
      time_arm <= time_set_armed_next && !applied_synchronized;

      // a request still open in any domain ignores the write
      if (global_write && address[3:0] == GLOBAL_SNAPSHOT && &snapshot_done) begin
        snapshot_request <= ~snapshot_request;
      end
    end
  end

  // Per-stream configuration. Each register has its own clock gate, opened
  // only by a write to it or by the clear, so the flops need no load
  // multiplexer. Only the enable is reset.
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : gen_bank
    logic [STREAM_START_TICKS:0] register_write;
    logic [STREAM_START_TICKS:0] register_clock;

    for (genvar r = 0; r <= STREAM_START_TICKS; r++) begin : gen_gate
      if (r == STREAM_CONTROL) begin : gen_enable
        assign register_write[r] = bank_write[s] && (address[3:0] == 4'(r));
      end else begin : gen_data
        assign register_write[r] = (bank_write[s] && (address[3:0] == 4'(r))) || configuration_clear;
      end

      clock_gate register_gate (
        .clk         (clk),
        .enable      (register_write[r]),
        .test_enable (scan_en),
        .gated_clk   (register_clock[r])
      );
    end

    logic [31:0] bank_stream_id;
    logic        bank_enable;
    logic [31:0] bank_epoch_seconds;
    logic [31:0] bank_epoch_picoseconds_low;
    logic [7:0]  bank_epoch_picoseconds_high;
    logic [31:0] bank_start_seconds;
    logic [23:0] bank_start_ticks;

    always_ff @(posedge register_clock[3'(STREAM_ID)]) begin
      bank_stream_id <= write_data;
    end

    always_ff @(posedge register_clock[3'(STREAM_CONTROL)] or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable <= 1'b0;
      end else begin
        bank_enable <= write_data[0];
      end
    end

    always_ff @(posedge register_clock[3'(STREAM_EPOCH_SECONDS)]) begin
      bank_epoch_seconds <= write_data;
    end

    always_ff @(posedge register_clock[3'(STREAM_EPOCH_PICOSECONDS)]) begin
      bank_epoch_picoseconds_low <= write_data;
    end

    always_ff @(posedge register_clock[3'(STREAM_EPOCH_PS_HIGH)]) begin
      bank_epoch_picoseconds_high <= write_data[7:0];
    end

    always_ff @(posedge register_clock[3'(STREAM_START_SECONDS)]) begin
      bank_start_seconds <= write_data;
    end

    always_ff @(posedge register_clock[3'(STREAM_START_TICKS)]) begin
      bank_start_ticks <= write_data[23:0];
    end

    assign stream_id[s] = bank_stream_id;
    assign stream_enable[s] = bank_enable;
    assign epoch_seconds[s] = bank_epoch_seconds;
    assign epoch_picoseconds[s] = {bank_epoch_picoseconds_high, bank_epoch_picoseconds_low};
    assign start_seconds[s] = bank_start_seconds;
    assign start_ticks[s] = bank_start_ticks;
  end

  // read values
  always_comb begin
    case (address[3:0])
      GLOBAL_BLOCK_ID: global_value = BLOCK_ID;
      GLOBAL_TIME_SET_SECONDS: global_value = time_set_seconds;
      GLOBAL_TIME_CONTROL: global_value = {31'd0, time_set_armed};
      GLOBAL_SNAPSHOT_STATUS: global_value = {29'd0, snapshot_done};
      GLOBAL_TIME_SECONDS: global_value = snapshot_seconds;
      GLOBAL_TIME_STATUS: global_value = {snapshot_corrections, snapshot_aligned, snapshot_valid, snapshot_ticks};
      GLOBAL_MALFORMED: global_value = {16'd0, snapshot_malformed};
      GLOBAL_UNKNOWN: global_value = {16'd0, snapshot_unknown};
      GLOBAL_NO_RATE: global_value = {16'd0, snapshot_no_rate};
      GLOBAL_CONTEXT: global_value = {8'd0, snapshot_rate_reject, snapshot_context};
      default: global_value = '0;
    endcase
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : gen_stream_value
    always_comb begin
      case (address[3:0])
        STREAM_ID: stream_value[s] = stream_id[s];
        STREAM_CONTROL: stream_value[s] = {31'd0, stream_enable[s]};
        STREAM_EPOCH_SECONDS: stream_value[s] = epoch_seconds[s];
        STREAM_EPOCH_PICOSECONDS: stream_value[s] = epoch_picoseconds[s][31:0];
        STREAM_EPOCH_PS_HIGH: stream_value[s] = {24'd0, epoch_picoseconds[s][39:32]};
        STREAM_START_SECONDS: stream_value[s] = start_seconds[s];
        STREAM_START_TICKS: stream_value[s] = {8'd0, start_ticks[s]};
        STREAM_STATUS: stream_value[s] = {15'd0, snapshot_stop_reasons[s], 4'd0, snapshot_rate_set[s], snapshot_state[s]};
        STREAM_PACKETS: stream_value[s] = {16'd0, snapshot_packets[s]};
        STREAM_GAP_SAMPLES: stream_value[s] = {16'd0, snapshot_gap_samples[s]};
        STREAM_DROPS: stream_value[s] = {snapshot_jumps[s], snapshot_reordered[s], snapshot_late[s], snapshot_duplicates[s]};
        STREAM_WINDOW_DROPS: stream_value[s] = {16'd0, snapshot_window_drops[s]};
        STREAM_ZERO_FILLED: stream_value[s] = {16'd0, snapshot_zero_filled[s]};
        default: stream_value[s] = '0;
      endcase
    end
  end

  // one-hot select, zero outside the map
  always_comb begin
    read_value = global_exists ? global_value : 32'd0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      read_value = read_value | (stream_hit[s] ? stream_value[s] : 32'd0);
    end
  end

endmodule
