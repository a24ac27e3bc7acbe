module prstx_lane #(
  parameter int HB1_TAPS = 31
) (
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        run,
  input  logic [15:0] cfg_gain,
  input  logic        upd_strobe,
  input  logic [31:0] upd_fcw,
  input  logic [31:0] upd_phase,
  input  logic [23:0] upd_delay,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        clk_core,
  input  logic        sync_in,
  input  logic        rst_n,
  output logic [31:0] out_data,
  output logic        out_valid
);

  logic        clk_core_free;
  logic        clk_core_gated;
  logic        clk_div2_gated;
  logic        clk_div4_gated;
  logic [1:0]  div_count;
  logic        gate_open;

  logic        reset;
  logic        sync_pulse;
  logic        run_q;
  logic [15:0] cfg_gain_q;
  logic        upd_strobe_q;
  logic [31:0] upd_fcw_q;
  logic [31:0] upd_phase_q;
  logic [23:0] upd_delay_q;
  logic [23:0] delay;
  logic [15:0] phase;
  logic [15:0] run_gain;
  logic        run_gain_load;

  logic [31:0] in_data_q;
  logic        in_valid_q;
  logic [31:0] farrow_data;
  logic        farrow_valid;
  logic [31:0] hb1_even;
  logic [31:0] hb1_odd;
  logic        hb1_valid;
  logic [31:0] handoff1_data;
  logic        handoff1_valid;
  logic [31:0] hb2_even;
  logic [31:0] hb2_odd;
  logic        hb2_valid;
  logic [31:0] handoff2_data;
  logic        handoff2_valid;
  logic signed [20:0] cordic_x;
  logic signed [20:0] cordic_y;
  logic        cordic_valid;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // reset and sync port registers have no reset of their own: they are stages of the
  // equal-depth reset and sync distribution, and the reset sequence sends its sync through them
  always_ff @(posedge clk_core_free) begin
    reset <= !rst_n;
    sync_pulse <= sync_in;
  end

  // port registers
  always_ff @(posedge clk_core_free) begin
    if (reset) begin
      run_q <= 1'b0;
      cfg_gain_q <= '0;
      upd_strobe_q <= 1'b0;
      upd_fcw_q <= '0;
      upd_phase_q <= '0;
      upd_delay_q <= '0;
    end
    else begin
      run_q <= run;
      cfg_gain_q <= cfg_gain;
      upd_strobe_q <= upd_strobe;
      upd_fcw_q <= upd_fcw;
      upd_phase_q <= upd_phase;
      upd_delay_q <= upd_delay;
    end
  end

  // delay register, loads with the nco registers
  always_ff @(posedge clk_core_free) begin
    if (reset) begin
      delay <= '0;
    end
    else if (upd_strobe_q) begin
      delay <= upd_delay_q;
    end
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
    .gates_open     ()
  );

  prstx_lane_control u_control (
    .clk       (clk_core_free),
    .reset     (reset),
    .run       (run_q),
    .gate_open (gate_open)
  );

  prstx_lane_nco u_nco (
    .clk       (clk_core_free),
    .reset     (reset),
    .restart   (sync_pulse),
    .load      (upd_strobe_q),
    .fcw_in    (upd_fcw_q),
    .offset_in (upd_phase_q),
    .phase     (phase)
  );

  // input register
  always_ff @(posedge clk_div4_gated) begin
    if (reset) begin
      in_data_q <= '0;
      in_valid_q <= 1'b0;
    end
    else begin
      in_data_q <= in_valid ? in_data : '0;
      in_valid_q <= in_valid;
    end
  end

  prstx_lane_farrow u_farrow (
    .clk       (clk_div4_gated),
    .reset     (reset),
    .in_data   (in_data_q),
    .in_valid  (in_valid_q),
    .delay     (delay),
    .out_data  (farrow_data),
    .out_valid (farrow_valid)
  );

  prstx_lane_hb1 #(
    .TAPS (HB1_TAPS)
  ) u_hb1 (
    .clk       (clk_div4_gated),
    .reset     (reset),
    .in_data   (farrow_data),
    .in_valid  (farrow_valid),
    .out_even  (hb1_even),
    .out_odd   (hb1_odd),
    .out_valid (hb1_valid)
  );

  prstx_lane_handoff1 u_handoff1 (
    .clk       (clk_div2_gated),
    .reset     (reset),
    .div_count (div_count),
    .in_even   (hb1_even),
    .in_odd    (hb1_odd),
    .in_valid  (hb1_valid),
    .out_data  (handoff1_data),
    .out_valid (handoff1_valid)
  );

  prstx_lane_hb2 u_hb2 (
    .clk       (clk_div2_gated),
    .reset     (reset),
    .in_data   (handoff1_data),
    .in_valid  (handoff1_valid),
    .out_even  (hb2_even),
    .out_odd   (hb2_odd),
    .out_valid (hb2_valid)
  );

  prstx_lane_handoff2 u_handoff2 (
    .clk       (clk_core_gated),
    .reset     (reset),
    .div_count (div_count),
    .in_even   (hb2_even),
    .in_odd    (hb2_odd),
    .in_valid  (hb2_valid),
    .out_data  (handoff2_data),
    .out_valid (handoff2_valid)
  );

  prstx_lane_cordic u_cordic (
    .clk       (clk_core_gated),
    .reset     (reset),
    .in_data   (handoff2_data),
    .in_valid  (handoff2_valid),
    .phase     (phase),
    .out_x     (cordic_x),
    .out_y     (cordic_y),
    .out_valid (cordic_valid)
  );

  // each run's gain waits until the run's first sample reaches the gain trim, so that a run starting during
  // the flush leaves the samples of the run before it at their own gain
  prstx_lane_gain_queue u_gain_queue (
    .clk       (clk_core_free),
    .scan_en   (scan_en),
    .reset     (reset),
    .run       (run_q),
    .cfg_gain  (cfg_gain_q),
    .gain      (run_gain),
    .load      (run_gain_load)
  );

  prstx_lane_gain u_gain (
    .clk       (clk_core_gated),
    .reset     (reset),
    .cfg_gain  (run_gain),
    .load      (run_gain_load),
    .in_x      (cordic_x),
    .in_y      (cordic_y),
    .in_valid  (cordic_valid),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

endmodule
