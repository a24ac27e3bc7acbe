module prstx_lane_cordic (
  input  logic               clk,
  input  logic               reset,
  input  logic        [31:0] in_data,
  input  logic               in_valid,
  input  logic        [15:0] phase,
  output logic signed [20:0] out_x,
  output logic signed [20:0] out_y,
  output logic               out_valid
);

  localparam int ITERATIONS = 15;
  localparam int GUARD = 3;
  localparam int WIDTH = 21;
  localparam int ANGLE_WIDTH = 18;

  // atan(2^-i) in units of 2^-18 turns
  localparam logic signed [ANGLE_WIDTH-1:0] ATAN [ITERATIONS] = '{
    18'sd32768, 18'sd19344, 18'sd10221, 18'sd5188, 18'sd2604,
    18'sd1303, 18'sd652, 18'sd326, 18'sd163, 18'sd81,
    18'sd41, 18'sd20, 18'sd10, 18'sd5, 18'sd3
  };

  logic signed [16:0] in_i;
  logic signed [16:0] in_q;
  logic signed [16:0] mapped_x;
  logic signed [16:0] mapped_y;
  logic signed [WIDTH-1:0] x [ITERATIONS+1];
  logic signed [WIDTH-1:0] y [ITERATIONS+1];
  logic signed [ANGLE_WIDTH-1:0] z [ITERATIONS];
  logic valid [ITERATIONS+1];

  assign in_i = {in_data[15], in_data[15:0]};
  assign in_q = {in_data[31], in_data[31:16]};

  // quadrant map
  always_comb begin
    case (phase[15:14])
      2'd0: begin
        mapped_x = in_i;
        mapped_y = in_q;
      end
      2'd1: begin
        mapped_x = -in_q;
        mapped_y = in_i;
      end
      2'd2: begin
        mapped_x = -in_i;
        mapped_y = -in_q;
      end
      default: begin
        mapped_x = in_q;
        mapped_y = -in_i;
      end
    endcase
  end

  // quadrant stage, then rotation stages, where the sign of the residual angle picks the direction
  always_ff @(posedge clk) begin
    if (reset) begin
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
      valid[0] <= 1'b0;
      for (int i = 0; i < ITERATIONS; i++) begin
        x[i+1] <= '0;
        y[i+1] <= '0;
        valid[i+1] <= 1'b0;
      end
      for (int i = 0; i < ITERATIONS - 1; i++) begin
        z[i+1] <= '0;
      end
    end
    else begin
      x[0] <= WIDTH'(mapped_x) <<< GUARD;
      y[0] <= WIDTH'(mapped_y) <<< GUARD;
      z[0] <= {2'b00, phase[13:0], 2'b00};
      valid[0] <= in_valid;
      for (int i = 0; i < ITERATIONS; i++) begin
        x[i+1] <= z[i][ANGLE_WIDTH-1] ? x[i] + (y[i] >>> i) : x[i] - (y[i] >>> i);
        y[i+1] <= z[i][ANGLE_WIDTH-1] ? y[i] - (x[i] >>> i) : y[i] + (x[i] >>> i);
        valid[i+1] <= valid[i];
      end
      for (int i = 0; i < ITERATIONS - 1; i++) begin
        z[i+1] <= z[i][ANGLE_WIDTH-1] ? z[i] + ATAN[i] : z[i] - ATAN[i];
      end
    end
  end

  assign out_x = x[ITERATIONS];
  assign out_y = y[ITERATIONS];
  assign out_valid = valid[ITERATIONS];

endmodule
