// Local time in clk_ref: UTC seconds and 100 ns ticks, one tick a cycle. On
// each synchronized PPS edge we either load an armed time set, align the time
// to the edge, or check it against the expected tick and correct it. Every
// set, alignment and correction counts as a step in step_count.
module local_time
  import ingoda_tae_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  input  logic [31:0] time_set_seconds,
  input  logic        time_arm,
  output logic        time_applied,
  output logic        tick_toggle,
  output logic [31:0] seconds,
  output logic [23:0] ticks,
  output logic        time_valid,
  output logic        time_aligned,
  output logic [1:0]  step_count,
  output logic        ref_alive,
  input  logic        snapshot_load,
  output logic [31:0] snapshot_seconds,
  output logic [23:0] snapshot_ticks,
  output logic        snapshot_valid,
  output logic        snapshot_aligned,
  output logic [5:0]  snapshot_corrections
);

  // tick the PPS edge is expected to give
  localparam logic [23:0] TICK_AT_PPS = 24'd3;
  localparam logic [23:0] TICK_LAST = 24'(TICKS_PER_SECOND - 1);
  localparam logic [23:0] TICK_HALF_SECOND = 24'(TICKS_PER_SECOND / 2);

  logic        pps_synchronized;
  logic        pps_previous;
  logic        pps_edge;
  logic        arm_synchronized;

  logic        tick_wrap;
  logic [23:0] ticks_next;
  logic        in_tolerance;
  logic        apply_set;
  logic        realign;
  logic        seconds_increment;
  logic [31:0] seconds_advanced;
  logic [5:0]  corrections;

  // PPS edge
  // The PPS and the arm are synchronized through the reset, so that both show
  // their inputs from the first edge after it. A synchronizer held in reset
  // would read 0 for two edges and lose a PPS that rises just after release.
  bit_synchronizer_no_reset pps_sync (
    .clk (clk),
    .d   (pps),
    .q   (pps_synchronized)
  );

  // Held high through the reset, so a PPS that is already high when the reset
  // ends is not taken as an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_previous <= 1'b1;
    end else begin
      pps_previous <= pps_synchronized;
    end
  end

  assign pps_edge = pps_synchronized & ~pps_previous;

  // time set arm
  bit_synchronizer_no_reset arm_sync (
    .clk (clk),
    .d   (time_arm),
    .q   (arm_synchronized)
  );

  // next time and PPS rules
  assign tick_wrap = (ticks == TICK_LAST);
  assign ticks_next = tick_wrap ? 24'd0 : ticks + 24'd1;
  assign in_tolerance = (ticks_next >= TICK_AT_PPS - 24'd1) && (ticks_next <= TICK_AT_PPS + 24'd1);

  assign apply_set = pps_edge & arm_synchronized & ~time_applied;
  assign realign = pps_edge & ~apply_set & (~time_aligned | ~in_tolerance);

  // one incrementer serves the tick wrap and the rounding
  assign seconds_increment = realign ? (ticks >= TICK_HALF_SECOND) : tick_wrap;
  assign seconds_advanced = seconds + 32'(seconds_increment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= '0;
      ticks <= '0;
      time_valid <= 1'b0;
      time_aligned <= 1'b0;
      step_count <= '0;
      corrections <= '0;
    end else begin
      if (apply_set) begin
        seconds <= time_set_seconds;
        ticks <= TICK_AT_PPS;
        time_valid <= 1'b1;
        time_aligned <= 1'b1;
      end else if (realign) begin
        seconds <= seconds_advanced;
        ticks <= TICK_AT_PPS;
        time_aligned <= 1'b1;
      end else begin
        seconds <= seconds_advanced;
        ticks <= ticks_next;
      end

      if (apply_set || realign) begin
        step_count <= step_count + 2'd1;
      end

      if (realign && time_aligned && corrections != '1) begin
        corrections <= corrections + 6'd1;
      end
    end
  end

  // time set handshake and tick toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_applied <= 1'b0;
      tick_toggle <= 1'b0;
      ref_alive <= 1'b0;
    end else begin
      if (!arm_synchronized) begin
        time_applied <= 1'b0;
      end else if (apply_set) begin
        time_applied <= 1'b1;
      end
      tick_toggle <= ~tick_toggle;
      ref_alive <= 1'b1;
    end
  end

  // status snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_seconds <= '0;
      snapshot_ticks <= '0;
      snapshot_valid <= 1'b0;
      snapshot_aligned <= 1'b0;
      snapshot_corrections <= '0;
    end else if (snapshot_load) begin
      snapshot_seconds <= seconds;
      snapshot_ticks <= ticks;
      snapshot_valid <= time_valid;
      snapshot_aligned <= time_aligned;
      snapshot_corrections <= corrections;
    end
  end

endmodule
