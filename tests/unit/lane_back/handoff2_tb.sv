module handoff2_tb;

  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic reset;
  logic [1:0] div_count;
  logic [31:0] in_even;
  logic [31:0] in_odd;
  logic in_valid;
  logic [31:0] out_data;
  logic out_valid;

  logic [67:0] stim [DEPTH];
  logic [32:0] expected [DEPTH];
  logic [31:0] meta [1];
  string directory;
  int errors = 0;

  prstx_lane_handoff2 dut (
    .clk(clk),
    .reset(reset),
    .div_count(div_count),
    .in_even(in_even),
    .in_odd(in_odd),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid)
  );

  always #5 clk = ~clk;

  // stimulus lines carry the bench divider, so pairs change only as div_count turns 0 or 2
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/handoff2_stim.mem"}, stim);
    $readmemh({directory, "/handoff2_expect.mem"}, expected);
    $readmemh({directory, "/handoff2_meta.mem"}, meta);
    if ($isunknown(meta[0]) || meta[0] == 0) begin
      $fatal(1, "handoff2 FAIL: no vectors in %s", directory);
    end
    for (int cycle = 0; cycle < int'(meta[0]); cycle++) begin
      {reset, div_count, in_valid, in_even, in_odd} = stim[cycle];
      @(posedge clk);
      #1;
      if ({out_valid, out_data} !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("handoff2 mismatch cycle %0d got %h expected %h", cycle, {out_valid, out_data}, expected[cycle]);
        end
      end
    end
    $display("handoff2 cycles %0d mismatches %0d", meta[0], errors);
    if (errors != 0) begin
      $fatal(1, "handoff2 FAIL");
    end
    $display("handoff2 PASS");
    $finish;
  end

endmodule
