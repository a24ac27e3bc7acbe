module prstx_lane_control (
  input  logic clk,
  input  logic reset,
  input  logic run,
  output logic gate_open
);

  // clk_core cycles after run falls before the gates may close: enough for the lane latency and the
  // filter histories to fill with zeros, so a stopped lane holds a cleared pipeline
  localparam logic [7:0] FLUSH_CYCLES = 8'd255;

  logic [7:0] flush_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_count <= '0;
      gate_open <= 1'b0;
    end
    else begin
      if (run) begin
        flush_count <= FLUSH_CYCLES;
      end
      else if (flush_count != 8'd0) begin
        flush_count <= flush_count - 8'd1;
      end
      gate_open <= run || (flush_count != 8'd0);
    end
  end

endmodule
