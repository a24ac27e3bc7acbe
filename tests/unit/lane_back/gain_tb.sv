module gain_tb;

  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic reset;
  logic load;
  logic [15:0] cfg_gain;
  logic signed [20:0] in_x;
  logic signed [20:0] in_y;
  logic in_valid;
  logic unused;
  logic [31:0] out_data;
  logic out_valid;

  logic [61:0] stim [DEPTH];
  logic [32:0] expected [DEPTH];
  logic [31:0] meta [1];
  string directory;
  int errors = 0;

  prstx_lane_gain dut (
    .clk(clk),
    .reset(reset),
    .cfg_gain(cfg_gain),
    .load(load),
    .in_x(in_x),
    .in_y(in_y),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/gain_stim.mem"}, stim);
    $readmemh({directory, "/gain_expect.mem"}, expected);
    $readmemh({directory, "/gain_meta.mem"}, meta);
    if ($isunknown(meta[0]) || meta[0] == 0) begin
      $fatal(1, "gain FAIL: no vectors in %s", directory);
    end
    for (int cycle = 0; cycle < int'(meta[0]); cycle++) begin
      {reset, load, cfg_gain, unused, in_valid, in_y, in_x} = stim[cycle];
      @(posedge clk);
      #1;
      if ({out_valid, out_data} !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("gain mismatch cycle %0d got %h expected %h", cycle, {out_valid, out_data}, expected[cycle]);
        end
      end
    end
    $display("gain cycles %0d mismatches %0d", meta[0], errors);
    if (errors != 0) begin
      $fatal(1, "gain FAIL");
    end
    $display("gain PASS");
    $finish;
  end

endmodule
