module prstx_lane_handoff2 (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  div_count,
  input  logic [31:0] in_even,
  input  logic [31:0] in_odd,
  input  logic        in_valid,
  output logic [31:0] out_data,
  output logic        out_valid
);

  logic [31:0] selected;

  // the pair is launched as div_count turns 0 or 2 and held for two clk_core cycles
  assign selected = div_count[0] ? in_odd : in_even;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end
    else begin
      out_data <= in_valid ? selected : '0;
      out_valid <= in_valid;
    end
  end

endmodule
