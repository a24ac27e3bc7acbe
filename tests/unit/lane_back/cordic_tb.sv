module cordic_tb;

  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic reset;
  logic [31:0] in_data;
  logic in_valid;
  logic [15:0] phase;
  logic signed [20:0] out_x;
  logic signed [20:0] out_y;
  logic out_valid;

  logic [49:0] stim [DEPTH];
  logic [42:0] expected [DEPTH];
  logic [31:0] meta [1];
  string directory;
  int errors = 0;

  prstx_lane_cordic dut (
    .clk(clk),
    .reset(reset),
    .in_data(in_data),
    .in_valid(in_valid),
    .phase(phase),
    .out_x(out_x),
    .out_y(out_y),
    .out_valid(out_valid)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/cordic_stim.mem"}, stim);
    $readmemh({directory, "/cordic_expect.mem"}, expected);
    $readmemh({directory, "/cordic_meta.mem"}, meta);
    if ($isunknown(meta[0]) || meta[0] == 0) begin
      $fatal(1, "cordic FAIL: no vectors in %s", directory);
    end
    for (int cycle = 0; cycle < int'(meta[0]); cycle++) begin
      {reset, in_valid, phase, in_data} = stim[cycle];
      @(posedge clk);
      #1;
      if ({out_valid, out_y, out_x} !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("cordic mismatch cycle %0d got %h expected %h", cycle, {out_valid, out_y, out_x}, expected[cycle]);
        end
      end
    end
    $display("cordic cycles %0d mismatches %0d", meta[0], errors);
    if (errors != 0) begin
      $fatal(1, "cordic FAIL");
    end
    $display("cordic PASS");
    $finish;
  end

endmodule
