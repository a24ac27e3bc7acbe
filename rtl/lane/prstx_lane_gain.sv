module prstx_lane_gain (
  input  logic               clk,
  input  logic               reset,
  input  logic        [15:0] cfg_gain,
  input  logic               load,
  input  logic signed [20:0] in_x,
  input  logic signed [20:0] in_y,
  input  logic               in_valid,
  output logic        [31:0] out_data,
  output logic               out_valid
);

  // round(2^17 / K) for the 15-iteration rotator gain K = 1.6467603
  localparam logic [16:0] KINV = 17'd79594;

  logic [15:0] gain_hold;
  logic [20:0] gain_product_high;
  logic [21:0] gain_product_middle;
  logic [21:0] gain_product_low;
  logic [32:0] gain_sum;
  logic [16:0] gain_effective;
  logic signed [9:0] gain_high;
  logic signed [8:0] gain_low;
  logic signed [30:0] product_x_high;
  logic signed [29:0] product_x_low;
  logic signed [30:0] product_y_high;
  logic signed [29:0] product_y_low;
  logic signed [38:0] sum_x;
  logic signed [38:0] sum_y;
  logic signed [19:0] rounded_x;
  logic signed [19:0] rounded_y;
  logic [15:0] saturated_x;
  logic [15:0] saturated_y;
  logic valid_product;
  logic valid_sum;

  // effective gain cfg_gain * KINV in u1.16, rounded half up, from three partial products
  assign gain_sum = {gain_product_high, 12'b0} + {5'b0, gain_product_middle, 6'b0} + 33'(gain_product_low) + 33'd32768;

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_hold <= '0;
      gain_product_high <= '0;
      gain_product_middle <= '0;
      gain_product_low <= '0;
      gain_effective <= '0;
    end
    else begin
      if (load) begin
        gain_hold <= cfg_gain;
      end
      gain_product_high <= gain_hold * KINV[16:12];
      gain_product_middle <= gain_hold * KINV[11:6];
      gain_product_low <= gain_hold * KINV[5:0];
      gain_effective <= gain_sum[32:16];
    end
  end

  // sample multiply split in two partial products
  assign gain_high = {1'b0, gain_effective[16:8]};
  assign gain_low = {1'b0, gain_effective[7:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      product_x_high <= '0;
      product_x_low <= '0;
      product_y_high <= '0;
      product_y_low <= '0;
      valid_product <= 1'b0;
    end
    else begin
      product_x_high <= in_x * gain_high;
      product_x_low <= in_x * gain_low;
      product_y_high <= in_y * gain_high;
      product_y_low <= in_y * gain_low;
      valid_product <= in_valid;
    end
  end

  // round half up by 19 bits, keep the top bits only
  assign sum_x = (39'(product_x_high) <<< 8) + 39'(product_x_low) + 39'sd262144;
  assign sum_y = (39'(product_y_high) <<< 8) + 39'(product_y_low) + 39'sd262144;

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_x <= '0;
      rounded_y <= '0;
      valid_sum <= 1'b0;
    end
    else begin
      rounded_x <= sum_x[38:19];
      rounded_y <= sum_y[38:19];
      valid_sum <= valid_product;
    end
  end

  // saturate to s0.15
  assign saturated_x = (rounded_x > 20'sd32767) ? 16'h7fff : (rounded_x < -20'sd32768) ? 16'h8000 : rounded_x[15:0];
  assign saturated_y = (rounded_y > 20'sd32767) ? 16'h7fff : (rounded_y < -20'sd32768) ? 16'h8000 : rounded_y[15:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end
    else begin
      out_data <= valid_sum ? {saturated_y, saturated_x} : '0;
      out_valid <= valid_sum;
    end
  end

endmodule
