module prstx_sync_control (
  input  logic       clk,             // clk_core_free of the top clock unit
  input  logic       reset,           // reset_top
  input  logic       sync_in,         // pin
  input  logic       reset_sync,      // one cycle, from the reset sequence
  input  logic       lanes_running,   // any lane running
  input  logic       divided_busy,    // the top's divided logic busy
  output logic       sync_error_set,  // one cycle: set STATUS.sync_error
  output logic [3:0] lane_sync,       // one register next to each lane's sync_in pin
  output logic       top_sync         // to the top clock unit's sync_pulse
);

  logic       sync_capture;
  logic       sync_seen;
  logic       in_phase;
  logic       stopped;
  logic       pending;
  logic [1:0] reference;
  logic [1:0] divider_phase;
  logic       apply_now;
  logic       apply;
  logic       top_stage;

  // pin register; the edge that captures sync_in high is edge 0
  always_ff @(posedge clk) begin
    if (reset)
      sync_capture <= 1'b0;
    else
      sync_capture <= sync_in;
  end

  // phase check in the cycle after edge 0, where an aligned count reads 0; it is made
  // against the phase of the last sync sent, because the dividers have taken a sent sync
  // only up to seven edges later, and a sync that comes meanwhile must see the new phase
  assign sync_seen = sync_capture || reset_sync;
  assign in_phase = divider_phase == 2'd0;
  assign stopped = !lanes_running && !divided_busy;

  // reference counts edges from the last sync, 0 in the cycle after edges 0, 4, 8 ...
  always_ff @(posedge clk) begin
    if (sync_seen)
      reference <= 2'd1;
    else
      reference <= reference + 2'd1;
  end

  // a deferred sync is sent on an edge of the same phase as its own edge 1, so that
  // every unit presets as if it had just arrived
  assign apply_now = reset_sync
                  || (sync_capture && !in_phase && stopped)
                  || (pending && !sync_capture && stopped && reference == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      sync_error_set <= 1'b0;
    end else begin
      sync_error_set <= sync_capture && !in_phase && !stopped;
      if (sync_capture)
        pending <= !in_phase && !stopped;
      else if (apply_now)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      apply <= reset_sync;
    else
      apply <= apply_now;
  end

  // the count that the dividers follow once every sync sent has arrived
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

endmodule
