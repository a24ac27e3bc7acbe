module tb_hb2;

  logic        clk = 1'b0;
  logic        reset;
  logic [31:0] in_data;
  logic        in_valid;
  logic [31:0] out_even;
  logic [31:0] out_odd;
  logic        out_valid;

  prstx_lane_hb2 dut (
    .clk(clk),
    .reset(reset),
    .in_data(in_data),
    .in_valid(in_valid),
    .out_even(out_even),
    .out_odd(out_odd),
    .out_valid(out_valid)
  );

  localparam int MAX_ROWS = 1 << 17;

  logic [35:0] stim [MAX_ROWS];
  logic [67:0] expect_rows [MAX_ROWS];
  logic [31:0] meta [1];
  string       folder;
  int          count;
  int          cycle = 0;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder given");
    end
    $readmemh({folder, "/meta.mem"}, meta);
    count = meta[0];
    $readmemh({folder, "/stim.mem"}, stim);
    $readmemh({folder, "/expect.mem"}, expect_rows);
    forever #1 clk = ~clk;
  end

  // drive row n during cycle n, check the outputs of cycle n - 1
  always @(posedge clk) begin
    if (cycle > 1 && {out_valid, out_odd, out_even} !== expect_rows[cycle-1][64:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch in cycle %0d: expected %0d %08x %08x, got %0d %08x %08x", cycle - 1,
                 expect_rows[cycle-1][64], expect_rows[cycle-1][31:0], expect_rows[cycle-1][63:32], out_valid,
                 out_even, out_odd);
      end
    end
    if (cycle == count) begin
      if (errors != 0) begin
        $fatal(1, "FAIL hb2: %0d mismatches in %0d cycles", errors, count);
      end
      $display("PASS hb2: %0d cycles", count);
      $finish;
    end
    reset <= stim[cycle][33];
    in_valid <= stim[cycle][32];
    in_data <= stim[cycle][31:0];
    cycle <= cycle + 1;
  end

endmodule
