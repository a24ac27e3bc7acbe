module prstx_lane_handoff1 (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  div_count,
  input  logic [31:0] in_even,
  input  logic [31:0] in_odd,
  input  logic        in_valid,
  output logic [31:0] out_data,
  output logic        out_valid
);

  // div_count holds 1 at the clk_div2 edge in mid clk_div4 cycle (even sample) and 3 at the edge that ends it (odd
  // sample). The values that follow those edges, 2 and 0, decode alike, so a zero-delay simulation whose divided
  // clocks rise after the clk_core registers have updated takes the same sample.
  logic take_even;

  assign take_even = div_count[1] ^ div_count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      if (!in_valid) begin
        out_data <= '0;
      end else if (take_even) begin
        out_data <= in_even;
      end else begin
        out_data <= in_odd;
      end
      out_valid <= in_valid;
    end
  end

endmodule
