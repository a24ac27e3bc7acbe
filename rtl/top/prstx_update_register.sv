module prstx_update_register (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic [1:0]   div_count,
  input  logic         occasion,
  input  logic         commit_arm,
  input  logic         disarm,
  input  logic [11:0]  commit_select,
  input  logic [127:0] cfg_fcw,
  input  logic [127:0] cfg_phase,
  input  logic [95:0]  cfg_delay,
  input  logic         update_request,
  input  logic [1:0]   update_carrier,
  input  logic [31:0]  update_phase,
  input  logic [23:0]  update_delay,
  output logic [127:0] fcw,
  output logic [127:0] phase,
  output logic [95:0]  delay,
  output logic         load,
  output logic         armed,
  output logic [11:0]  armed_select,
  output logic [3:0]   preset_phase_select,
  output logic [3:0]   preset_delay_select,
  output logic [127:0] preset_phase,
  output logic [95:0]  preset_delay,
  output logic         preset_strobe
);

  logic         armed_q;
  logic [11:0]  select_q;
  logic [127:0] fcw_q;
  logic [127:0] phase_q;
  logic [95:0]  delay_q;
  logic         load_q;
  logic         preset_strobe_q;
  logic [3:0]   preset_phase_select_q;
  logic [3:0]   preset_delay_select_q;

  logic         first_core_cycle;
  logic         commit_load;
  logic         loop_load;

  // divided-clock requests are taken once, in the first clk_core cycle of their clk_div4 cycle
  assign first_core_cycle = (div_count == 2'd0);
  assign commit_load = occasion && armed_q && first_core_cycle;
  assign loop_load = update_request && first_core_cycle;

  // commit arming
  always_ff @(posedge clk) begin
    if (reset) begin
      armed_q <= 1'b0;
      select_q <= '0;
    end else if (commit_arm) begin
      armed_q <= 1'b1;
      select_q <= commit_select;
    end else if (commit_load || disarm) begin
      armed_q <= 1'b0;
    end
  end

  // the fields' clock passes only the edges on which a commit or a loop update loads them, and every edge of reset
  logic clk_fields;

  prstx_clock_gate u_fields_clockgate (
    .clk         (clk),
    .enable      (commit_load || loop_load || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_fields)
  );

  // field load, commit before loop
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic loop_hit;

    assign loop_hit = loop_load && (update_carrier == lane);

    always_ff @(posedge clk_fields) begin
      if (reset) begin
        fcw_q[32*lane +: 32] <= '0;
      end else if (commit_load && select_q[3*lane]) begin
        fcw_q[32*lane +: 32] <= cfg_fcw[32*lane +: 32];
      end
    end

    always_ff @(posedge clk_fields) begin
      if (reset) begin
        phase_q[32*lane +: 32] <= '0;
      end else if (commit_load && select_q[3*lane+1]) begin
        phase_q[32*lane +: 32] <= cfg_phase[32*lane +: 32];
      end else if (loop_hit) begin
        phase_q[32*lane +: 32] <= update_phase;
      end
    end

    always_ff @(posedge clk_fields) begin
      if (reset) begin
        delay_q[24*lane +: 24] <= '0;
      end else if (commit_load && select_q[3*lane+2]) begin
        delay_q[24*lane +: 24] <= cfg_delay[24*lane +: 24];
      end else if (loop_hit) begin
        delay_q[24*lane +: 24] <= update_delay;
      end
    end

    assign preset_phase[32*lane +: 32] = phase_q[32*lane +: 32];
    assign preset_delay[24*lane +: 24] = delay_q[24*lane +: 24];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_q <= 1'b0;
    end else begin
      load_q <= commit_load || loop_load;
    end
  end

  // loop preset, held for one whole clk_div4 cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      preset_strobe_q <= 1'b0;
      preset_phase_select_q <= '0;
      preset_delay_select_q <= '0;
    end else if (commit_load) begin
      preset_strobe_q <= 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        preset_phase_select_q[lane] <= select_q[3*lane+1];
        preset_delay_select_q[lane] <= select_q[3*lane+2];
      end
    end else if (first_core_cycle) begin
      preset_strobe_q <= 1'b0;
    end
  end

  assign fcw = fcw_q;
  assign phase = phase_q;
  assign delay = delay_q;
  assign load = load_q;
  assign armed = armed_q;
  assign armed_select = select_q;
  assign preset_strobe = preset_strobe_q;
  assign preset_phase_select = preset_phase_select_q;
  assign preset_delay_select = preset_delay_select_q;

endmodule
