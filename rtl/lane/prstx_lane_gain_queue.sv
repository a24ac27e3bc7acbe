module prstx_lane_gain_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        run,
  input  logic [15:0] cfg_gain,
  output logic [15:0] gain,
  output logic        load
);

  // clk_core cycles from the first cycle of run at the port register to the cycle in which the gain hold
  // loads, 8 edges before the run's first sample reaches the gain trim and at least 17 after the last sample
  // of a run that ended as early as the run control allows
  localparam int START_DEPTH = 50;

  // runs start at least 28 cycles apart, so one earlier run at most still waits for its gain
  localparam int QUEUE_DEPTH = 2;

  logic                   run_last;
  logic                   busy;
  logic                   clk_queue;
  logic                   start;
  logic [START_DEPTH-1:0] start_line;
  logic [15:0]            queue [QUEUE_DEPTH];
  logic [1:0]             count;
  logic                   tail;

  assign start = run && !run_last;
  assign load = start_line[START_DEPTH-1];
  assign tail = 1'(load ? count - 2'd1 : count);

  // the queue's registers keep their values on every edge on which run equals run_last and the start line is
  // empty, so their clock stops then, which is all the time that the lane idles; scan_en opens the gate for the
  // shift alone, so that a scan capture follows the enable
  assign busy = reset || (run != run_last) || (start_line != '0);

  prstx_clock_gate u_queue_clockgate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_gated   (clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      run_last <= 1'b0;
      start_line <= '0;
      count <= '0;
    end else begin
      run_last <= run;
      start_line <= {start_line[START_DEPTH-2:0], start};
      count <= count + 2'(start) - 2'(load);
    end
  end

  // gains in run order, the oldest at the head
  always_ff @(posedge clk_queue) begin
    if (reset) begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue[index] <= '0;
      end
    end else begin
      if (load) begin
        for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
          queue[index] <= queue[index + 1];
        end
      end
      if (start) begin
        queue[tail] <= cfg_gain;
      end
    end
  end

  assign gain = queue[0];

endmodule
