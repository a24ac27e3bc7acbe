module tb_farrow;

  logic        clk = 1'b0;
  logic        reset;
  logic [31:0] in_data;
  logic        in_valid;
  logic [23:0] delay;
  logic [31:0] out_data;
  logic        out_valid;

  prstx_lane_farrow dut (
    .clk(clk),
    .reset(reset),
    .in_data(in_data),
    .in_valid(in_valid),
    .delay(delay),
    .out_data(out_data),
    .out_valid(out_valid)
  );

  localparam int MAX_ROWS = 1 << 17;

  logic [59:0] stim [MAX_ROWS];
  logic [35:0] expect_rows [MAX_ROWS];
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
    if (cycle > 1 && {out_valid, out_data} !== expect_rows[cycle-1][32:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch in cycle %0d: expected %0d %08x, got %0d %08x", cycle - 1, expect_rows[cycle-1][32],
                 expect_rows[cycle-1][31:0], out_valid, out_data);
      end
    end
    if (cycle == count) begin
      if (errors != 0) begin
        $fatal(1, "FAIL farrow: %0d mismatches in %0d cycles", errors, count);
      end
      $display("PASS farrow: %0d cycles", count);
      $finish;
    end
    reset <= stim[cycle][57];
    in_valid <= stim[cycle][56];
    delay <= stim[cycle][55:32];
    in_data <= stim[cycle][31:0];
    cycle <= cycle + 1;
  end

endmodule
