module nco_tb;

  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic reset;
  logic restart;
  logic load;
  logic [31:0] fcw_in;
  logic [31:0] offset_in;
  logic [15:0] phase;

  logic [67:0] stim [DEPTH];
  logic [15:0] expected [DEPTH];
  logic [31:0] meta [1];
  string directory;
  int errors = 0;

  prstx_lane_nco dut (
    .clk(clk),
    .reset(reset),
    .restart(restart),
    .load(load),
    .fcw_in(fcw_in),
    .offset_in(offset_in),
    .phase(phase)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/nco_stim.mem"}, stim);
    $readmemh({directory, "/nco_expect.mem"}, expected);
    $readmemh({directory, "/nco_meta.mem"}, meta);
    if ($isunknown(meta[0]) || meta[0] == 0) begin
      $fatal(1, "nco FAIL: no vectors in %s", directory);
    end
    for (int cycle = 0; cycle < int'(meta[0]); cycle++) begin
      {reset, restart, load, fcw_in, offset_in} = stim[cycle];
      @(posedge clk);
      #1;
      if (phase !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("nco mismatch cycle %0d phase %h expected %h", cycle, phase, expected[cycle]);
        end
      end
    end
    $display("nco cycles %0d mismatches %0d", meta[0], errors);
    if (errors != 0) begin
      $fatal(1, "nco FAIL");
    end
    $display("nco PASS");
    $finish;
  end

endmodule
