module prstx_sync_control (
  input  logic       clk,             // clk_core_free of the top clock unit
  input  logic       reset,           // reset_top
  input  logic       sync_in,         // pin
  input  logic       reset_sync,      // one cycle, from the reset sequence
  input  logic       running,         // lanes, run control, buffers or loop busy
  input  logic       lanes_busy,      // a lane runs or flushes
  input  logic       sync_error,      // core-side sticky STATUS.sync_error
  output logic       sync_error_set,  // one cycle: set STATUS.sync_error
  output logic       aligned,         // a sync from sync_in has been applied since the reset
  output logic       traffic_hold,    // divided ports take nothing
  output logic       fault_flush,     // lane outputs blanked after a fault until the lanes have flushed
  output logic [3:0] lane_sync,       // one register next to each lane's sync_in pin
  output logic       top_sync         // to the top clock unit's sync_pulse
);

  logic       sync_capture;
  logic       running_q;
  logic       in_phase;
  logic [1:0] divider_phase;
  logic       apply_now;
  logic       apply;
  logic       top_stage;

  // pin register; the edge that captures sync_in high is edge 0, and running_q holds the
  // state of the cycle that ends on it
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_capture <= 1'b0;
      running_q <= 1'b0;
    end else begin
      sync_capture <= sync_in;
      running_q <= running;
    end
  end

  // phase check in the cycle after edge 0, against the phase of the last sync sent rather
  // than the count, because the dividers take a sent sync only up to seven edges later
  assign in_phase = divider_phase == 2'd0;

  // the first sync after a reset is sent even in phase, so the NCOs restart on it
  assign apply_now = reset_sync || (sync_capture && (!in_phase || !aligned));
  assign sync_error_set = sync_capture && !in_phase && running_q && aligned;

  always_ff @(posedge clk) begin
    if (reset)
      apply <= reset_sync;
    else
      apply <= apply_now;
  end

  // edges 0, 4, 8 ... of the last sync sent read 0 in the following cycle
  always_ff @(posedge clk) begin
    if (apply_now)
      divider_phase <= 2'd1;
    else
      divider_phase <= divider_phase + 2'd1;
  end

  // equal-depth distribution; the lane's sync_in port register is the last stage there,
  // and top_stage stands for it here
  always_ff @(posedge clk) begin
    lane_sync <= {4{apply}};
    top_stage <= apply;
    top_sync <= top_stage;
  end

  // set on edge 4, so the first divided edge that may take traffic is edge 8
  always_ff @(posedge clk) begin
    if (reset)
      aligned <= 1'b0;
    else if (top_sync)
      aligned <= 1'b1;
  end

  // the lanes finish the samples that the re-phase cut with duplicated handoffs and a
  // restarted NCO, so those never reach dac_data, and no run restarts before the flush ends
  always_ff @(posedge clk) begin
    if (reset)
      fault_flush <= 1'b0;
    else
      fault_flush <= sync_error_set || (fault_flush && lanes_busy);
  end

  // the old-phase clk_div4 edge between edge 0 and the re-phase must take nothing, or
  // the block and a neighbour restarted on the sync would disagree on a transfer
  assign traffic_hold = !aligned
                     || sync_error
                     || sync_error_set
                     || fault_flush
                     || apply_now
                     || apply
                     || top_stage;

endmodule
