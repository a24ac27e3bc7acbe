module prstx_lane_hb1 #(
  parameter int TAPS = 23
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic [31:0] out_even,
  output logic [31:0] out_odd,
  output logic        out_valid
);

  localparam int HALF = (TAPS + 1) / 4;
  localparam int LENGTH = 2 * HALF;

  // fir phase coefficients in units of 2^-17, outermost tap first, one row per legal TAPS from 15 to 31
  localparam int COEFFICIENTS [5][8] = '{
    '{-613, 4335, -17587, 79401, 0, 0, 0, 0},
    '{164, -1341, 5845, -19310, 80178, 0, 0, 0},
    '{-45, 423, -2057, 7044, -20535, 80706, 0, 0},
    '{13, -134, 729, -2720, 8012, -21451, 81087, 0},
    '{-4, 43, -257, 1054, -3321, 8808, -22162, 81375}
  };
  localparam int ROW = (TAPS - 15) / 4;

  // sample history and centre tap phase
  logic [31:0] history [LENGTH];
  logic        history_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < LENGTH; i++) begin
        history[i] <= '0;
      end
      history_valid <= 1'b0;
      out_even <= '0;
      out_valid <= 1'b0;
    end else begin
      history[0] <= in_valid ? in_data : '0;
      for (int i = 1; i < LENGTH; i++) begin
        history[i] <= history[i-1];
      end
      history_valid <= in_valid;
      out_even <= history[HALF];
      out_valid <= history_valid;
    end
  end

  // fir phase, folded
  for (genvar c = 0; c < 2; c++) begin : gen_channel
    logic signed [16:0] folded [HALF];
    logic signed [35:0] total;
    logic signed [18:0] rounded;
    logic signed [15:0] saturated;

    for (genvar l = 0; l < HALF; l++) begin : gen_fold
      assign folded[l] = $signed(history[l][16*c +: 16]) + $signed(history[LENGTH-1-l][16*c +: 16]);
    end

    always_comb begin
      total = 36'sd65536;
      for (int l = 0; l < HALF; l++) begin
        total = total + COEFFICIENTS[ROW][l] * folded[l];
      end
    end

    assign rounded = 19'(total >>> 17);
    assign saturated = (rounded > 19'sd32767) ? 16'sh7fff : (rounded < -19'sd32768) ? 16'sh8000 : rounded[15:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        out_odd[16*c +: 16] <= '0;
      end else begin
        out_odd[16*c +: 16] <= saturated;
      end
    end
  end

endmodule
