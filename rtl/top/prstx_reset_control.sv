module prstx_reset_control (
  input  logic       clk,             // clk_core_free of the top clock unit
  input  logic       rst_n,           // pin, asynchronous
  input  logic       scan_mode,       // static: synchronizer held released
  output logic       reset_top,       // clk_core_free: the top's core registers and its clock unit
  output logic       reset_early,     // clk_core_free: asserted 7 edges ahead of reset_top, released with core_hold
  output logic [3:0] lane_rst_n,      // clk_core_free: one register next to each lane's rst_n pin
  output logic       reset_sync       // clk_core_free, one cycle: the sync that the reset sequence applies
);

  // sequence counts, in clk_core cycles after the synchronizer releases
  localparam logic [4:0] SYNC_AT = 5'd8;
  localparam logic [4:0] SEQUENCE_END = 5'd20;

  logic       core_clear;
  logic       core_released;
  logic [4:0] sequence_count;
  logic       hold_request;
  logic [3:0] early_stage;
  logic       core_hold;
  logic       top_stage;

  // reset synchronizer, asserted at once and released on the second edge
  assign core_clear = !(rst_n || scan_mode);

  prstx_sync2 u_core_sync (
    .clk      (clk),
    .reset    (core_clear),
    .data_in  (1'b1),
    .data_out (core_released)
  );

  // core reset sequence: hold, sync, hold
  always_ff @(posedge clk) begin
    if (!core_released)
      sequence_count <= 5'd0;
    else if (sequence_count != SEQUENCE_END)
      sequence_count <= sequence_count + 5'd1;
  end

  // the sync comes while every register is still in reset, so that the dividers of all
  // five clock units can jump to one phase, and SEQUENCE_END - SYNC_AT is a multiple of
  // 4, so that the registers leave reset on a clk_div4 rise
  assign reset_sync = sequence_count == SYNC_AT;

  assign hold_request = !core_released || sequence_count != SEQUENCE_END;

  // reset_early leads reset_top by 7 edges, so the carrier buffers drop tready on the
  // clk_div4 edge before their first reset edge, even in a clk_div4 period that a
  // re-phase has lengthened by 3 cycles; reset_early and core_hold fall together
  always_ff @(posedge clk) begin
    reset_early <= hold_request;
    early_stage <= {early_stage[2:0], reset_early};
    core_hold <= hold_request && &early_stage;
  end

  // equal-depth distribution; the lane's own port register is the last stage there, and
  // top_stage stands for it here
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{!core_hold}};
    top_stage <= core_hold;
    reset_top <= top_stage;
  end

endmodule
