module prstx_estimator (
  input  logic               clk,
  input  logic               reset,
  input  logic               load,
  input  logic signed [29:0] early_real,
  input  logic signed [29:0] early_imag,
  input  logic signed [29:0] prompt_real,
  input  logic signed [29:0] prompt_imag,
  input  logic signed [29:0] late_real,
  input  logic signed [29:0] late_imag,
  output logic [15:0]        phase_error,
  output logic [15:0]        delay_error,
  output logic               zero_denominator
);

  function automatic logic [28:0] magnitude(input logic [29:0] value);
    magnitude = value[28:0] ^ {29{value[29]}};
  endfunction

  // left shift that brings the largest value's top bit to bit 28
  function automatic logic [4:0] leading_zeros(input logic [28:0] bits);
    leading_zeros = 5'd29;
    for (int index = 0; index < 29; index++) begin
      if (bits[index]) begin
        leading_zeros = 5'(28 - index);
      end
    end
  endfunction

  function automatic logic [15:0] scale(input logic [29:0] value, input logic [4:0] shift);
    logic [29:0] shifted;
    shifted = value << shift;
    scale = shifted[29:14];
  endfunction

  logic [4:0]         prompt_shift;
  logic [4:0]         discriminator_shift;
  logic signed [15:0] prompt_x;
  logic signed [15:0] prompt_y;
  logic signed [15:0] early_x;
  logic signed [15:0] early_y;
  logic signed [15:0] late_x;
  logic signed [15:0] late_y;
  logic               start;
  logic [15:0]        prompt_angle;

  assign prompt_shift = leading_zeros(magnitude(prompt_real) | magnitude(prompt_imag));
  assign discriminator_shift = leading_zeros(magnitude(early_real) | magnitude(early_imag)
                                             | magnitude(late_real) | magnitude(late_imag));

  // window close, sums held
  always_ff @(posedge clk) begin
    if (reset) begin
      prompt_x <= '0;
      prompt_y <= '0;
      early_x <= '0;
      early_y <= '0;
      late_x <= '0;
      late_y <= '0;
      zero_denominator <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= load;
      if (load) begin
        prompt_x <= scale(prompt_real, prompt_shift);
        prompt_y <= scale(prompt_imag, prompt_shift);
        early_x <= scale(early_real, discriminator_shift);
        early_y <= scale(early_imag, discriminator_shift);
        late_x <= scale(late_real, discriminator_shift);
        late_y <= scale(late_imag, discriminator_shift);
        zero_denominator <= early_real == '0 && early_imag == '0 && late_real == '0 && late_imag == '0;
      end
    end
  end

  prstx_vector_cordic u_cordic (
    .clk   (clk),
    .reset (reset),
    .start (start),
    .x_in  (prompt_x),
    .y_in  (prompt_y),
    .angle (prompt_angle)
  );

  // A zero prompt sum has no angle, and its window moves no phase. The normalized sum is zero exactly when the
  // sum is, since the shift brings a non-zero sum's largest part to the top bits.
  assign phase_error = ((prompt_x == '0) && (prompt_y == '0)) ? 16'd0 : prompt_angle;

  prstx_loop_divider u_divider (
    .clk        (clk),
    .reset      (reset),
    .start      (start),
    .early_real (early_x),
    .early_imag (early_y),
    .late_real  (late_x),
    .late_imag  (late_y),
    .quotient   (delay_error)
  );

endmodule
