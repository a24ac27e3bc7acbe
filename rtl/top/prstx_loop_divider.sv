module prstx_loop_divider (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic signed [15:0] early_real,
  input  logic signed [15:0] early_imag,
  input  logic signed [15:0] late_real,
  input  logic signed [15:0] late_imag,
  output logic [15:0]        quotient
);

  logic [31:0]        early_power;
  logic [31:0]        late_power;
  logic signed [32:0] numerator;
  logic [32:0]        denominator;
  logic [32:0]        magnitude;
  logic [34:0]        remainder;
  logic [32:0]        divisor;
  logic               negative;
  logic               saturated;
  logic [11:0]        digits;
  logic [2:0]         step;
  logic [34:0]        partial [3];
  logic [1:0]         digit [2];
  logic [15:0]        whole;
  logic [14:0]        value;

  assign early_power = 32'(early_real * early_real) + 32'(early_imag * early_imag);
  assign late_power = 32'(late_real * late_real) + 32'(late_imag * late_imag);
  assign numerator = $signed({1'b0, late_power}) - $signed({1'b0, early_power});
  assign denominator = {1'b0, late_power} + {1'b0, early_power};
  assign magnitude = numerator[32] ? 33'(-numerator) : 33'(numerator);

  // two radix-4 digits a cycle, restoring
  always_comb begin
    partial[0] = remainder;
    for (int index = 0; index < 2; index++) begin
      if ({partial[index][32:0], 2'b00} >= 35'(divisor) * 35'd3) begin
        digit[index] = 2'd3;
        partial[index + 1] = {partial[index][32:0], 2'b00} - 35'(divisor) * 35'd3;
      end else if ({partial[index][32:0], 2'b00} >= {1'b0, divisor, 1'b0}) begin
        digit[index] = 2'd2;
        partial[index + 1] = {partial[index][32:0], 2'b00} - {1'b0, divisor, 1'b0};
      end else if ({partial[index][32:0], 2'b00} >= {2'b00, divisor}) begin
        digit[index] = 2'd1;
        partial[index + 1] = {partial[index][32:0], 2'b00} - {2'b00, divisor};
      end else begin
        digit[index] = 2'd0;
        partial[index + 1] = {partial[index][32:0], 2'b00};
      end
    end
    whole = {digits, digit[0], digit[1]};
    value = saturated ? 15'h7fff : whole[15:1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remainder <= '0;
      divisor <= '0;
      negative <= 1'b0;
      saturated <= 1'b0;
      digits <= '0;
      step <= '0;
      quotient <= '0;
    end else if (start) begin
      remainder <= {2'b00, magnitude};
      divisor <= denominator;
      negative <= numerator[32];
      saturated <= magnitude >= denominator;
      digits <= '0;
      step <= 3'd1;
    end else if (step == 3'd4) begin
      step <= 3'd0;
      quotient <= negative ? 16'(-{1'b0, value}) : {1'b0, value};
    end else if (step != 3'd0) begin
      remainder <= partial[2];
      digits <= {digits[7:0], digit[0], digit[1]};
      step <= step + 3'd1;
    end
  end

endmodule
