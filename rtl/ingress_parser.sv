// Ingress parser for VITA 49.2 signal data and context packets.
// It takes one word a cycle, checks the header while words 0 to 6 pass and
// looks the stream identifier up among the enabled streams. A good signal data
// packet gets a header_valid after word 6 and its samples follow through a
// 16-cycle delay line, so the mapper decides before the first sample leaves.
// A context packet's rate field is captured at the word that its CIF0 names.
module ingress_parser
  import ingoda_tae_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [31:0]                  s_axis_tdata,
  input  logic                         s_axis_tvalid,
  input  logic                         s_axis_tlast,
  output logic                         s_axis_tready,

  input  logic [NUM_STREAMS-1:0][31:0] stream_id,
  input  logic [NUM_STREAMS-1:0]       stream_enabled,
  input  logic                         position_out_of_range,

  output logic                         header_valid,
  output logic [STREAM_BITS-1:0]       header_stream,
  output logic [3:0]                   header_count,
  output logic [31:0]                  header_seconds,
  output logic [39:0]                  header_picoseconds,
  output logic [15:0]                  header_length,

  output logic                         context_valid,
  output logic [STREAM_BITS-1:0]       context_stream,
  output logic                         context_has_rate,
  output logic [63:0]                  context_rate,

  output logic                         payload_valid,
  output logic                         payload_first,
  output logic                         payload_last,
  output logic [31:0]                  payload_data,

  input  logic                         snapshot_load,
  output logic [15:0]                  snapshot_malformed,
  output logic [15:0]                  snapshot_unknown,
  output logic [15:0]                  snapshot_context
);

  localparam int DELAY = 16;

  logic        word_taken;
  logic [15:0] word_index;
  logic        first_word;
  logic        end_of_packet;

  logic        is_signal;
  logic        is_context;
  logic [15:0] last_index;
  logic        size_passed;
  logic        packet_bad;
  logic        word_bad;
  logic        bad_so_far;
  logic        size_mismatch;
  logic        packet_malformed;
  logic        packet_unknown;
  logic        packet_context;

  logic [3:0]  header_type;
  logic        type_signal;
  logic        type_context;
  logic        header_good;

  logic [31:0]                  stream_word;
  logic [NUM_STREAMS-1:0]       stream_match;
  logic [STREAM_BITS-1:0]       match_number;
  logic                         stream_known;

  logic        rate_present;
  logic [4:0]  rate_high_word;
  logic [4:0]  rate_low_word;
  logic        rate_complete;
  logic [3:0]  fields_ahead;

  logic        payload_active;
  logic        payload_end;

  logic [DELAY:0]       line_valid;
  logic [DELAY:0]       line_first;
  logic [DELAY:0]       line_last;
  logic [DELAY:0][31:0] line_data;

  logic [15:0] malformed_count;
  logic [15:0] unknown_count;
  logic [15:0] context_count;
  logic [1:0]  malformed_step;
  logic [16:0] malformed_sum;

  // ready after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
    end
  end

  assign word_taken = s_axis_tvalid && s_axis_tready;
  assign first_word = word_index == 16'd0;
  assign end_of_packet = word_taken && s_axis_tlast;

  // header word checks
  assign header_type = s_axis_tdata[31:28];
  assign type_signal = header_type == 4'd1;
  assign type_context = header_type == 4'd4;

  always_comb begin
    header_good = type_signal || type_context;
    if (!s_axis_tdata[27]) begin
      header_good = 1'b0;
    end
    if (type_signal && s_axis_tdata[26]) begin
      header_good = 1'b0;
    end
    if (s_axis_tdata[23:22] != 2'b01 || s_axis_tdata[21:20] != 2'b10) begin
      header_good = 1'b0;
    end
    if (type_signal && s_axis_tdata[15:0] < 16'd23) begin
      header_good = 1'b0;
    end
    if (type_context && s_axis_tdata[15:0] < 16'd8) begin
      header_good = 1'b0;
    end
  end

  // errors found on this word
  always_comb begin
    word_bad = 1'b0;
    if (first_word) begin
      word_bad = !header_good;
    end
    if (word_index == 16'd5 && s_axis_tdata[31:8] != 24'd0) begin
      word_bad = 1'b1;
    end
    if (word_index == 16'd6 && {header_picoseconds[39:32], s_axis_tdata} >= PICOSECONDS_PER_SECOND) begin
      word_bad = 1'b1;
    end
  end

  assign bad_so_far = (packet_bad && !first_word) || word_bad;

  // packet end checks
  assign size_mismatch = first_word || size_passed || word_index != last_index;

  always_comb begin
    packet_malformed = 1'b0;
    packet_unknown = 1'b0;
    packet_context = 1'b0;
    if (end_of_packet) begin
      if (bad_so_far || size_mismatch) begin
        packet_malformed = 1'b1;
      end else if (is_context && rate_present && !rate_complete && word_index != {11'd0, rate_low_word}) begin
        packet_malformed = 1'b1;
      end else if (is_context && word_index == 16'd7 && s_axis_tdata[21]) begin
        packet_malformed = 1'b1;
      end else if (!stream_known) begin
        packet_unknown = 1'b1;
      end else if (is_context) begin
        packet_context = 1'b1;
      end
    end
  end

  // word position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 16'd0;
      size_passed <= 1'b0;
      packet_bad <= 1'b0;
      is_signal <= 1'b0;
      is_context <= 1'b0;
      last_index <= 16'd0;
    end else if (word_taken) begin
      if (s_axis_tlast) begin
        word_index <= 16'd0;
      end else begin
        word_index <= word_index + 16'd1;
      end

      packet_bad <= bad_so_far;

      if (first_word) begin
        is_signal <= type_signal;
        is_context <= type_context;
        last_index <= s_axis_tdata[15:0] - 16'd1;
        size_passed <= 1'b0;
      end else if (word_index == last_index && !s_axis_tlast) begin
        size_passed <= 1'b1;
      end
    end
  end

  // stream lookup, gated by the enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_word <= 32'd0;
    end else if (word_taken && word_index == 16'd1) begin
      stream_word <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_match <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        stream_match[s] <= stream_enabled[s] && stream_id[s] == stream_word;
      end
    end
  end

  always_comb begin
    match_number = '0;
    for (int s = NUM_STREAMS - 1; s >= 0; s--) begin
      if (stream_match[s]) begin
        match_number = STREAM_BITS'(s);
      end
    end
  end

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_stream <= '0;
      header_count <= 4'd0;
      header_seconds <= 32'd0;
      header_picoseconds <= 40'd0;
      header_length <= 16'd0;
      stream_known <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      if (word_taken) begin
        case (word_index)
          16'd0: begin
            header_count <= s_axis_tdata[19:16];
            header_length <= s_axis_tdata[15:0] - 16'd7;
          end
          16'd4: begin
            header_seconds <= s_axis_tdata;
          end
          16'd5: begin
            header_picoseconds[39:32] <= s_axis_tdata[7:0];
          end
          16'd6: begin
            header_picoseconds[31:0] <= s_axis_tdata;
            header_stream <= match_number;
            stream_known <= |stream_match;
            header_valid <= is_signal && !bad_so_far && |stream_match && !s_axis_tlast;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign context_stream = header_stream;

  // context rate field
  always_comb begin
    fields_ahead = {3'd0, s_axis_tdata[30]};
    for (int b = 25; b <= 29; b++) begin
      fields_ahead = fields_ahead + {2'd0, s_axis_tdata[b], 1'b0};
    end
    for (int b = 22; b <= 24; b++) begin
      fields_ahead = fields_ahead + {3'd0, s_axis_tdata[b]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_present <= 1'b0;
      rate_high_word <= 5'd0;
      rate_low_word <= 5'd0;
      rate_complete <= 1'b0;
      context_rate <= 64'd0;
    end else if (word_taken) begin
      if (first_word) begin
        rate_present <= 1'b0;
        rate_complete <= 1'b0;
      end else if (is_context && word_index == 16'd7) begin
        rate_present <= s_axis_tdata[21];
        rate_high_word <= 5'd8 + {1'b0, fields_ahead};
        rate_low_word <= 5'd9 + {1'b0, fields_ahead};
      end else if (is_context && rate_present) begin
        if (word_index == {11'd0, rate_high_word}) begin
          context_rate[63:32] <= s_axis_tdata;
        end
        if (word_index == {11'd0, rate_low_word}) begin
          context_rate[31:0] <= s_axis_tdata;
          rate_complete <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
      context_has_rate <= 1'b0;
    end else begin
      context_valid <= packet_context;
      if (packet_context) begin
        context_has_rate <= rate_present;
      end
    end
  end

  // payload tagging
  assign payload_end = s_axis_tlast || word_index == last_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_active <= 1'b0;
    end else if (word_taken) begin
      if (word_index == 16'd6) begin
        payload_active <= is_signal && !bad_so_far && |stream_match && !s_axis_tlast;
      end else if (payload_end) begin
        payload_active <= 1'b0;
      end
    end
  end

  // payload delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_first <= '0;
      line_last <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-1:0], word_taken && payload_active};
      line_first <= {line_first[DELAY-1:0], word_taken && payload_active && word_index == 16'd7};
      line_last <= {line_last[DELAY-1:0], word_taken && payload_active && payload_end};
    end
  end

  always_ff @(posedge clk) begin
    line_data <= {line_data[DELAY-1:0], s_axis_tdata};
  end

  assign payload_valid = line_valid[DELAY];
  assign payload_first = line_first[DELAY];
  assign payload_last = line_last[DELAY];
  assign payload_data = line_data[DELAY];

  // packet counters
  assign malformed_step = {1'b0, packet_malformed} + {1'b0, position_out_of_range};
  assign malformed_sum = {1'b0, malformed_count} + {15'd0, malformed_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= 16'd0;
      unknown_count <= 16'd0;
      context_count <= 16'd0;
    end else begin
      malformed_count <= malformed_sum[16] ? 16'hFFFF : malformed_sum[15:0];
      if (packet_unknown && unknown_count != 16'hFFFF) begin
        unknown_count <= unknown_count + 16'd1;
      end
      if (packet_context && context_count != 16'hFFFF) begin
        context_count <= context_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_malformed <= 16'd0;
      snapshot_unknown <= 16'd0;
      snapshot_context <= 16'd0;
    end else if (snapshot_load) begin
      snapshot_malformed <= malformed_count;
      snapshot_unknown <= unknown_count;
      snapshot_context <= context_count;
    end
  end

endmodule
