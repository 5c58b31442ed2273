// Local time into clk_core. local_time flips tick_toggle on every clk_ref edge
// together with the new time, and we capture the time on the third clk_core
// edge after that, when the synchronized toggle shows the change. The time is
// then held for the rest of the 100 ns tick, so it is stable when captured.
module time_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick_toggle,
  input  logic [31:0] seconds,
  input  logic [23:0] ticks,
  input  logic        time_valid,
  input  logic [1:0]  step_count,
  input  logic        ref_alive,
  output logic        tick,
  output logic [31:0] now_seconds,
  output logic [23:0] now_ticks,
  output logic        now_valid,
  output logic        time_step,
  output logic        ref_alive_sync
);

  logic       toggle_synchronized;
  logic       toggle_previous;
  logic [2:0] settle;
  logic       toggle_changed;
  logic [1:0] step_previous;
  logic       captured_once;

  bit_synchronizer toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tick_toggle),
    .q     (toggle_synchronized)
  );

  bit_synchronizer alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ref_alive),
    .q     (ref_alive_sync)
  );

  // Right after a core reset the toggle synchronizer may show a change that
  // is already old, and the time could be moving under it. We ignore changes
  // until the synchronizer has settled.
  assign toggle_changed = settle[2] & (toggle_synchronized != toggle_previous);

  // tick and qualified time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      toggle_previous <= 1'b0;
      tick <= 1'b0;
      now_seconds <= '0;
      now_ticks <= '0;
      now_valid <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      toggle_previous <= toggle_synchronized;
      tick <= toggle_changed;
      if (toggle_changed) begin
        now_seconds <= seconds;
        now_ticks <= ticks;
        now_valid <= time_valid;
      end
    end
  end

  // Step detection. A capture only counts as the reference for the next one
  // while clk_ref runs: the first capture after either reset, and the one
  // that sees the step count fall to zero in a clk_ref reset, report no step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_previous <= '0;
      captured_once <= 1'b0;
      time_step <= 1'b0;
    end else begin
      time_step <= 1'b0;
      if (toggle_changed) begin
        step_previous <= step_count;
        captured_once <= ref_alive;
        time_step <= captured_once & ref_alive & (step_count != step_previous);
      end else if (!ref_alive_sync) begin
        captured_once <= 1'b0;
      end
    end
  end

endmodule
