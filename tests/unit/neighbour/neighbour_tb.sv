`timescale 1ns/1ps

// zero-delay only: the sender's clk_div4 is made by gating clk_core (GATED) or by a divider flop, which
// clocks the sender one step after the block's edge unless tready reaches it through a unit delay (DELAYED)
module neighbour_tb #(
  parameter bit GATED = 1'b1,
  parameter bit DELAYED = 1'b0
);

  import neighbour_pattern_pkg::*;

  localparam real PERIOD_NS = 0.941;
  localparam real FIRST_EDGE_NS = 0.5;
  localparam int BEATS = 1536;
  localparam int BURST = 48;
  localparam int PAUSE = 8;
  localparam int RUN_LENGTH = 1024;
  localparam int RUN_LEAD = 16;
  localparam int RUNS = 2 * BEATS / RUN_LENGTH;
  localparam int FIRST_OCCASION = 200;
  localparam int OCCASION_GAP = 300;
  localparam int MAX_EDGES = 40000;
  localparam int REPORT_LIMIT = 12;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_RUN_LEAD = 16'h0008;
  localparam logic [15:0] ADDR_RUN_LENGTH = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam int STATUS_SYNC_ERROR = 4;
  localparam int STATUS_CONFIG_VALID = 9;

  // ports
  logic        clk_core;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        sync_in;
  logic [63:0] s0_tdata;
  logic        s0_tvalid;
  logic        s0_tready;
  logic [3:0]  other_tready;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        prs_occasion;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic [7:0]  scan_out;

  prstx dut (
    .s0_axis_tdata  (s0_tdata),
    .s0_axis_tvalid (s0_tvalid),
    .s0_axis_tready (s0_tready),
    .s1_axis_tdata  ('0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (other_tready[1]),
    .s2_axis_tdata  ('0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tready (other_tready[2]),
    .s3_axis_tdata  ('0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tready (other_tready[3]),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fb_data        ('0),
    .fb_valid       (1'b0),
    .prs_occasion   (prs_occasion),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .clk_core       (clk_core),
    .sync_in        (sync_in),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // neighbour
  logic sync_request;
  logic sender_start;
  logic sender_clk_div4;
  int   handshakes;
  logic sender_done;

  neighbour_sender #(
    .GATED   (GATED),
    .DELAYED (DELAYED),
    .BEATS   (BEATS),
    .BURST   (BURST),
    .PAUSE   (PAUSE)
  ) u_sender (
    .clk_core     (clk_core),
    .sync_request (sync_request),
    .start        (sender_start),
    .clk_div4     (sender_clk_div4),
    .sync_in      (sync_in),
    .tdata        (s0_tdata),
    .tvalid       (s0_tvalid),
    .tready       (s0_tready),
    .handshakes   (handshakes),
    .done         (sender_done)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    #(FIRST_EDGE_NS);
    forever begin
      clk_core = 1'b1;
      #0.471;
      clk_core = 1'b0;
      #0.470;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  int core_edge;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  function automatic int edge_of(input realtime moment);
    return $rtoi((moment - FIRST_EDGE_NS) / PERIOD_NS + 0.5);
  endfunction

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // apb master
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #2.5;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        if (apb_pslverr !== 1'b0) begin
          fail($sformatf("apb access to %04h answered with an error", address));
        end
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("apb access to %04h never completed", address));
        read_data = 'x;
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  // port monitor in the middle of every clk_core cycle; beats are seen at dac_data, where lane 0 alone runs at
  // unity gain, zero frequency and zero delay, so one output in four is the carrier sample itself
  bit monitor_on;
  int stretches;
  int samples [$];
  int sample_edges [$];
  int run_position;
  logic tready_before [MAX_EDGES];
  int stalls;
  int tready_falls;
  int tready_rises;
  logic last_tready;

  always @(negedge clk_core) begin
    if (core_edge < MAX_EDGES) begin
      tready_before[core_edge] = s0_tready;
    end
    if (monitor_on) begin
      if (s0_tready !== last_tready) begin
        if (s0_tready === 1'b1) begin
          tready_rises++;
        end else begin
          tready_falls++;
        end
      end
      last_tready = s0_tready;
      if (u_sender.count == 2'd3) begin
        stalls += s0_tvalid === 1'b1 && s0_tready === 1'b0;
      end

      // the phase that decodes best in each dac_valid stretch
      if (dac_valid === 1'b1) begin
        if (run_position == 0) begin
          stretches++;
        end
        samples.push_back(sample_number(dac_data));
        sample_edges.push_back(core_edge);
        run_position++;
      end else if (dac_valid === 1'b0) begin
        if (run_position > 0) begin
          keep_phase(run_position);
        end
        run_position = 0;
      end else begin
        fail("dac_valid unknown");
      end
    end
  end

  int decoded [$];
  int decoded_edges [$];
  int stretch_starts [$];

  task automatic keep_phase(input int length);
    int first;
    int best;
    int best_hits;
    int hits;
    first = samples.size() - length;
    if (length % 4 != 0) begin
      fail($sformatf("dac_valid stretch of %0d outputs is not a whole number of samples", length));
    end
    best = 0;
    best_hits = -1;
    for (int phase = 0; phase < 4; phase++) begin
      hits = 0;
      for (int k = first + phase; k < samples.size(); k += 4) begin
        hits += samples[k] >= 0;
      end
      if (hits > best_hits) begin
        best = phase;
        best_hits = hits;
      end
    end
    stretch_starts.push_back(decoded.size());
    for (int k = first + best; k < samples.size(); k += 4) begin
      decoded.push_back(samples[k]);
      decoded_edges.push_back(sample_edges[k]);
    end
  endtask

  // lane 0 runs, the others stay disabled; gain, frequency and delay keep their reset values
  task automatic configure();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      tries++;
    end while (status[STATUS_CONFIG_VALID] !== 1'b1 && tries < 100);
    if (status[STATUS_CONFIG_VALID] !== 1'b1) begin
      fail("config_valid never rose");
    end
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_RUN_LEAD, RUN_LEAD);
    apb_write(ADDR_RUN_LENGTH, RUN_LENGTH);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_div4(input int count);
    repeat (count) @(posedge sender_clk_div4);
  endtask

  // occasions leave on the sender's clk_div4, one cycle each
  logic occasion_request;

  always_ff @(posedge sender_clk_div4) begin
    prs_occasion <= occasion_request;
  end

  task automatic occasion();
    occasion_request = 1'b1;
    wait_div4(1);
    @(negedge clk_core);
    occasion_request = 1'b0;
  endtask

  // results
  int seen [2 * BEATS];
  bit missing [2 * BEATS];
  bit in_lane [2 * BEATS];
  int lane_tail;

  // walk the decoded samples in order; the last samples of a run are still in the lane when dac_valid falls,
  // exactly as many as the zero samples that open the run's stretch
  task automatic walk_samples(output int blank_samples, output int order_breaks);
    int expected;
    int first;
    int last;
    int lead;
    int value;
    int printed;
    expected = 0;
    blank_samples = 0;
    order_breaks = 0;
    printed = 0;
    lane_tail = -1;
    for (int run = 0; run < stretch_starts.size(); run++) begin
      first = stretch_starts[run];
      last = run + 1 < stretch_starts.size() ? stretch_starts[run + 1] : decoded.size();
      lead = 0;
      while (first + lead < last && decoded[first + lead] < 0) begin
        lead++;
      end
      if (lane_tail < 0) begin
        lane_tail = lead;
      end else if (lead != lane_tail) begin
        fail($sformatf("stretch %0d opens with %0d zero samples, the first with %0d", run, lead, lane_tail));
      end
      for (int k = first + lead; k < last; k++) begin
        value = decoded[k];
        if (value < 0 || value >= 2 * BEATS) begin
          blank_samples++;
          if (printed < REPORT_LIMIT) begin
            printed++;
            $display("note: no carrier sample at dac_data, clk_core edge %0d, run %0d", decoded_edges[k], run);
          end
          continue;
        end
        seen[value]++;
        if (value != expected) begin
          order_breaks++;
          if (printed < REPORT_LIMIT) begin
            printed++;
            $display("note: sample %0d where %0d was due at dac_data, clk_core edge %0d, run %0d", value, expected,
                     decoded_edges[k], run);
          end
        end
        for (int number = expected; number < value; number++) begin
          missing[number] = 1'b1;
        end
        expected = value + 1;
      end
      for (int number = expected; number < expected + lead && number < 2 * BEATS; number++) begin
        in_lane[number] = 1'b1;
      end
      expected += lead;
    end
    for (int number = expected; number < 2 * BEATS; number++) begin
      missing[number] = 1'b1;
    end
  endtask

  task automatic report_beat(input string what, input int beat);
    int edge_number;
    edge_number = edge_of(u_sender.taken_at[beat]);
    $display("%s beat %0d: the sender counted its handshake on clk_core edge %0d, tready %b before it and %b after",
             what, beat, edge_number, tready_before[edge_number], tready_before[edge_number + 1]);
  endtask

  function automatic string variant_name();
    if (GATED) begin
      return "gated";
    end
    return DELAYED ? "flop_delayed" : "flop";
  endfunction

  task automatic judge();
    int lost_beats;
    int doubled_beats;
    int partial_beats;
    int blank_samples;
    int order_breaks;
    int printed;
    bit beat_missing;
    bit beat_doubled;
    logic [31:0] status;

    foreach (seen[number]) begin
      seen[number] = 0;
      missing[number] = 1'b0;
      in_lane[number] = 1'b0;
    end
    walk_samples(blank_samples, order_breaks);

    // a beat is taken once when each of its samples came out once or was still in the lane
    lost_beats = 0;
    doubled_beats = 0;
    partial_beats = 0;
    printed = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      beat_missing = missing[2 * beat] && missing[2 * beat + 1];
      beat_doubled = 1'b0;
      for (int number = 2 * beat; number < 2 * beat + 2; number++) begin
        beat_doubled |= seen[number] > 1 || seen[number] > 0 && in_lane[number];
      end
      if (beat_missing) begin
        lost_beats++;
        if (printed < REPORT_LIMIT) begin
          printed++;
          report_beat("lost", beat);
        end
      end else if (beat_doubled) begin
        doubled_beats++;
        if (printed < REPORT_LIMIT) begin
          printed++;
          report_beat("doubled", beat);
        end
      end else if (missing[2 * beat] || missing[2 * beat + 1]) begin
        partial_beats++;
      end
    end

    apb_read(ADDR_STATUS, status);

    $display("FIGURE variant %s", variant_name());
    $display("FIGURE sender_handshakes %0d", handshakes);
    $display("FIGURE beats_out %0d", BEATS - lost_beats);
    $display("FIGURE lost_beats %0d", lost_beats);
    $display("FIGURE doubled_beats %0d", doubled_beats);
    $display("FIGURE partial_beats %0d", partial_beats);
    $display("FIGURE blank_samples %0d", blank_samples);
    $display("FIGURE order_breaks %0d", order_breaks);
    $display("FIGURE lane_tail_samples %0d", lane_tail);
    $display("FIGURE stall_edges %0d", stalls);
    $display("FIGURE tready_falls %0d", tready_falls);
    $display("FIGURE tready_rises %0d", tready_rises);
    $display("FIGURE dac_stretches %0d", stretches);
    $display("FIGURE status %08h", status);

    if (!sender_done || handshakes != BEATS) begin
      fail($sformatf("the sender counted %0d handshakes of %0d", handshakes, BEATS));
    end
    if (stretches != RUNS || decoded.size() != RUNS * RUN_LENGTH) begin
      fail($sformatf("%0d carrier samples in %0d stretches at dac_data, %0d read in %0d runs", decoded.size(),
                     stretches, RUNS * RUN_LENGTH, RUNS));
    end
    if (lane_tail <= 0 || lane_tail > 64) begin
      fail($sformatf("%0d zero samples open the first stretch", lane_tail));
    end
    if (lost_beats > 0 || doubled_beats > 0 || partial_beats > 0) begin
      fail($sformatf("%0d beats lost, %0d doubled and %0d in part", lost_beats, doubled_beats, partial_beats));
    end
    if (blank_samples > 0 || order_breaks > 0) begin
      fail($sformatf("%0d samples missing and %0d out of order at dac_data", blank_samples, order_breaks));
    end
    if (status[3:0] != 4'h0 || status[STATUS_SYNC_ERROR]) begin
      fail($sformatf("STATUS %08h: underflow or sync error", status));
    end
    if (tready_falls < 2 * RUNS || stalls < 100) begin
      fail("too little back-pressure to judge the handshake");
    end
  endtask

  // watchdog
  initial begin
    #(MAX_EDGES * PERIOD_NS);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    core_edge = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    sync_request = 1'b0;
    sender_start = 1'b0;
    occasion_request = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    monitor_on = 1'b0;
    run_position = 0;
    last_tready = 1'b0;

    // resets, then a sync from the sender, as the block needs after every core reset
    wait_edges(8);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_edges(60);
    sync_request = 1'b1;
    wait_edges(1);
    sync_request = 1'b0;
    wait_edges(64);
    configure();

    monitor_on = 1'b1;
    wait_div4(2);
    @(negedge clk_core);
    sender_start = 1'b1;
    wait_div4(FIRST_OCCASION);
    for (int run = 0; run < RUNS; run++) begin
      occasion();
      wait_div4(RUN_LEAD + RUN_LENGTH + OCCASION_GAP);
    end
    wait_edges(8);
    if (run_position > 0) begin
      fail("dac_valid still high at the end");
    end
    monitor_on = 1'b0;

    judge();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
