module prstx_lane_nco (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic        load,
  input  logic [31:0] fcw_in,
  input  logic [31:0] offset_in,
  output logic [15:0] phase
);

  logic [31:0] fcw;
  logic [31:0] offset;
  logic [31:0] acc;
  logic [31:0] acc_next;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] phase_next;

  // three-input add as carry-save then one carry-propagate adder
  assign acc_next = acc + fcw;
  assign partial_sum = acc ^ fcw ^ offset;
  assign partial_carry = {(acc[30:0] & fcw[30:0]) | (acc[30:0] & offset[30:0]) | (fcw[30:0] & offset[30:0]), 1'b0};
  assign phase_next = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc <= '0;
      phase <= '0;
    end
    else if (restart) begin
      acc <= '0;
      phase <= offset[31:16];
    end
    else begin
      acc <= acc_next;
      phase <= phase_next[31:16];
    end
  end

  // update landing
  always_ff @(posedge clk) begin
    if (reset) begin
      fcw <= '0;
      offset <= '0;
    end
    else if (load) begin
      fcw <= fcw_in;
      offset <= offset_in;
    end
  end

endmodule
