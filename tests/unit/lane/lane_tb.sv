module lane_tb #(
  parameter int HB1_TAPS = 23
);

  localparam int DEPTH = 1 << 17;

  logic clk_core = 1'b0;
  logic rst_n;
  logic run;
  logic [15:0] cfg_gain;
  logic upd_strobe;
  logic [31:0] upd_fcw;
  logic [31:0] upd_phase;
  logic [23:0] upd_delay;
  logic sync_in;
  logic in_valid;
  logic [31:0] in_data;
  logic [7:0] scan_out;
  logic [31:0] out_data;
  logic out_valid;
  logic [2:0] unused;

  logic [143:0] stim [DEPTH];
  logic [34:0] expected [DEPTH];
  logic [31:0] meta [2];
  string directory;
  int errors = 0;
  int divider_errors = 0;
  int valid_count = 0;

  prstx_lane #(
    .HB1_TAPS (HB1_TAPS)
  ) dut (
    .in_data    (in_data),
    .in_valid   (in_valid),
    .run        (run),
    .cfg_gain   (cfg_gain),
    .upd_strobe (upd_strobe),
    .upd_fcw    (upd_fcw),
    .upd_phase  (upd_phase),
    .upd_delay  (upd_delay),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .clk_core   (clk_core),
    .sync_in    (sync_in),
    .rst_n      (rst_n),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

  always #500 clk_core = ~clk_core;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/lane_stim.mem"}, stim);
    $readmemh({directory, "/lane_expect.mem"}, expected);
    $readmemh({directory, "/lane_meta.mem"}, meta);
    if ($isunknown(meta[0]) || meta[0] == 0) begin
      $fatal(1, "lane FAIL: no vectors in %s", directory);
    end
    for (int cycle = 0; cycle < int'(meta[0]); cycle++) begin
      {unused, rst_n, run, cfg_gain, upd_strobe, upd_fcw, upd_phase, upd_delay, sync_in, in_valid, in_data} = stim[cycle];
      @(posedge clk_core);
      #100;
      if (cycle < int'(meta[1])) begin
        continue;
      end
      if (dut.div_count !== expected[cycle][34:33]) begin
        divider_errors++;
        if (divider_errors <= 5) begin
          $display("lane div_count mismatch cycle %0d got %0d expected %0d", cycle, dut.div_count, expected[cycle][34:33]);
        end
      end
      if ({out_valid, out_data} !== expected[cycle][32:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("lane mismatch cycle %0d got %h expected %h", cycle, {out_valid, out_data}, expected[cycle][32:0]);
        end
      end
      if (out_valid === 1'b1) begin
        valid_count++;
      end
    end
    $display("lane cycles %0d valid outputs %0d mismatches %0d divider mismatches %0d", meta[0], valid_count, errors, divider_errors);
    if (errors != 0 || divider_errors != 0) begin
      $fatal(1, "lane FAIL");
    end
    $display("lane PASS");
    $finish;
  end

endmodule
