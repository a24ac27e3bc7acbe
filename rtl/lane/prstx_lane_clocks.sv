module prstx_lane_clocks (
  input  logic       clk_core,        // lane pin
  input  logic       scan_mode,       // static: every gate held open
  input  logic       reset,           // clk_core_free, active high: gates open
  input  logic       sync_pulse,      // clk_core_free, one cycle, straight from the sync_in port register
  input  logic       gate_open,       // clk_core_free level, taken on a clk_div4 edge
  output logic       clk_core_free,   // ungated clk_core branch
  output logic       clk_core_gated,  // gated clk_core branch (back end)
  output logic       clk_div2_gated,
  output logic       clk_div4_gated,
  output logic [1:0] div_count,       // registered on clk_core_free, 0 in the cycle after a clk_div4 rise
  output logic       gates_open       // clk_core_free, 1 while the gated branches run
);

  // the sync reaches this unit's sync_pulse register four clk_core edges after the top
  // captures sync_in (top capture, apply, per-lane register, lane port register), and
  // 4 mod 4 is 0, so the count restarts at 0
  localparam logic [1:0] SYNC_PRESET = 2'd0;

  logic [1:0] target;
  logic [1:0] target_next;
  logic [1:0] count_next;
  logic       advance;
  logic       jump;
  logic       step_next;
  logic       div2_next;
  logic       div4_next;
  logic       open;
  logic       open_next;
  logic       div2_enable;
  logic       div4_enable;
  logic       sync_hold;
  logic       div2_gate_enable;

  // phase target and divider count
  assign target_next = sync_pulse ? SYNC_PRESET : target + 2'd1;
  assign jump = reset && sync_pulse;
  assign advance = (div_count + 2'd1) == target_next;
  assign count_next = jump ? SYNC_PRESET : advance ? div_count + 2'd1 : div_count;

  // target and count take their reset state from the sync that the reset sequence
  // applies, so the divider keeps running while reset is held
  always_ff @(posedge clk_core_free) begin
    target <= target_next;
    div_count <= count_next;
  end

  // enables for the edge after next, one cycle ahead of the gates
  assign step_next = count_next == target_next;
  assign div4_next = count_next == 2'd3;
  assign div2_next = step_next && count_next[0];
  assign open_next = reset || (div4_next ? gate_open : open);

  always_ff @(posedge clk_core_free) begin
    open <= open_next;
    div2_enable <= div2_next && open_next;
    div4_enable <= div4_next && open_next;
    gates_open <= open;
  end

  // a sync pulse that finds the count at 1 holds it there on the very next edge, later
  // than the registered enable can know, so it withdraws that clk_div2 edge; a count of
  // 3 is never held, so the clk_div4 enable needs no such term
  assign sync_hold = sync_pulse && div_count != 2'd3;
  assign div2_gate_enable = div2_enable && !sync_hold;

  // root gates, all fed from the pin, so no branch lags another by a register; the free
  // branch gate is always enabled and must be kept, so that every root has the same cell
  prstx_clock_gate u_gate_free (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .clk_gated   (clk_core_free)
  );

  prstx_clock_gate u_gate_core (
    .clk         (clk_core),
    .enable      (open),
    .test_enable (scan_mode),
    .clk_gated   (clk_core_gated)
  );

  prstx_clock_gate u_gate_div2 (
    .clk         (clk_core),
    .enable      (div2_gate_enable),
    .test_enable (scan_mode),
    .clk_gated   (clk_div2_gated)
  );

  prstx_clock_gate u_gate_div4 (
    .clk         (clk_core),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .clk_gated   (clk_div4_gated)
  );

endmodule
