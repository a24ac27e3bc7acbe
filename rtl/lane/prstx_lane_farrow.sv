module prstx_lane_farrow (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic [23:0] delay,
  output logic [31:0] out_data,
  output logic        out_valid
);

  localparam int HISTORY = 11;
  localparam int MU6_SCALE = 21845;

  // sample history and delay register
  // delay arrives from the ungated clk_core branch over a timed path. Its five lsbs are below the resolution of mu
  // and are not stored.
  logic [31:0] history [HISTORY];
  logic [18:0] delay_q;
  logic        valid_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
      delay_q <= '0;
      valid_1 <= 1'b0;
    end else begin
      history[0] <= in_valid ? in_data : '0;
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= history[i-1];
      end
      delay_q <= delay[23:5];
      valid_1 <= in_valid;
    end
  end

  // tap select and mu
  logic [3:0]  delay_integer;
  logic [15:0] mu_1;
  logic [30:0] mu6_product;
  logic [16:0] mu6_1;
  logic [31:0] tap [4];

  assign delay_integer = {1'b0, delay_q[18:16]};
  assign mu_1 = delay_q[15:0];
  assign mu6_product = mu_1 * 15'(MU6_SCALE) + 31'(1 << 13);
  assign mu6_1 = mu6_product[30:14];

  for (genvar j = 0; j < 4; j++) begin : gen_tap
    assign tap[j] = history[delay_integer + 4'(j)];
  end

  logic [15:0] mu_2;
  logic [15:0] mu_3;
  logic [16:0] mu6_2;
  logic [16:0] mu6_3;
  logic [16:0] mu6_4;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;

  always_ff @(posedge clk) begin
    if (reset) begin
      mu_2 <= '0;
      mu_3 <= '0;
      mu6_2 <= '0;
      mu6_3 <= '0;
      mu6_4 <= '0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mu_2 <= mu_1;
      mu_3 <= mu_2;
      mu6_2 <= mu6_1;
      mu6_3 <= mu6_2;
      mu6_4 <= mu6_3;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      out_valid <= valid_4;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_channel

    // lagrange sums, scaled by six
    logic signed [19:0] s0;
    logic signed [19:0] s1;
    logic signed [19:0] s2;
    logic signed [19:0] s3;
    logic signed [19:0] w1;
    logic signed [19:0] w2;
    logic signed [19:0] w3;

    assign s0 = 20'($signed(tap[0][16*c +: 16]));
    assign s1 = 20'($signed(tap[1][16*c +: 16]));
    assign s2 = 20'($signed(tap[2][16*c +: 16]));
    assign s3 = 20'($signed(tap[3][16*c +: 16]));
    assign w1 = 6 * s2 - 2 * s0 - 3 * s1 - s3;
    assign w2 = 3 * s0 - 6 * s1 + 3 * s2;
    assign w3 = s3 - s0 + 3 * s1 - 3 * s2;

    logic signed [19:0] w1_2;
    logic signed [19:0] w2_2;
    logic signed [18:0] w3_2;
    logic signed [15:0] s1_2;

    always_ff @(posedge clk) begin
      if (reset) begin
        w1_2 <= '0;
        w2_2 <= '0;
        w3_2 <= '0;
        s1_2 <= '0;
      end else begin
        w1_2 <= w1;
        w2_2 <= w2;
        w3_2 <= w3[18:0];
        s1_2 <= s1[15:0];
      end
    end

    // horner, innermost step
    logic signed [35:0] product_3;
    logic signed [19:0] a2;

    assign product_3 = $signed({1'b0, mu_2}) * w3_2 + 36'sd32768;
    assign a2 = w2_2 + 20'(product_3 >>> 16);

    logic signed [19:0] a2_3;
    logic signed [19:0] w1_3;
    logic signed [15:0] s1_3;

    always_ff @(posedge clk) begin
      if (reset) begin
        a2_3 <= '0;
        w1_3 <= '0;
        s1_3 <= '0;
      end else begin
        a2_3 <= a2;
        w1_3 <= w1_2;
        s1_3 <= s1_2;
      end
    end

    // horner, middle step
    logic signed [36:0] product_4;
    logic signed [19:0] a1;

    assign product_4 = $signed({1'b0, mu_3}) * a2_3 + 37'sd32768;
    assign a1 = w1_3 + 20'(product_4 >>> 16);

    logic signed [19:0] a1_4;
    logic signed [15:0] s1_4;

    always_ff @(posedge clk) begin
      if (reset) begin
        a1_4 <= '0;
        s1_4 <= '0;
      end else begin
        a1_4 <= a1;
        s1_4 <= s1_3;
      end
    end

    // last step with mu / 6, then saturate
    logic signed [37:0] product_5;
    logic signed [19:0] y;
    logic signed [15:0] y_saturated;

    assign product_5 = $signed({1'b0, mu6_4}) * a1_4 + 38'sd262144;
    assign y = 20'(s1_4) + 20'(product_5 >>> 19);
    assign y_saturated = (y > 20'sd32767) ? 16'sh7fff : (y < -20'sd32768) ? 16'sh8000 : y[15:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        out_data[16*c +: 16] <= '0;
      end else begin
        out_data[16*c +: 16] <= y_saturated;
      end
    end

  end

endmodule
