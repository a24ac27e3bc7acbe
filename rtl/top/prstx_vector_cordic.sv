module prstx_vector_cordic (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic [15:0]        angle
);

  // atan(2^-i) in 2^-20 turn
  function automatic logic [19:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 20'd131072;
      4'd1:    arctangent = 20'd77376;
      4'd2:    arctangent = 20'd40884;
      4'd3:    arctangent = 20'd20753;
      4'd4:    arctangent = 20'd10417;
      4'd5:    arctangent = 20'd5213;
      4'd6:    arctangent = 20'd2607;
      4'd7:    arctangent = 20'd1304;
      4'd8:    arctangent = 20'd652;
      4'd9:    arctangent = 20'd326;
      4'd10:   arctangent = 20'd163;
      4'd11:   arctangent = 20'd81;
      4'd12:   arctangent = 20'd41;
      4'd13:   arctangent = 20'd20;
      4'd14:   arctangent = 20'd10;
      default: arctangent = 20'd5;
    endcase
  endfunction

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [19:0]        z;
  logic [2:0]         step;
  logic [1:0]         group;
  logic signed [19:0] stage_x [5];
  logic signed [19:0] stage_y [5];
  logic [19:0]        stage_z [5];
  logic [3:0]         shift;
  logic [20:0]        rounded;

  assign group = start ? 2'd0 : step[1:0];

  // quadrant map on start, then four iterations a cycle
  always_comb begin
    if (start) begin
      if (x_in[15]) begin
        stage_x[0] = -{{2{x_in[15]}}, x_in, 2'b00};
        stage_y[0] = -{{2{y_in[15]}}, y_in, 2'b00};
        stage_z[0] = 20'h80000;
      end else begin
        stage_x[0] = {{2{x_in[15]}}, x_in, 2'b00};
        stage_y[0] = {{2{y_in[15]}}, y_in, 2'b00};
        stage_z[0] = '0;
      end
    end else begin
      stage_x[0] = x;
      stage_y[0] = y;
      stage_z[0] = z;
    end
    for (int index = 0; index < 4; index++) begin
      shift = {group, 2'(index)};
      if (!stage_y[index][19]) begin
        stage_x[index + 1] = stage_x[index] + (stage_y[index] >>> shift);
        stage_y[index + 1] = stage_y[index] - (stage_x[index] >>> shift);
        stage_z[index + 1] = stage_z[index] + arctangent(shift);
      end else begin
        stage_x[index + 1] = stage_x[index] - (stage_y[index] >>> shift);
        stage_y[index + 1] = stage_y[index] + (stage_x[index] >>> shift);
        stage_z[index + 1] = stage_z[index] - arctangent(shift);
      end
    end
  end

  assign rounded = {z[19], z} + 21'd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      x <= '0;
      y <= '0;
      z <= '0;
      step <= '0;
      angle <= '0;
    end else begin
      if (start || (step != 3'd0 && step != 3'd4)) begin
        x <= stage_x[4];
        y <= stage_y[4];
        z <= stage_z[4];
      end
      if (start) begin
        step <= 3'd1;
      end else if (step == 3'd4) begin
        step <= 3'd0;
        angle <= rounded[19:4];
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end
    end
  end

endmodule
