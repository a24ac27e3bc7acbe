module prstx_top_clocks (
  input  logic       clk_core,        // top pin
  input  logic       pclk,            // top pin
  input  logic       scan_mode,       // static: every gate held open, pclk_muxed takes clk_core
  input  logic       reset,           // clk_core_free, active high: gates open
  input  logic       sync_pulse,      // clk_core_free, one cycle, from the sync control
  input  logic       combiner_open,   // clk_core_free level: combiner branch runs
  input  logic       buffers_open,    // clk_core_free level: carrier buffer branch runs
  input  logic       loop_open,       // clk_core_free level: reference, correlator and estimator branch runs
  output logic       clk_core_free,   // ungated clk_core branch
  output logic       clk_core_comb,   // gated clk_core branch, combiner
  output logic       clk_div4_free,   // ungated clk_div4 branch, run control and port logic
  output logic       clk_div4_buf,    // gated clk_div4 branch, carrier buffers
  output logic       clk_div4_loop,   // gated clk_div4 branch, reference, correlator, estimator
  output logic       pclk_muxed,      // pclk, or clk_core in scan_shift
  output logic [1:0] div_count,       // registered on clk_core_free, 0 in the cycle after a clk_div4 rise
  output logic [2:0] gates_open       // clk_core_free, {loop, buffers, combiner} while running
);

  // the sync reaches sync_pulse four clk_core edges after sync_in is captured, exactly
  // as in each lane, and 4 mod 4 is 0
  localparam logic [1:0] SYNC_PRESET = 2'd0;

  logic [1:0] target;
  logic [1:0] target_next;
  logic [1:0] count_next;
  logic       advance;
  logic       jump;
  logic       div4_next;
  logic [2:0] open;
  logic [2:0] open_next;
  logic       div4_free_enable;
  logic       div4_buf_enable;
  logic       div4_loop_enable;

  // phase target and divider count
  assign target_next = sync_pulse ? SYNC_PRESET : target + 2'd1;
  assign jump = reset && sync_pulse;
  assign advance = (div_count + 2'd1) == target_next;
  assign count_next = jump ? SYNC_PRESET : advance ? div_count + 2'd1 : div_count;

  // target and count take their reset state from the sync that the reset sequence
  // applies, so the divider keeps running while reset is held; the top has no clk_div2
  // branch but keeps the lanes' two-bit count, so that all five dividers match
  always_ff @(posedge clk_core_free) begin
    target <= target_next;
    div_count <= count_next;
  end

  // enables for the edge after next, one cycle ahead of the gates; a re-phase never
  // holds the count at 3, so a count of 3 always steps to 0 on the next edge
  assign div4_next = count_next == 2'd3;
  assign open_next = reset ? 3'b111 : div4_next ? {loop_open, buffers_open, combiner_open} : open;

  always_ff @(posedge clk_core_free) begin
    open <= open_next;
    div4_free_enable <= div4_next;
    div4_buf_enable <= div4_next && open_next[1];
    div4_loop_enable <= div4_next && open_next[2];
    gates_open <= open;
  end

  // root gates, all fed from the pin, so no branch lags another by a register; the free
  // branch gate is always enabled and must be kept, so that every root has the same cell
  prstx_clock_gate u_gate_free (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .clk_gated   (clk_core_free)
  );

  prstx_clock_gate u_gate_comb (
    .clk         (clk_core),
    .enable      (open[0]),
    .test_enable (scan_mode),
    .clk_gated   (clk_core_comb)
  );

  prstx_clock_gate u_gate_div4_free (
    .clk         (clk_core),
    .enable      (div4_free_enable),
    .test_enable (scan_mode),
    .clk_gated   (clk_div4_free)
  );

  prstx_clock_gate u_gate_buf (
    .clk         (clk_core),
    .enable      (div4_buf_enable),
    .test_enable (scan_mode),
    .clk_gated   (clk_div4_buf)
  );

  prstx_clock_gate u_gate_loop (
    .clk         (clk_core),
    .enable      (div4_loop_enable),
    .test_enable (scan_mode),
    .clk_gated   (clk_div4_loop)
  );

  // pclk branch, replaced by clk_core for scan shift
  prstx_clock_mux u_mux_pclk (
    .clk_func    (pclk),
    .clk_test    (clk_core),
    .test_select (scan_mode),
    .clk_out     (pclk_muxed)
  );

endmodule
