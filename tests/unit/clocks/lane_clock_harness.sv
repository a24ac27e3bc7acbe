module lane_clock_harness (
  input  logic       clk_core,
  input  logic       scan_mode,
  input  logic       rst_n,
  input  logic       sync_in,
  input  logic       gate_open,
  output logic       reset,
  output logic       sync_pulse,
  output logic       clk_core_free,
  output logic       clk_core_gated,
  output logic       clk_div2_gated,
  output logic       clk_div4_gated,
  output logic [1:0] div_count,
  output logic       gates_open
);

  // the lane's rst_n and sync_in port registers, as the lane has them
  always_ff @(posedge clk_core_free) begin
    reset <= !rst_n;
    sync_pulse <= sync_in;
  end

  prstx_lane_clocks u_clocks (
    .clk_core       (clk_core),
    .scan_mode      (scan_mode),
    .reset          (reset),
    .sync_pulse     (sync_pulse),
    .gate_open      (gate_open),
    .clk_core_free  (clk_core_free),
    .clk_core_gated (clk_core_gated),
    .clk_div2_gated (clk_div2_gated),
    .clk_div4_gated (clk_div4_gated),
    .div_count      (div_count),
    .gates_open     (gates_open)
  );

endmodule
