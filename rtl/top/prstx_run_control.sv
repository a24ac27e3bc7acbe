module prstx_run_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         prs_occasion,
  input  logic         hold,
  input  logic         config_valid,
  input  logic [3:0]   cfg_lane_enable,
  input  logic [15:0]  cfg_run_lead,
  input  logic [23:0]  cfg_run_length,
  input  logic [63:0]  cfg_gain,
  output logic         occasion,
  output logic [3:0]   lane_run,
  output logic [3:0]   lane_read,
  output logic [63:0]  lane_gain,
  output logic         start_pending,
  output logic         active
);

  localparam logic [15:0] LEAD_MIN = 16'd4;
  localparam logic [1:0]  TAIL_CYCLES = 2'd2;

  logic        occasion_q;
  logic        occasion_held;
  logic        occasion_taken;
  logic        pending;
  logic [15:0] lead_left;
  logic        reading;
  logic [23:0] length_left;
  logic [1:0]  tail_left;
  logic [3:0]  lane_mask;
  logic [3:0]  lane_run_q;
  logic [3:0]  lane_read_q;
  logic [63:0] lane_gain_q;

  logic        idle;
  logic        start;
  logic        stop;
  logic        start_run;
  logic        reading_next;
  logic        tail_next;
  logic [15:0] lead;

  // occasion input register; an occasion taken on an edge that saw the hold is dropped behind the register, to
  // keep the hold off the port's input path
  always_ff @(posedge clk) begin
    if (reset) begin
      occasion_q <= 1'b0;
      occasion_held <= 1'b1;
    end else begin
      occasion_q <= prs_occasion;
      occasion_held <= hold;
    end
  end

  assign occasion_taken = occasion_q && !occasion_held;
  assign occasion = occasion_taken;

  // lead and length counters
  assign idle = !pending && !reading && (tail_left == 2'd0);
  assign lead = (cfg_run_lead < LEAD_MIN) ? LEAD_MIN : cfg_run_lead;
  assign start = pending && (lead_left == 16'd1);
  assign stop = reading && (length_left == 24'd1);

  // hold drops a pending or running run at once
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      lead_left <= '0;
      lane_mask <= '0;
    end else if (hold) begin
      pending <= 1'b0;
    end else if (occasion_taken && idle && config_valid && (cfg_run_length != 24'd0)) begin
      pending <= 1'b1;
      lead_left <= lead - 16'd1;
      lane_mask <= cfg_lane_enable;
    end else if (start) begin
      pending <= 1'b0;
    end else if (pending) begin
      lead_left <= lead_left - 16'd1;
    end
  end

  // a length that became 0 after the occasion was taken drops the run at its start edge, since a count from 0
  // would only stop after it wrapped
  assign start_run = start && (cfg_run_length != 24'd0);
  assign reading_next = !hold && (start_run || (reading && !stop));

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      length_left <= '0;
    end else begin
      reading <= reading_next;
      if (start) begin
        length_left <= cfg_run_length;
      end else if (reading) begin
        length_left <= length_left - 24'd1;
      end
    end
  end

  // run stays up until the last sample has passed the lane pin register
  always_ff @(posedge clk) begin
    if (reset || hold) begin
      tail_left <= '0;
    end else if (stop) begin
      tail_left <= TAIL_CYCLES;
    end else if (tail_left != 2'd0) begin
      tail_left <= tail_left - 2'd1;
    end
  end

  assign tail_next = !hold && (stop || (tail_left > 2'd1));

  // lane outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_run_q <= '0;
      lane_read_q <= '0;
    end else begin
      lane_run_q <= lane_mask & {4{reading_next || tail_next}};
      lane_read_q <= lane_mask & {4{reading_next}};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_gain
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_gain_q[16*lane +: 16] <= '0;
      end else if (!lane_run_q[lane]) begin
        lane_gain_q[16*lane +: 16] <= cfg_gain[16*lane +: 16];
      end
    end
  end

  assign lane_run = lane_run_q;
  assign lane_read = lane_read_q;
  assign lane_gain = lane_gain_q;
  assign start_pending = occasion_taken || pending;
  assign active = !idle || (lane_run_q != 4'd0);

endmodule
