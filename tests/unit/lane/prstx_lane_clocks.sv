module prstx_lane_clocks (
  input  logic       clk_core,
  input  logic       scan_mode,
  input  logic       reset,
  input  logic       sync_pulse,
  input  logic       gate_open,
  output logic       clk_core_free,
  output logic       clk_core_gated,
  output logic       clk_div2_gated,
  output logic       clk_div4_gated,
  output logic [1:0] div_count,
  output logic       gates_open
);

  // behavioural stand-in for the lane clock unit: the same divider, sync and gate rules, with every
  // branch made by gating clk_core, so that all branches rise in the same simulation step
  localparam logic [1:0] SYNC_PRESET = 2'd0;

  logic [1:0] target;
  logic [1:0] target_next;
  logic [1:0] count_next;
  logic       advance;
  logic       jump;
  logic       gate_enable;
  logic       core_enable;
  logic       div2_enable;
  logic       div4_enable;

  assign target_next = sync_pulse ? SYNC_PRESET : target + 2'd1;
  assign jump = reset && sync_pulse;
  assign advance = (div_count + 2'd1) == target_next;
  assign count_next = jump ? SYNC_PRESET : advance ? div_count + 2'd1 : div_count;

  always_ff @(posedge clk_core) begin
    target <= target_next;
    div_count <= count_next;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      gate_enable <= 1'b1;
    end
    else if (advance && div_count == 2'd2) begin
      gate_enable <= gate_open;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      gates_open <= 1'b1;
    end
    else if (advance && div_count == 2'd3) begin
      gates_open <= gate_enable;
    end
  end

  // a divided branch rises where its level, the inverted count bit, would rise
  always_latch begin
    if (!clk_core) begin
      core_enable = gate_enable || scan_mode;
      div2_enable = scan_mode || (gate_enable && div_count[0] && !count_next[0]);
      div4_enable = scan_mode || (gate_enable && div_count[1] && !count_next[1]);
    end
  end

  assign clk_core_free = clk_core;
  assign clk_core_gated = clk_core && core_enable;
  assign clk_div2_gated = clk_core && div2_enable;
  assign clk_div4_gated = clk_core && div4_enable;

endmodule
