// Timestamp mapper: turns a signal data header into the packet's full sample
// index n. It subtracts the stream's epoch, forms p16 = floor(ds x R / 2^4) +
// floor(dps x K / 2^48) with two 6-bit digit-serial multipliers, and rounds
// against the stream's mu, taking a residue over 1/16 sample as a timing jump.
// A first packet or a jump sets mu only once the sequence checker has accepted
// it. The mapper also keeps the per-stream stop state and sends STOP, RATE and
// MU messages to the core side, in that order.
module timestamp_mapper
  import ingoda_tae_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  header_valid,
  input  logic [STREAM_BITS-1:0]                header_stream,
  input  logic [3:0]                            header_count,
  input  logic [31:0]                           header_seconds,
  input  logic [39:0]                           header_picoseconds,
  input  logic [15:0]                           header_length,

  input  logic [NUM_STREAMS-1:0][31:0]          epoch_seconds,
  input  logic [NUM_STREAMS-1:0][39:0]          epoch_picoseconds,
  input  logic [NUM_STREAMS-1:0][RATE_BITS-1:0] rate,
  input  logic [NUM_STREAMS-1:0][K_BITS-1:0]    rate_k,
  input  logic [NUM_STREAMS-1:0]                rate_valid,
  input  logic [NUM_STREAMS-1:0]                rate_set_event,
  input  logic [NUM_STREAMS-1:0]                rate_change_event,
  input  logic [NUM_STREAMS-1:0]                stream_enabled,
  input  logic [NUM_STREAMS-1:0]                core_ready,
  output logic [NUM_STREAMS-1:0]                stream_armed,

  output logic                                  descriptor_valid,
  output logic                                  descriptor_drop,
  output logic [STREAM_BITS-1:0]                descriptor_stream,
  output logic [3:0]                            descriptor_count,
  output logic [INDEX_BITS-1:0]                 descriptor_index,
  output logic [15:0]                           descriptor_length,
  output logic                                  position_out_of_range,

  input  logic                                  decision_valid,
  input  logic                                  decision_accept,
  input  logic [STREAM_BITS-1:0]                decision_stream,

  output logic                                  message_valid,
  output logic [MESSAGE_BITS-1:0]               message_data,
  input  logic                                  message_ready,

  input  logic                                  snapshot_load,
  output logic [15:0]                           snapshot_no_rate,
  output logic [NUM_STREAMS-1:0][7:0]           snapshot_jumps
);

  // Residue window: with v = p16 - mu + 2^15, e = v mod 2^16 - 2^15, so
  // |e| <= 4096 holds for v mod 2^16 in [28672, 36864].
  localparam logic [15:0] RESIDUE_LOW = 16'd28672;
  localparam logic [15:0] RESIDUE_HIGH = 16'd36864;
  localparam int DIGIT_BITS = 6;
  localparam int DIGITS = 7;
  localparam int OPERAND_BITS = DIGIT_BITS * DIGITS;
  localparam int LAST_PHASE = DIGITS + 2;

  // pipeline phases, one-hot
  logic [LAST_PHASE:0] phase;
  logic       multiply_step;
  logic       last_digit;

  // packet fields
  logic [STREAM_BITS-1:0] packet_stream;
  logic [3:0]             packet_count;
  logic [15:0]            packet_length;
  logic [RATE_BITS-1:0]   packet_rate;
  logic [K_BITS-1:0]      packet_k;
  logic                   packet_armed;

  // fields held for the decision
  logic [STREAM_BITS-1:0] judged_stream;
  logic [3:0]             judged_count;
  logic [15:0]            judged_length;
  logic                   judged_armed;

  // selected configuration
  logic [31:0]          selected_epoch_seconds;
  logic [39:0]          selected_epoch_picoseconds;
  logic [RATE_BITS-1:0] selected_rate;
  logic [K_BITS-1:0]    selected_k;
  logic                 header_armed;
  logic [15:0]          selected_mu;
  logic                 selected_started;
  logic                 selected_armed;

  // epoch differences
  logic [31:0] packet_seconds;
  logic [39:0] packet_picoseconds;
  logic [31:0] packet_epoch_seconds;
  logic [39:0] packet_epoch_picoseconds;
  logic [32:0] seconds_difference;
  logic [32:0] seconds_borrowed;
  logic [32:0] seconds_signed;
  logic [40:0] picoseconds_difference;
  logic [39:0] picoseconds_wrapped;
  logic        borrow;

  // digit-serial products
  logic [OPERAND_BITS-1:0]  multiplier_seconds;
  logic [OPERAND_BITS-1:0]  multiplier_picoseconds;
  logic signed [DIGIT_BITS:0] digit_seconds;
  logic [DIGIT_BITS-1:0]    digit_picoseconds;
  logic signed [53:0]       partial_seconds;
  logic [55:0]              partial_picoseconds;
  logic signed [53:0]       sum_seconds;
  logic [55:0]              sum_picoseconds;
  logic [DIGIT_BITS-1:0]    unused_picosecond_bits;
  logic [47:0]              accumulator_seconds;
  logic [37:0]              low_seconds;
  logic [49:0]              accumulator_picoseconds;

  // position and rounding
  logic [74:0] position;
  logic        position_in_range;
  logic [16:0] round_offset;
  logic [74:0] product_seconds;
  logic [74:0] product_picoseconds;
  logic [63:0] rounded;
  logic        residue_large;

  // per-stream state
  logic [NUM_STREAMS-1:0]        started;
  logic [NUM_STREAMS-1:0][15:0]  mu;
  logic [NUM_STREAMS-1:0]        mu_pending;
  logic [NUM_STREAMS-1:0][11:0]  mu_index;
  logic [NUM_STREAMS-1:0]        rate_pending;
  logic [NUM_STREAMS-1:0]        stopped_rate;
  logic [NUM_STREAMS-1:0]        stopped_jump;
  logic [NUM_STREAMS-1:0]        stop_rate_pending;
  logic [NUM_STREAMS-1:0]        stop_jump_pending;
  logic [NUM_STREAMS-1:0][7:0]   jump_count;
  logic [15:0]                   no_rate_count;

  // decision
  logic                   decide;
  logic                   decide_armed;
  logic                   decide_drop;
  logic                   decide_first;
  logic                   decide_jump;
  logic [INDEX_BITS-1:0]  decide_index;

  // verdict of the sequence checker
  logic                   held_first;
  logic                   held_jump;
  logic                   accepted;
  logic                   accepted_first;
  logic                   accepted_jump;
  logic                   accepted_overrun;
  logic                   verdict_mu_busy;

  // message arbiter
  logic                         message_free;
  logic                         message_found;
  logic [STREAM_BITS-1:0]       message_stream;
  logic [1:0]                   message_kind;
  logic [MESSAGE_DATA_BITS-1:0] message_payload;
  logic [NUM_STREAMS-1:0]       send_stop_rate;
  logic [NUM_STREAMS-1:0]       send_stop_jump;
  logic [NUM_STREAMS-1:0]       send_rate;
  logic [NUM_STREAMS-1:0]       send_mu;

  // phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[LAST_PHASE-1:0], header_valid};
    end
  end

  assign multiply_step = |phase[DIGITS:1];
  assign last_digit = phase[DIGITS];
  assign decide = phase[LAST_PHASE];

  // The epoch of a disabled stream may be written from another clock at any
  // time, so its select is gated by the stream's enable.
  always_comb begin
    selected_epoch_seconds = '0;
    selected_epoch_picoseconds = '0;
    selected_rate = '0;
    selected_k = '0;
    header_armed = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (header_stream == STREAM_BITS'(s) && stream_enabled[s]) begin
        selected_epoch_seconds = selected_epoch_seconds | epoch_seconds[s];
        selected_epoch_picoseconds = selected_epoch_picoseconds | epoch_picoseconds[s];
      end
      if (header_stream == STREAM_BITS'(s)) begin
        selected_rate = selected_rate | rate[s];
        selected_k = selected_k | rate_k[s];
        header_armed = header_armed | stream_armed[s];
      end
    end
  end

  always_comb begin
    selected_mu = '0;
    selected_started = 1'b0;
    selected_armed = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (packet_stream == STREAM_BITS'(s)) begin
        selected_mu = mu[s];
      end
      if (judged_stream == STREAM_BITS'(s)) begin
        selected_started = started[s];
        selected_armed = stream_armed[s];
      end
    end
  end

  always_comb begin
    verdict_mu_busy = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (decision_stream == STREAM_BITS'(s)) begin
        verdict_mu_busy = mu_pending[s] && !send_mu[s];
      end
    end
  end

  // packet capture
  // The armed flag is taken with the rate and K, because K is shifted into
  // place during the division and the flag only rises once K is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_stream <= '0;
      packet_armed <= 1'b0;
    end else if (header_valid) begin
      packet_stream <= header_stream;
      packet_armed <= header_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      packet_count <= header_count;
      packet_length <= header_length;
      packet_rate <= selected_rate;
      packet_k <= selected_k;
      packet_seconds <= header_seconds;
      packet_picoseconds <= header_picoseconds;
      packet_epoch_seconds <= selected_epoch_seconds;
      packet_epoch_picoseconds <= selected_epoch_picoseconds;
    end
  end

  // epoch differences, both borrow cases
  assign picoseconds_difference = {1'b0, packet_picoseconds} - {1'b0, packet_epoch_picoseconds};
  assign picoseconds_wrapped = packet_picoseconds - packet_epoch_picoseconds + PICOSECONDS_PER_SECOND;
  assign borrow = picoseconds_difference[40];
  assign seconds_difference = {1'b0, packet_seconds} - {1'b0, packet_epoch_seconds};
  assign seconds_borrowed = {1'b0, packet_seconds} - {1'b0, packet_epoch_seconds} - 33'd1;
  assign seconds_signed = borrow ? seconds_borrowed : seconds_difference;

  // The top digit of the seconds difference carries its sign.
  assign digit_seconds = $signed({last_digit && multiplier_seconds[DIGIT_BITS-1], multiplier_seconds[DIGIT_BITS-1:0]});
  assign digit_picoseconds = multiplier_picoseconds[DIGIT_BITS-1:0];
  assign partial_seconds = digit_seconds * $signed({1'b0, packet_rate});
  assign partial_picoseconds = digit_picoseconds * packet_k;
  assign sum_seconds = $signed({{DIGIT_BITS{accumulator_seconds[47]}}, accumulator_seconds}) + partial_seconds;
  assign sum_picoseconds = {{DIGIT_BITS{1'b0}}, accumulator_picoseconds} + partial_picoseconds;
  assign unused_picosecond_bits = sum_picoseconds[DIGIT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      multiplier_seconds <= {{(OPERAND_BITS-33){seconds_signed[32]}}, seconds_signed};
      multiplier_picoseconds <= {2'd0, borrow ? picoseconds_wrapped : picoseconds_difference[39:0]};
      accumulator_seconds <= '0;
      low_seconds <= '0;
      accumulator_picoseconds <= '0;
    end else if (multiply_step) begin
      multiplier_seconds <= {{DIGIT_BITS{1'b0}}, multiplier_seconds[OPERAND_BITS-1:DIGIT_BITS]};
      multiplier_picoseconds <= {{DIGIT_BITS{1'b0}}, multiplier_picoseconds[OPERAND_BITS-1:DIGIT_BITS]};
      accumulator_seconds <= sum_seconds[53:DIGIT_BITS];
      low_seconds <= {sum_seconds[DIGIT_BITS-1:0], low_seconds[37:DIGIT_BITS]};
      accumulator_picoseconds <= sum_picoseconds[55:DIGIT_BITS];
    end
  end

  // A packet cut on word 7 or 8 brings the next header one or two cycles
  // before this decision, so the fields it reads are copied while the
  // packet's own are still in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judged_stream <= '0;
      judged_armed <= 1'b0;
    end else if (phase[LAST_PHASE-2]) begin
      judged_stream <= packet_stream;
      judged_armed <= packet_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[LAST_PHASE-2]) begin
      judged_count <= packet_count;
      judged_length <= packet_length;
    end
  end

  // p16 and rounding against mu
  // After the last step the seconds product holds ds x R / 2^4 and the
  // picosecond accumulator dps x K / 2^42. The rounded value is formed
  // beside p16 so that the decision needs no wide adder.
  assign product_seconds = {accumulator_seconds[36:0], low_seconds};
  assign product_picoseconds = {31'd0, accumulator_picoseconds[49:6]};

  always_ff @(posedge clk) begin
    if (phase[LAST_PHASE-2]) begin
      round_offset <= 17'd32768 - {1'b0, selected_mu};
    end
    if (phase[LAST_PHASE-1]) begin
      position <= product_seconds + product_picoseconds;
      rounded <= product_seconds[63:0] + product_picoseconds[63:0] + {{47{round_offset[16]}}, round_offset};
    end
  end

  assign position_in_range = position[74:63] == '0 || position[74:63] == '1;
  assign residue_large = rounded[15:0] < RESIDUE_LOW || rounded[15:0] > RESIDUE_HIGH;

  // decision
  // A stream that stops between header and decision still drops the packet.
  assign decide_armed = judged_armed && selected_armed;
  assign decide_drop = !decide_armed || !position_in_range;
  assign decide_first = decide && !decide_drop && !selected_started;
  assign decide_jump = decide && !decide_drop && selected_started && residue_large;
  assign decide_index = (selected_started && !residue_large) ? rounded[63:16] : position[63:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      descriptor_drop <= 1'b0;
      descriptor_stream <= '0;
      descriptor_count <= 4'd0;
      descriptor_index <= '0;
      descriptor_length <= 16'd0;
      position_out_of_range <= 1'b0;
    end else begin
      descriptor_valid <= decide;
      position_out_of_range <= decide && decide_armed && !position_in_range;
      if (decide) begin
        descriptor_drop <= decide_drop;
        descriptor_stream <= judged_stream;
        descriptor_count <= judged_count;
        descriptor_index <= decide_index;
        descriptor_length <= judged_length;
      end
    end
  end

  // verdict
  // The sequence checker's verdict comes four cycles after the decision.
  // Headers are at least eight cycles apart, so position still holds this
  // packet's p16 then, and the next packet reads mu only after the update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first <= 1'b0;
      held_jump <= 1'b0;
    end else if (decide) begin
      held_first <= decide_first;
      held_jump <= decide_jump;
    end
  end

  assign accepted = decision_valid && decision_accept;
  assign accepted_first = accepted && held_first;
  assign accepted_jump = accepted && held_jump;
  assign accepted_overrun = accepted_jump && verdict_mu_busy;

  // per-stream state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      mu <= '0;
      mu_pending <= '0;
      mu_index <= '0;
      rate_pending <= '0;
      stopped_rate <= '0;
      stopped_jump <= '0;
      stop_rate_pending <= '0;
      stop_jump_pending <= '0;
      jump_count <= '0;
      stream_armed <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!stream_enabled[s]) begin
          started[s] <= 1'b0;
          mu[s] <= 16'd0;
          mu_pending[s] <= 1'b0;
          rate_pending[s] <= 1'b0;
          stopped_rate[s] <= 1'b0;
          stopped_jump[s] <= 1'b0;
          stop_rate_pending[s] <= 1'b0;
          stop_jump_pending[s] <= 1'b0;
          jump_count[s] <= 8'd0;
          stream_armed[s] <= 1'b0;
        end else begin
          stream_armed[s] <= core_ready[s] && rate_valid[s] && !stopped_rate[s] && !stopped_jump[s];

          // messages sent
          if (send_stop_rate[s]) begin
            stop_rate_pending[s] <= 1'b0;
          end
          if (send_stop_jump[s]) begin
            stop_jump_pending[s] <= 1'b0;
          end
          if (send_rate[s]) begin
            rate_pending[s] <= 1'b0;
          end
          if (send_mu[s]) begin
            mu_pending[s] <= 1'b0;
          end

          // rate events
          if (rate_set_event[s]) begin
            rate_pending[s] <= 1'b1;
          end
          if (rate_change_event[s] && !stopped_rate[s]) begin
            stopped_rate[s] <= 1'b1;
            stop_rate_pending[s] <= 1'b1;
          end

          // accepted packet
          if (decision_stream == STREAM_BITS'(s)) begin
            if (accepted_first || (accepted_jump && !accepted_overrun)) begin
              started[s] <= 1'b1;
              mu[s] <= position[15:0];
              mu_index[s] <= position[27:16];
              mu_pending[s] <= 1'b1;
            end
            if (accepted_jump && jump_count[s] != 8'hFF) begin
              jump_count[s] <= jump_count[s] + 8'd1;
            end
            if (accepted_overrun && !stopped_jump[s]) begin
              stopped_jump[s] <= 1'b1;
              stop_jump_pending[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // message arbiter, lowest stream first
  assign message_free = !message_valid || message_ready;

  always_comb begin
    message_found = 1'b0;
    message_stream = '0;
    message_kind = MESSAGE_NOP;
    message_payload = '0;
    send_stop_rate = '0;
    send_stop_jump = '0;
    send_rate = '0;
    send_mu = '0;
    for (int s = NUM_STREAMS - 1; s >= 0; s--) begin
      if (stop_rate_pending[s] || stop_jump_pending[s] || rate_pending[s] || mu_pending[s]) begin
        message_found = 1'b1;
        message_stream = STREAM_BITS'(s);
        send_stop_rate = '0;
        send_stop_jump = '0;
        send_rate = '0;
        send_mu = '0;
        if (stop_rate_pending[s]) begin
          message_kind = MESSAGE_STOP;
          message_payload = MESSAGE_DATA_BITS'(STOP_RATE_CHANGE);
          send_stop_rate[s] = message_free;
        end else if (stop_jump_pending[s]) begin
          message_kind = MESSAGE_STOP;
          message_payload = MESSAGE_DATA_BITS'(STOP_JUMP_OVERRUN);
          send_stop_jump[s] = message_free;
        end else if (rate_pending[s]) begin
          message_kind = MESSAGE_RATE;
          message_payload = rate[s];
          send_rate[s] = message_free;
        end else begin
          message_kind = MESSAGE_MU;
          message_payload = {18'd0, mu_index[s], mu[s]};
          send_mu[s] = message_free;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_data <= '0;
    end else if (message_free) begin
      message_valid <= message_found;
      message_data <= {message_kind, message_stream, message_payload};
    end
  end

  // counters and snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_rate_count <= 16'd0;
      snapshot_no_rate <= 16'd0;
      snapshot_jumps <= '0;
    end else begin
      if (decide && !decide_armed && no_rate_count != 16'hFFFF) begin
        no_rate_count <= no_rate_count + 16'd1;
      end
      if (snapshot_load) begin
        snapshot_no_rate <= no_rate_count;
        snapshot_jumps <= jump_count;
      end
    end
  end

  // The last digit step, the product and the decision's copy read this
  // packet's fields up to phase LAST_PHASE-1, so the next header must not be
  // captured before phase LAST_PHASE-2 ends.
  header_spacing : assert property (@(posedge clk) header_valid |-> phase[LAST_PHASE-3:0] == '0);

endmodule
