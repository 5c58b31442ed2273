// Sequence checker: judges every signal data packet by its full start index
// and count against its stream's newest accepted packet, an 8-bit window of
// recent counts and the full read index. A descriptor is read, judged and
// written back over three cycles, and since descriptors come at least 23
// cycles apart, the captured descriptor stays put until its state is written
// and no bypass is needed. Each judgement leaves as a decision for the write
// controller and is counted per stream.
module sequence_checker
  import ingoda_tae_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   descriptor_valid,
  input  logic                                   descriptor_drop,
  input  logic [STREAM_BITS-1:0]                 descriptor_stream,
  input  logic [3:0]                             descriptor_count,
  input  logic [INDEX_BITS-1:0]                  descriptor_index,
  input  logic [15:0]                            descriptor_length,

  input  logic [NUM_STREAMS-1:0]                 stream_enabled,
  input  logic [NUM_STREAMS-1:0]                 stream_armed,
  input  logic [NUM_STREAMS-1:0][INDEX_BITS-1:0] read_index_full,

  output logic                                   decision_valid,
  output logic                                   decision_accept,
  output logic [STREAM_BITS-1:0]                 decision_stream,
  output logic [INDEX_BITS-1:0]                  decision_index,

  input  logic                                   snapshot_load,
  output logic [NUM_STREAMS-1:0][15:0]           snapshot_packets,
  output logic [NUM_STREAMS-1:0][15:0]           snapshot_gap_samples,
  output logic [NUM_STREAMS-1:0][7:0]            snapshot_duplicates,
  output logic [NUM_STREAMS-1:0][7:0]            snapshot_late,
  output logic [NUM_STREAMS-1:0][7:0]            snapshot_reordered
);

  // Distances and packet ends need one bit more than the index, and a count
  // step of up to 7 times a 16-bit length fits in 19 bits.
  localparam int DISTANCE_BITS = INDEX_BITS + 1;
  localparam int SPAN_BITS = 19;

  // per-stream state
  logic [NUM_STREAMS-1:0]                 started;
  logic [NUM_STREAMS-1:0][INDEX_BITS-1:0] newest_index;
  logic [NUM_STREAMS-1:0][3:0]            newest_count;
  logic [NUM_STREAMS-1:0][15:0]           newest_length;
  logic [NUM_STREAMS-1:0][7:0]            window;

  // per-stream counters
  logic [NUM_STREAMS-1:0][15:0] packets;
  logic [NUM_STREAMS-1:0][15:0] gap_samples;
  logic [NUM_STREAMS-1:0][7:0]  duplicates;
  logic [NUM_STREAMS-1:0][7:0]  late;
  logic [NUM_STREAMS-1:0][7:0]  reordered;

  // selected stream
  logic                  selected_started;
  logic [INDEX_BITS-1:0] selected_newest_index;
  logic [3:0]            selected_newest_count;
  logic [15:0]           selected_newest_length;
  logic [7:0]            selected_window;
  logic [3:0]            count_ahead;
  logic [3:0]            count_behind;
  logic [SPAN_BITS-1:0]  ahead_span;
  logic [SPAN_BITS-1:0]  behind_span;

  // read stage
  logic                            read_valid;
  logic                            read_drop;
  logic [STREAM_BITS-1:0]          read_stream;
  logic [3:0]                      read_count;
  logic [INDEX_BITS-1:0]           read_index;
  logic [15:0]                     read_length;
  logic                            read_started;
  logic [15:0]                     read_newest_length;
  logic [7:0]                      read_window;
  logic signed [DISTANCE_BITS-1:0] read_distance;
  logic signed [DISTANCE_BITS-1:0] read_end;
  logic [2:0]                      read_ahead;
  logic                            read_ahead_in_range;
  logic [2:0]                      read_behind;
  logic                            read_behind_in_range;
  logic [SPAN_BITS-1:0]            read_ahead_span;
  logic signed [SPAN_BITS:0]       read_behind_span;

  // judgement
  logic [INDEX_BITS-1:0]           read_position;
  logic                            newer;
  logic                            wholly_behind;
  logic                            ahead_agrees;
  logic                            behind_agrees;
  logic                            slot_taken;
  logic signed [DISTANCE_BITS-1:0] excess;
  logic [15:0]                     gap_step;
  logic [7:0]                      shifted_window;
  logic                            take_first;
  logic                            take_new;
  logic                            take_reordered;
  logic                            found_duplicate;
  logic                            found_late;
  logic [7:0]                      next_window;

  // judge stage
  logic                   judge_valid;
  logic                   judge_newest;
  logic                   judge_reordered;
  logic                   judge_duplicate;
  logic                   judge_late;
  logic                   judge_accept;
  logic [7:0]             judge_window;
  logic [15:0]            judge_gap;

  // write stage
  logic [15:0] selected_packets;
  logic [15:0] selected_gap_samples;
  logic [7:0]  selected_duplicates;
  logic [7:0]  selected_late;
  logic [7:0]  selected_reordered;
  logic [16:0] gap_sum;
  logic [15:0] packets_next;
  logic [15:0] gap_next;
  logic [7:0]  duplicates_next;
  logic [7:0]  late_next;
  logic [7:0]  reordered_next;

  // Count steps of 8 or more never agree, so the length is multiplied by a
  // 3-bit factor as an add of three shifted copies. A forward step of 0 gives
  // a span of 0, which the positive distance of a new packet never matches.
  function automatic logic [SPAN_BITS-1:0] length_times(input logic [2:0] factor, input logic [15:0] length);
    logic [SPAN_BITS-1:0] once;
    logic [SPAN_BITS-1:0] twice;
    logic [SPAN_BITS-1:0] four_times;
    once = factor[0] ? {3'd0, length} : '0;
    twice = factor[1] ? {2'd0, length, 1'b0} : '0;
    four_times = factor[2] ? {1'b0, length, 2'd0} : '0;
    return once + twice + four_times;
  endfunction

  // state of the descriptor's stream
  always_comb begin
    selected_started = 1'b0;
    selected_newest_index = '0;
    selected_newest_count = 4'd0;
    selected_newest_length = 16'd0;
    selected_window = 8'd0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (descriptor_stream == STREAM_BITS'(s)) begin
        selected_started = started[s];
        selected_newest_index = newest_index[s];
        selected_newest_count = newest_count[s];
        selected_newest_length = newest_length[s];
        selected_window = window[s];
      end
    end
  end

  assign count_ahead = descriptor_count - selected_newest_count;
  assign count_behind = selected_newest_count - descriptor_count;
  assign ahead_span = length_times(count_ahead[2:0], selected_newest_length);
  assign behind_span = length_times(count_behind[2:0], selected_newest_length);

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_drop <= 1'b0;
      read_stream <= '0;
      read_count <= 4'd0;
      read_index <= '0;
      read_length <= 16'd0;
      read_started <= 1'b0;
      read_newest_length <= 16'd0;
      read_window <= 8'd0;
      read_distance <= '0;
      read_end <= '0;
      read_ahead <= 3'd0;
      read_ahead_in_range <= 1'b0;
      read_behind <= 3'd0;
      read_behind_in_range <= 1'b0;
      read_ahead_span <= '0;
      read_behind_span <= '0;
    end else begin
      read_valid <= descriptor_valid;
      if (descriptor_valid) begin
        read_drop <= descriptor_drop;
        read_stream <= descriptor_stream;
        read_count <= descriptor_count;
        read_index <= descriptor_index;
        read_length <= descriptor_length;
        read_started <= selected_started;
        read_newest_length <= selected_newest_length;
        read_window <= selected_window;
        read_distance <= $signed({descriptor_index[INDEX_BITS-1], descriptor_index})
                         - $signed({selected_newest_index[INDEX_BITS-1], selected_newest_index});
        read_end <= $signed({descriptor_index[INDEX_BITS-1], descriptor_index})
                    + $signed({33'd0, descriptor_length});
        read_ahead <= count_ahead[2:0];
        read_ahead_in_range <= !count_ahead[3];
        read_behind <= count_behind[2:0];
        read_behind_in_range <= !count_behind[3];
        read_ahead_span <= ahead_span;
        read_behind_span <= -$signed({1'b0, behind_span});
      end
    end
  end

  // read index of the judged stream
  always_comb begin
    read_position = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (read_stream == STREAM_BITS'(s)) begin
        read_position = read_index_full[s];
      end
    end
  end

  // index and count tests
  assign newer = !read_distance[DISTANCE_BITS-1] && read_distance != '0;
  assign wholly_behind = $signed({read_end[DISTANCE_BITS-1], read_end}) <= $signed({2'b00, read_position});
  assign ahead_agrees = read_ahead_in_range && read_distance == $signed({{(DISTANCE_BITS-SPAN_BITS){1'b0}}, read_ahead_span});
  assign behind_agrees = read_behind_in_range && read_distance == $signed({{(DISTANCE_BITS-SPAN_BITS-1){read_behind_span[SPAN_BITS]}}, read_behind_span});
  assign slot_taken = read_window[read_behind];

  // rules in order
  always_comb begin
    take_first = 1'b0;
    take_new = 1'b0;
    take_reordered = 1'b0;
    found_duplicate = 1'b0;
    found_late = 1'b0;
    if (read_valid && !read_drop) begin
      if (!read_started) begin
        take_first = !wholly_behind;
        found_late = wholly_behind;
      end else if (newer) begin
        take_new = !wholly_behind;
        found_late = wholly_behind;
      end else if (behind_agrees) begin
        found_duplicate = slot_taken;
        found_late = !slot_taken && wholly_behind;
        take_reordered = !slot_taken && !wholly_behind;
      end else begin
        found_late = 1'b1;
      end
    end
  end

  // window update
  assign shifted_window = (read_window << read_ahead) | 8'd1;

  always_comb begin
    next_window = 8'd1;
    if (take_new && ahead_agrees) begin
      next_window = shifted_window;
    end
    if (take_reordered) begin
      next_window = read_window | (8'd1 << read_behind);
    end
  end

  // loss from the index, D - ln when positive
  assign excess = read_distance - $signed({33'd0, read_newest_length});

  always_comb begin
    gap_step = 16'd0;
    if (take_new && !excess[DISTANCE_BITS-1] && excess != '0) begin
      gap_step = excess[DISTANCE_BITS-1:16] != '0 ? 16'hFFFF : excess[15:0];
    end
  end

  // judge stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
      judge_newest <= 1'b0;
      judge_reordered <= 1'b0;
      judge_duplicate <= 1'b0;
      judge_late <= 1'b0;
      judge_accept <= 1'b0;
      judge_window <= 8'd0;
      judge_gap <= 16'd0;
    end else begin
      judge_valid <= read_valid;
      judge_newest <= take_first || take_new;
      judge_reordered <= take_reordered;
      judge_duplicate <= found_duplicate;
      judge_late <= found_late;
      judge_accept <= take_first || take_new || take_reordered;
      if (read_valid) begin
        judge_window <= next_window;
        judge_gap <= gap_step;
      end
    end
  end

  // decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_accept <= 1'b0;
    end else begin
      decision_valid <= judge_valid;
      decision_accept <= judge_accept;
    end
  end

  assign decision_stream = read_stream;
  assign decision_index = read_index;

  // counters of the judged stream, saturating
  always_comb begin
    selected_packets = 16'd0;
    selected_gap_samples = 16'd0;
    selected_duplicates = 8'd0;
    selected_late = 8'd0;
    selected_reordered = 8'd0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (read_stream == STREAM_BITS'(s)) begin
        selected_packets = packets[s];
        selected_gap_samples = gap_samples[s];
        selected_duplicates = duplicates[s];
        selected_late = late[s];
        selected_reordered = reordered[s];
      end
    end
  end

  assign gap_sum = {1'b0, selected_gap_samples} + {1'b0, judge_gap};
  assign gap_next = gap_sum[16] ? 16'hFFFF : gap_sum[15:0];
  assign packets_next = selected_packets + {15'd0, selected_packets != 16'hFFFF};
  assign duplicates_next = selected_duplicates + {7'd0, selected_duplicates != 8'hFF};
  assign late_next = selected_late + {7'd0, selected_late != 8'hFF};
  assign reordered_next = selected_reordered + {7'd0, selected_reordered != 8'hFF};

  // state write-back
  // Clearing the started flag is enough to restart a stream, because its
  // first packet loads the newest index, count, length and window. The clear
  // wins over a judgement still in the pipeline when the stream is stopped or
  // disabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      newest_index <= '0;
      newest_count <= '0;
      newest_length <= '0;
      window <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!stream_armed[s]) begin
          started[s] <= 1'b0;
        end else if (read_stream == STREAM_BITS'(s) && judge_newest) begin
          started[s] <= 1'b1;
        end
        if (read_stream == STREAM_BITS'(s) && judge_newest) begin
          newest_index[s] <= read_index;
          newest_count[s] <= read_count;
          newest_length[s] <= read_length;
        end
        if (read_stream == STREAM_BITS'(s) && (judge_newest || judge_reordered)) begin
          window[s] <= judge_window;
        end
      end
    end
  end

  // counter write-back
  // Counters hold while a stream is stopped, so that software can read why,
  // and clear only while its enable is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
      gap_samples <= '0;
      duplicates <= '0;
      late <= '0;
      reordered <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!stream_enabled[s]) begin
          packets[s] <= 16'd0;
          gap_samples[s] <= 16'd0;
          duplicates[s] <= 8'd0;
          late[s] <= 8'd0;
          reordered[s] <= 8'd0;
        end else if (read_stream == STREAM_BITS'(s)) begin
          if (judge_newest) begin
            gap_samples[s] <= gap_next;
          end
          if (judge_accept) begin
            packets[s] <= packets_next;
          end
          if (judge_duplicate) begin
            duplicates[s] <= duplicates_next;
          end
          if (judge_late) begin
            late[s] <= late_next;
          end
          if (judge_reordered) begin
            reordered[s] <= reordered_next;
          end
        end
      end
    end
  end

  // snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_packets <= '0;
      snapshot_gap_samples <= '0;
      snapshot_duplicates <= '0;
      snapshot_late <= '0;
      snapshot_reordered <= '0;
    end else if (snapshot_load) begin
      snapshot_packets <= packets;
      snapshot_gap_samples <= gap_samples;
      snapshot_duplicates <= duplicates;
      snapshot_late <= late;
      snapshot_reordered <= reordered;
    end
  end

  // The state is read one cycle and written three cycles after a descriptor,
  // so a second descriptor inside that span would see stale state.
  assert property (@(posedge clk) !(descriptor_valid && (read_valid || judge_valid)));

endmodule
