module prstx_combiner (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] lane_data,
  input  logic [3:0]   lane_valid,
  output logic [31:0]  dac_data,
  output logic         dac_valid,
  output logic         busy
);

  logic [127:0] lane_data_q;
  logic [3:0]   lane_valid_q;
  logic [16:0]  pair_i_q [2];
  logic [16:0]  pair_q_q [2];
  logic         pair_valid_q;
  logic [31:0]  dac_data_q;
  logic         dac_valid_q;

  // lane pin registers, a lane without valid adds zero
  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_data_q[32*lane +: 32] <= '0;
        lane_valid_q[lane] <= 1'b0;
      end else begin
        lane_data_q[32*lane +: 32] <= lane_valid[lane] ? lane_data[32*lane +: 32] : 32'd0;
        lane_valid_q[lane] <= lane_valid[lane];
      end
    end
  end

  // pair sums
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic signed [15:0] first_i;
    logic signed [15:0] first_q;
    logic signed [15:0] second_i;
    logic signed [15:0] second_q;

    assign first_i = lane_data_q[64*pair +: 16];
    assign first_q = lane_data_q[64*pair + 16 +: 16];
    assign second_i = lane_data_q[64*pair + 32 +: 16];
    assign second_q = lane_data_q[64*pair + 48 +: 16];

    always_ff @(posedge clk) begin
      if (reset) begin
        pair_i_q[pair] <= '0;
        pair_q_q[pair] <= '0;
      end else begin
        pair_i_q[pair] <= 17'(first_i) + 17'(second_i);
        pair_q_q[pair] <= 17'(first_q) + 17'(second_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= lane_valid_q != 4'd0;
    end
  end

  // final sum, saturated to s0.15
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [15:0]        sat_i;
  logic [15:0]        sat_q;

  assign sum_i = 18'(signed'(pair_i_q[0])) + 18'(signed'(pair_i_q[1]));
  assign sum_q = 18'(signed'(pair_q_q[0])) + 18'(signed'(pair_q_q[1]));

  always_comb begin
    if (sum_i > 18'sd32767) begin
      sat_i = 16'h7FFF;
    end else if (sum_i < -18'sd32768) begin
      sat_i = 16'h8000;
    end else begin
      sat_i = sum_i[15:0];
    end
    if (sum_q > 18'sd32767) begin
      sat_q = 16'h7FFF;
    end else if (sum_q < -18'sd32768) begin
      sat_q = 16'h8000;
    end else begin
      sat_q = sum_q[15:0];
    end
  end

  // east output register
  always_ff @(posedge clk) begin
    if (reset) begin
      dac_data_q <= '0;
      dac_valid_q <= 1'b0;
    end else begin
      dac_data_q <= pair_valid_q ? {sat_q, sat_i} : 32'd0;
      dac_valid_q <= pair_valid_q;
    end
  end

  assign dac_data = dac_data_q;
  assign dac_valid = dac_valid_q;
  assign busy = (lane_valid != 4'd0) || (lane_valid_q != 4'd0) || pair_valid_q || dac_valid_q;

endmodule
