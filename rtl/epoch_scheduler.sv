// Core-side release of every stream against local time. Each stream runs
// through IDLE, SCRUB, WAIT, RUN and STOPPED, and on every tick one shared adder
// visits the streams in turn to start them or add their rate to the release
// accumulator. Each cycle one due sample of a stream not issued in the cycle
// before is released, round robin, and its read returns four edges later.
module epoch_scheduler
  import ingoda_tae_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_STREAMS-1:0] stream_enabled,
  input  logic [NUM_STREAMS-1:0][31:0] start_seconds,
  input  logic [NUM_STREAMS-1:0][23:0] start_ticks,

  input  logic tick,
  input  logic [31:0] now_seconds,
  input  logic [23:0] now_ticks,
  input  logic time_valid,
  input  logic time_step,
  input  logic ref_alive,
  input  logic pkt_alive,

  input  logic message_valid,
  input  logic [MESSAGE_BITS-1:0] message_data,

  output logic release_valid,
  output logic [STREAM_BITS-1:0] release_stream,
  output logic [ADDR_BITS-1:0] release_address,
  output logic [NUM_STREAMS-1:0] scrub_start,
  input  logic [NUM_STREAMS-1:0] scrub_busy,
  input  logic [NUM_STREAMS-1:0][31:0] read_data,

  output logic return_valid,
  output logic [STREAM_BITS-1:0] return_stream,
  output logic [MU_BITS-1:0] return_mu,
  output logic [31:0] return_data,

  output logic [NUM_STREAMS-1:0] history_clear,
  output logic [NUM_STREAMS-1:0] core_ready,
  output logic [NUM_STREAMS-1:0][READ_INDEX_BITS-1:0] read_index_gray,

  input  logic snapshot_load,
  output logic [NUM_STREAMS-1:0][2:0] snapshot_state,
  output logic [NUM_STREAMS-1:0] snapshot_rate_set,
  output logic [NUM_STREAMS-1:0][STOP_REASONS-1:0] snapshot_stop_reasons
);

  localparam int N = NUM_STREAMS;
  localparam int SUM_BITS = RATE_BITS;
  localparam int ACC_BITS = 44;

  // multiples of the modulus, M to 4M
  localparam logic [4:1][SUM_BITS-1:0] MULTIPLE = {
    SUM_BITS'(4 * 64'(ACC_MODULUS)),
    SUM_BITS'(3 * 64'(ACC_MODULUS)),
    SUM_BITS'(2 * 64'(ACC_MODULUS)),
    SUM_BITS'(ACC_MODULUS)
  };

  // per-stream state
  logic [N-1:0][2:0] state;
  logic [N-1:0][STOP_REASONS-1:0] stop_reasons;
  logic [N-1:0] rate_set;
  logic [N-1:0][RATE_BITS-1:0] rate;
  logic [N-1:0][ACC_BITS-1:0] accumulator;
  logic [N-1:0][3:0] due;
  logic [N-1:0][READ_INDEX_BITS-1:0] read_index;
  logic [N-1:0][MU_BITS-1:0] mu;
  logic [N-1:0] pending_valid;
  logic [N-1:0][READ_INDEX_BITS-1:0] pending_index;
  logic [N-1:0][MU_BITS-1:0] pending_mu;

  logic [N-1:0] is_idle;
  logic [N-1:0] is_scrub;
  logic [N-1:0] is_wait;
  logic [N-1:0] is_run;
  logic [N-1:0] is_stopped;

  // The enable and alive synchronizers read 0 for two cycles after a core
  // reset, whatever their inputs. We ignore them until they have filled, so
  // that a stream stays stopped when its enable is still set.
  logic [1:0] settle;
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  for (genvar s = 0; s < N; s++) begin : g_decode
    assign is_idle[s] = state[s] == STATE_IDLE;
    assign is_scrub[s] = state[s] == STATE_SCRUB;
    assign is_wait[s] = state[s] == STATE_WAIT;
    assign is_run[s] = state[s] == STATE_RUN;
    assign is_stopped[s] = state[s] == STATE_STOPPED;
  end

  // messages
  logic [1:0] message_kind;
  logic [STREAM_BITS-1:0] message_stream;
  logic [MESSAGE_DATA_BITS-1:0] message_payload;
  logic [STOP_REASONS-1:0] message_reason;

  assign message_kind = message_data[MESSAGE_BITS-1 -: 2];
  assign message_stream = message_data[MESSAGE_DATA_BITS +: STREAM_BITS];
  assign message_payload = message_data[MESSAGE_DATA_BITS-1:0];

  always_comb begin
    message_reason = '0;
    for (int b = 0; b < STOP_REASONS; b++) begin
      if (message_payload[3:0] == 4'(b)) begin
        message_reason[b] = 1'b1;
      end
    end
  end

  // tick visit
  // Stream 0 is visited on the edge after the tick, and the visit then moves
  // one stream an edge.
  logic [N-1:0] visit_next;
  logic [N-1:0] visit;
  logic [ACC_BITS-1:0] visit_accumulator;
  logic [RATE_BITS-1:0] visit_rate;
  logic [31:0] visit_start_seconds;
  logic [23:0] visit_start_ticks;
  logic start_equal;
  logic start_passed;
  logic [SUM_BITS-1:0] visit_sum;
  logic [4:1] multiple_reached;
  logic [2:0] due_increment;

  assign visit = tick ? N'(1) : visit_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_next <= '0;
    end else begin
      visit_next <= visit << 1;
    end
  end

  always_comb begin
    visit_accumulator = '0;
    visit_rate = '0;
    visit_start_seconds = '0;
    visit_start_ticks = '0;
    for (int s = 0; s < N; s++) begin
      if (visit[s]) begin
        visit_accumulator = visit_accumulator | accumulator[s];
        visit_rate = visit_rate | rate[s];
        visit_start_seconds = visit_start_seconds | start_seconds[s];
        visit_start_ticks = visit_start_ticks | start_ticks[s];
      end
    end
  end

  // start compare
  assign start_equal = time_valid && now_seconds == visit_start_seconds && now_ticks == visit_start_ticks;
  assign start_passed = time_valid && {now_seconds, now_ticks} > {visit_start_seconds, visit_start_ticks};

  // accumulate
  // Each threshold is tested on acc + R - kM as a three-input sum, so that the
  // four compares run beside the adder instead of after it.
  assign visit_sum = SUM_BITS'(visit_accumulator) + visit_rate;

  for (genvar k = 1; k <= 4; k++) begin : g_threshold
    logic [SUM_BITS:0] difference;

    assign difference = (SUM_BITS+1)'(visit_accumulator) + (SUM_BITS+1)'(visit_rate) - (SUM_BITS+1)'(MULTIPLE[k]);
    assign multiple_reached[k] = !difference[SUM_BITS];
  end

  assign due_increment = 3'(multiple_reached[1]) + 3'(multiple_reached[2]) + 3'(multiple_reached[3]) + 3'(multiple_reached[4]);

  // The remainder is written one edge after the visit. Nothing reads that
  // stream's accumulator before its next visit a tick later.
  logic [N-1:0] remainder_write;
  logic [SUM_BITS-1:0] remainder_sum;
  logic [4:1] remainder_multiple;
  logic [SUM_BITS-1:0] remainder_subtrahend;
  logic [ACC_BITS-1:0] remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_write <= '0;
      remainder_sum <= '0;
      remainder_multiple <= '0;
    end else begin
      remainder_write <= visit & is_run;
      remainder_sum <= visit_sum;
      remainder_multiple <= multiple_reached;
    end
  end

  always_comb begin
    remainder_subtrahend = '0;
    for (int k = 1; k <= 4; k++) begin
      if (remainder_multiple[k]) begin
        remainder_subtrahend = MULTIPLE[k];
      end
    end
  end

  assign remainder = ACC_BITS'(remainder_sum - remainder_subtrahend);

  // issue
  logic [N-1:0] candidate;
  logic [N-1:0] after_last;
  logic [N-1:0] candidate_after_last;
  logic [N-1:0] grant;
  logic issue;
  logic [STREAM_BITS-1:0] grant_stream;
  logic [ADDR_BITS-1:0] grant_address;
  logic [MU_BITS-1:0] grant_mu;
  logic [N-1:0] mu_switch;
  logic [N-1:0][MU_BITS-1:0] release_mu_of;

  for (genvar s = 0; s < N; s++) begin : g_candidate
    logic [READ_INDEX_BITS-1:0] pending_distance;

    assign candidate[s] = is_run[s] && due[s] != '0
                          && !(release_valid && release_stream == STREAM_BITS'(s));

    // pending mu takes effect at the release that reaches its index
    assign pending_distance = read_index[s] - pending_index[s];
    assign mu_switch[s] = pending_valid[s] && !pending_distance[READ_INDEX_BITS-1];
    assign release_mu_of[s] = mu_switch[s] ? pending_mu[s] : mu[s];
  end

  // streams numbered above the last one issued
  assign after_last = ~((N'(2) << release_stream) - N'(1));
  assign candidate_after_last = candidate & after_last;

  always_comb begin
    grant = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (candidate[s]) begin
        grant = '0;
        grant[s] = 1'b1;
      end
    end
    for (int s = N - 1; s >= 0; s--) begin
      if (candidate_after_last[s]) begin
        grant = '0;
        grant[s] = 1'b1;
      end
    end
  end

  assign issue = |candidate;

  always_comb begin
    grant_stream = '0;
    grant_address = '0;
    grant_mu = '0;
    for (int s = 0; s < N; s++) begin
      if (grant[s]) begin
        grant_stream = grant_stream | STREAM_BITS'(s);
        grant_address = grant_address | read_index[s][ADDR_BITS-1:0];
        grant_mu = grant_mu | release_mu_of[s];
      end
    end
  end

  // release register, edge R
  // release_stream keeps the last stream issued for the round robin.
  logic [MU_BITS-1:0] release_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_stream <= STREAM_BITS'(N - 1);
      release_address <= '0;
      release_mu <= '0;
    end else begin
      release_valid <= issue;
      if (issue) begin
        release_stream <= grant_stream;
        release_address <= grant_address;
        release_mu <= grant_mu;
      end
    end
  end

  // read pipeline, R+1 to R+3
  logic [3:1] stage_valid;
  logic [STREAM_BITS-1:0] stage_stream [1:3];
  logic [MU_BITS-1:0] stage_mu [1:3];
  logic [31:0] returned_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int k = 1; k <= 3; k++) begin
        stage_stream[k] <= '0;
        stage_mu[k] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[2:1], release_valid};
      stage_stream[1] <= release_stream;
      stage_mu[1] <= release_mu;
      for (int k = 2; k <= 3; k++) begin
        stage_stream[k] <= stage_stream[k-1];
        stage_mu[k] <= stage_mu[k-1];
      end
    end
  end

  // Every buffer that did not read drives zeros.
  always_comb begin
    returned_data = '0;
    for (int s = 0; s < N; s++) begin
      returned_data = returned_data | read_data[s];
    end
  end

  // return register, R+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_stream <= '0;
      return_mu <= '0;
      return_data <= '0;
    end else begin
      return_valid <= stage_valid[3];
      return_stream <= stage_stream[3];
      return_mu <= stage_mu[3];
      return_data <= returned_data;
    end
  end

  // stream states
  logic pkt_lost;
  logic ref_lost;

  assign pkt_lost = settled && !pkt_alive;
  assign ref_lost = settled && !ref_alive;

  for (genvar s = 0; s < N; s++) begin : g_stream
    logic message_hit;
    logic enable_seen;
    logic disable_seen;
    logic scrub_done;
    logic start_now;
    logic [4:0] due_sum;
    logic [STOP_REASONS-1:0] reset_reasons;
    logic [STOP_REASONS-1:0] stop_events;
    logic [READ_INDEX_BITS-1:0] read_index_next;

    assign message_hit = message_valid && message_stream == STREAM_BITS'(s);
    assign enable_seen = settled && stream_enabled[s] && is_idle[s];
    assign disable_seen = settled && !stream_enabled[s];

    // The buffer raises scrub_busy on the edge after scrub_start.
    assign scrub_done = is_scrub[s] && !scrub_start[s] && !scrub_busy[s];

    assign start_now = visit[s] && is_wait[s] && start_equal && rate_set[s];

    assign due_sum = 5'(due[s]) + 5'(visit[s] && is_run[s] ? due_increment : 3'd0) - 5'(grant[s]);

    assign reset_reasons[STOP_CORE_RESET] = 1'b0;
    assign reset_reasons[STOP_PKT_RESET] = pkt_lost;
    assign reset_reasons[STOP_REF_RESET] = ref_lost;
    assign reset_reasons[STOP_REASONS-1:STOP_REF_RESET+1] = '0;

    always_comb begin
      stop_events = reset_reasons;
      if (message_hit && message_kind == MESSAGE_STOP) begin
        stop_events = stop_events | message_reason;
      end
      if (message_hit && message_kind == MESSAGE_MU && is_run[s] && pending_valid[s]) begin
        stop_events[STOP_JUMP_OVERRUN] = 1'b1;
      end
      if (time_step && is_run[s]) begin
        stop_events[STOP_TIME_STEP] = 1'b1;
      end
      if (visit[s] && is_wait[s] && start_passed) begin
        stop_events[STOP_LATE_START] = 1'b1;
      end
      if (visit[s] && is_wait[s] && start_equal && !rate_set[s]) begin
        stop_events[STOP_NO_RATE] = 1'b1;
      end
      if (visit[s] && is_run[s] && due_sum[4]) begin
        stop_events[STOP_DUE_OVERRUN] = 1'b1;
      end
    end

    // state and stop reasons
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s] <= STATE_STOPPED;
        stop_reasons[s] <= STOP_REASONS'(1) << STOP_CORE_RESET;
        scrub_start[s] <= 1'b0;
      end else begin
        scrub_start[s] <= enable_seen;
        if (disable_seen) begin
          state[s] <= STATE_IDLE;
          if (!is_idle[s]) begin
            stop_reasons[s] <= stop_reasons[s] | reset_reasons;
          end
        end else if (enable_seen) begin
          state[s] <= STATE_SCRUB;
          stop_reasons[s] <= '0;
        end else if (is_stopped[s]) begin
          stop_reasons[s] <= stop_reasons[s] | reset_reasons;
        end else if (!is_idle[s] && stop_events != '0) begin
          state[s] <= STATE_STOPPED;
          stop_reasons[s] <= stop_reasons[s] | stop_events;
        end else if (scrub_done) begin
          state[s] <= STATE_WAIT;
        end else if (start_now) begin
          state[s] <= STATE_RUN;
        end
      end
    end

    // rate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rate_set[s] <= 1'b0;
        rate[s] <= '0;
      end else if (enable_seen) begin
        rate_set[s] <= 1'b0;
      end else if (message_hit && message_kind == MESSAGE_RATE
                   && (is_scrub[s] || is_wait[s] || is_run[s])) begin
        rate_set[s] <= 1'b1;
        rate[s] <= message_payload[RATE_BITS-1:0];
      end
    end

    // accumulator and due count
    // A stream starts with accumulator 0, which the scrub left there.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[s] <= '0;
        due[s] <= '0;
      end else if (enable_seen) begin
        accumulator[s] <= '0;
        due[s] <= '0;
      end else begin
        if (remainder_write[s]) begin
          accumulator[s] <= remainder;
        end
        if (is_run[s]) begin
          due[s] <= due_sum[3:0];
        end
      end
    end

    // read index, in binary and Gray
    assign read_index_next = read_index[s] + READ_INDEX_BITS'(1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index[s] <= '0;
        read_index_gray[s] <= '0;
      end else if (enable_seen) begin
        read_index[s] <= '0;
        read_index_gray[s] <= '0;
      end else if (grant[s]) begin
        read_index[s] <= read_index_next;
        read_index_gray[s] <= read_index_next ^ (read_index_next >> 1);
      end
    end

    // mu in effect and the pending mu
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mu[s] <= '0;
        pending_valid[s] <= 1'b0;
        pending_index[s] <= '0;
        pending_mu[s] <= '0;
      end else if (enable_seen) begin
        mu[s] <= '0;
        pending_valid[s] <= 1'b0;
      end else if (message_hit && message_kind == MESSAGE_MU && (is_scrub[s] || is_wait[s])) begin
        mu[s] <= message_payload[MU_BITS-1:0];
      end else if (message_hit && message_kind == MESSAGE_MU && is_run[s] && !pending_valid[s]) begin
        pending_valid[s] <= 1'b1;
        pending_index[s] <= message_payload[MU_BITS +: READ_INDEX_BITS];
        pending_mu[s] <= message_payload[MU_BITS-1:0];
      end else if (grant[s] && mu_switch[s]) begin
        mu[s] <= pending_mu[s];
        pending_valid[s] <= 1'b0;
      end
    end

    // ready and history clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        core_ready[s] <= 1'b0;
      end else begin
        core_ready[s] <= is_wait[s] || is_run[s];
      end
    end

    assign history_clear[s] = is_scrub[s];
  end

  // snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_state <= '0;
      snapshot_rate_set <= '0;
      snapshot_stop_reasons <= '0;
    end else if (snapshot_load) begin
      snapshot_state <= state;
      snapshot_rate_set <= rate_set;
      snapshot_stop_reasons <= stop_reasons;
    end
  end

endmodule
