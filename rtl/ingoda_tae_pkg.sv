package ingoda_tae_pkg;

  // stream count, 6 to 10
  localparam int NUM_STREAMS = 6;
  localparam int STREAM_BITS = 4;

  // index and fixed-point widths
  localparam int INDEX_BITS = 48;
  localparam int MU_BITS = 16;
  localparam int RATE_BITS = 46;
  localparam int K_BITS = 50;
  localparam int READ_INDEX_BITS = 12;
  localparam int ADDR_BITS = 9;
  localparam int GUARD = 8;
  localparam int WINDOW = 512 - 2 * GUARD;

  // rate limits and the release modulus, in 2^-20 Hz
  localparam logic [RATE_BITS-1:0] RATE_MAX = 46'd41943040000000;
  localparam logic [43:0] ACC_MODULUS = 44'd10485760000000;
  localparam int TICKS_PER_SECOND = 10_000_000;
  localparam logic [39:0] PICOSECONDS_PER_SECOND = 40'd1000000000000;

  // empty marker and its substitute
  localparam logic [31:0] MARKER = 32'h8000_8000;
  localparam logic [31:0] MARKER_SUBSTITUTE = 32'h8001_8001;

  // packet-to-core messages: {kind, stream, data}
  localparam int MESSAGE_DATA_BITS = 46;
  localparam int MESSAGE_BITS = 2 + STREAM_BITS + MESSAGE_DATA_BITS;
  localparam logic [1:0] MESSAGE_NOP = 2'd0;
  localparam logic [1:0] MESSAGE_RATE = 2'd1;
  localparam logic [1:0] MESSAGE_MU = 2'd2;
  localparam logic [1:0] MESSAGE_STOP = 2'd3;

  // core-side stream states
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_SCRUB = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_RUN = 3'd3;
  localparam logic [2:0] STATE_STOPPED = 3'd4;

  // stop reasons, bit positions in the 9-bit reason vector
  localparam int STOP_CORE_RESET = 0;
  localparam int STOP_PKT_RESET = 1;
  localparam int STOP_REF_RESET = 2;
  localparam int STOP_RATE_CHANGE = 3;
  localparam int STOP_TIME_STEP = 4;
  localparam int STOP_LATE_START = 5;
  localparam int STOP_NO_RATE = 6;
  localparam int STOP_JUMP_OVERRUN = 7;
  localparam int STOP_DUE_OVERRUN = 8;
  localparam int STOP_REASONS = 9;

endpackage
