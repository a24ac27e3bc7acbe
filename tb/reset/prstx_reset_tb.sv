`timescale 1ns/1ps

module prstx_reset_tb;

  localparam int CORE_CYCLES = 4000;
  localparam int CORE_RESET_CYCLES = 2;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime PCLK_PHASE = 3.217ns;
  localparam int APB_RESET_CYCLES = 2;

  // edges counted from r, the first clk_core edge that takes rst_n high, and from the first pclk edge after presetn rises
  localparam int CORE_RUN_EDGE = 25;
  localparam int APB_RUN_EDGE = 2;
  localparam int SYNC_AFTER_RELEASE = 28;

  // control outputs, in this order
  localparam int OUTPUTS = 15;
  localparam int PCLK_OUTPUTS = 2;
  localparam string NAMES [OUTPUTS] = '{
    "apb_pready", "apb_pslverr", "s0_axis_tready", "s1_axis_tready", "s2_axis_tready", "s3_axis_tready",
    "dac_valid", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "scan_out[6]", "scan_out[7]"
  };

  logic        clk_core;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        sync_in;
  logic        tvalid;
  wire         s0_axis_tready;
  wire         s1_axis_tready;
  wire         s2_axis_tready;
  wire         s3_axis_tready;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [31:0] dac_data;
  wire         dac_valid;
  wire  [7:0]  scan_out;
  wire  [OUTPUTS-1:0] controls;

  int core_edge;
  int apb_edge;
  int core_release_edge;
  int apb_release_edge;
  int first_known [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int checked_samples [OUTPUTS];
  int high_samples [OUTPUTS];
  int data_unknown;
  int data_first_known;

  assign controls = {scan_out, dac_valid, s3_axis_tready, s2_axis_tready, s1_axis_tready, s0_axis_tready,
                     apb_pslverr, apb_pready};

  // with +offer every carrier holds tvalid high, so that tready shows the buffer's state and not only tvalid
  initial begin
    tvalid = $test$plusargs("offer");
  end

  // other inputs idle, functional mode
  prstx u_prstx (
    .s0_axis_tdata  (64'd0),
    .s0_axis_tvalid (tvalid),
    .s0_axis_tready (s0_axis_tready),
    .s1_axis_tdata  (64'd0),
    .s1_axis_tvalid (tvalid),
    .s1_axis_tready (s1_axis_tready),
    .s2_axis_tdata  (64'd0),
    .s2_axis_tvalid (tvalid),
    .s2_axis_tready (s2_axis_tready),
    .s3_axis_tdata  (64'd0),
    .s3_axis_tvalid (tvalid),
    .s3_axis_tready (s3_axis_tready),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (16'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fb_data        (32'd0),
    .fb_valid       (1'b0),
    .prs_occasion   (1'b0),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .clk_core       (clk_core),
    .sync_in        (sync_in),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index] = -1;
      unknown_samples[index] = 0;
      checked_samples[index] = 0;
      high_samples[index] = 0;
    end
    data_unknown = 0;
    data_first_known = -1;
    core_release_edge = -1;
    apb_release_edge = -1;
  end

  // both resets from time zero, then each alone and both again from a known state, all at their minimum length
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    sync_in = 1'b0;
    fork
      release_core(0ns);
      release_apb(0ns);
    join
    #(1000 * 0.941ns - 0.3ns);
    rst_n = 1'b0;
    release_core($realtime);
    #(800 * 0.941ns);
    presetn = 1'b0;
    release_apb($realtime);
    #(800 * 0.941ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      release_core($realtime);
      release_apb($realtime);
    join
  end

  // every core reset is followed by a sync, without which the block takes no beat, so that tready shows the
  // buffer's state; the first sync that counts is sampled on r + 25 or later
  task automatic release_core(realtime start);
    #(start + CORE_RESET_CYCLES * 0.941ns - $realtime);
    rst_n = 1'b1;
    $display("rst_n low from %0.3f to %0.3f ns", start, $realtime);
    repeat (SYNC_AFTER_RELEASE) @(posedge clk_core);
    @(negedge clk_core);
    sync_in = 1'b1;
    @(negedge clk_core);
    sync_in = 1'b0;
  endtask

  task automatic release_apb(realtime start);
    #(start + APB_RESET_CYCLES * PCLK_PERIOD - $realtime);
    presetn = 1'b1;
    $display("presetn low from %0.3f to %0.3f ns", start, $realtime);
  endtask

  // 1.0625 GHz as 470 and 471 ps halves; each edge is sampled just before it rises
  initial begin
    clk_core = 1'b0;
    core_edge = 0;
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      #470ps;
      sample_core();
      #1ps;
      clk_core = 1'b1;
      if (rst_n === 1'b1 && core_release_edge < 0) begin
        core_release_edge = core_edge;
      end
      core_edge++;
      #470ps;
      clk_core = 1'b0;
    end
    report();
    $finish;
  end

  initial begin
    pclk = 1'b0;
    apb_edge = 0;
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2 - 1ps);
      sample_apb();
      #1ps;
      pclk = 1'b1;
      if (presetn === 1'b1 && apb_release_edge < 0) begin
        apb_release_edge = apb_edge;
      end
      apb_edge++;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
    end
  end

  function automatic void note(int index, int sampled_edge, bit after_reset);
    if ($isunknown(controls[index])) begin
      if (after_reset) begin
        unknown_samples[index]++;
      end
    end else if (first_known[index] < 0) begin
      first_known[index] = sampled_edge;
    end
    if (after_reset) begin
      checked_samples[index]++;
      if (controls[index] === 1'b1) begin
        high_samples[index]++;
      end
    end
  endfunction

  function automatic void sample_core();
    bit after_reset;
    after_reset = core_release_edge >= 0 && core_edge >= core_release_edge + CORE_RUN_EDGE;
    for (int index = PCLK_OUTPUTS; index < OUTPUTS; index++) begin
      note(index, core_edge, after_reset);
    end
    if ($isunknown(dac_data)) begin
      if (after_reset) begin
        data_unknown++;
      end
    end else if (data_first_known < 0) begin
      data_first_known = core_edge;
    end
  endfunction

  function automatic void sample_apb();
    bit after_reset;
    after_reset = apb_release_edge >= 0 && apb_edge >= apb_release_edge + APB_RUN_EDGE;
    for (int index = 0; index < PCLK_OUTPUTS; index++) begin
      note(index, apb_edge, after_reset);
    end
  endfunction

  task automatic report();
    int failures;
    string clock_name;
    failures = 0;
    $display("tvalid held at %0b on every carrier", tvalid);
    $display("rst_n low for %0d clk_core periods, released before edge %0d, checked from edge %0d of %0d",
      CORE_RESET_CYCLES, core_release_edge, core_release_edge + CORE_RUN_EDGE, CORE_CYCLES);
    $display("presetn low for %0d pclk periods, released before edge %0d, checked from edge %0d of %0d",
      APB_RESET_CYCLES, apb_release_edge, apb_release_edge + APB_RUN_EDGE, apb_edge);
    $display("          output     clock  first known edge  checked  unknown     high");
    for (int index = 0; index < OUTPUTS; index++) begin
      clock_name = index < PCLK_OUTPUTS ? "pclk" : "clk_core";
      $display("%16s  %8s  %16d %8d %8d %8d", NAMES[index], clock_name, first_known[index], checked_samples[index],
        unknown_samples[index], high_samples[index]);
      if (unknown_samples[index] != 0 || checked_samples[index] == 0) begin
        failures++;
        $error("reset: %s unknown at %0d of %0d sampled edges after reset", NAMES[index],
          unknown_samples[index], checked_samples[index]);
      end
    end
    $display("dac_data (data, not judged) first known at edge %0d, unknown at %0d edges after reset",
      data_first_known, data_unknown);
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
  endtask

endmodule
