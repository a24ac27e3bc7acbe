`timescale 1ps/1ps
module prstx_clocks_tb;

  localparam int UNITS = 5;
  localparam int TOP = 4;
  localparam int RELEASE_AFTER_SYNCHRONIZER = 25;
  localparam int RESET_SYNC_BEFORE_RELEASE = 13;
  localparam int EARLY_LEAD = 7;

  logic clk_core = 1'b0;
  logic clock_running = 1'b1;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic sync_in = 1'b0;
  logic busy_request = 1'b0;
  logic [3:0] lane_run = 4'b0;
  logic [3:0] gate_open = 4'b0;
  logic [2:0] top_open = 3'b0;

  // clocks
  always begin
    #470;
    if (clock_running)
      clk_core = 1'b1;
    #471;
    clk_core = 1'b0;
  end

  always #5000 pclk = !pclk;

  // design under test
  logic       reset_top;
  logic       reset_early;
  logic [3:0] lane_rst_n;
  logic       reset_sync;
  logic       sync_error_set;
  logic       sync_error = 1'b0;
  logic       clear_request = 1'b0;
  logic       aligned;
  logic       traffic_hold;
  logic       fault_flush;
  logic [3:0] lane_sync;
  logic       top_sync;
  logic       running;
  logic       clk_core_free;
  logic       clk_core_comb;
  logic       clk_div4_free;
  logic       clk_div4_buf;
  logic       clk_div4_loop;
  logic       pclk_muxed;
  logic [1:0] top_count;
  logic [2:0] top_gates_open;

  prstx_top_clocks u_top_clocks (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .scan_mode     (scan_mode),
    .reset         (reset_top),
    .sync_pulse    (top_sync),
    .combiner_open (top_open[0]),
    .buffers_open  (top_open[1]),
    .loop_open     (top_open[2]),
    .clk_core_free (clk_core_free),
    .clk_core_comb (clk_core_comb),
    .clk_div4_free (clk_div4_free),
    .clk_div4_buf  (clk_div4_buf),
    .clk_div4_loop (clk_div4_loop),
    .pclk_muxed    (pclk_muxed),
    .div_count     (top_count),
    .gates_open    (top_gates_open)
  );

  prstx_reset_control u_reset_control (
    .clk         (clk_core_free),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .reset_top   (reset_top),
    .reset_early (reset_early),
    .lane_rst_n  (lane_rst_n),
    .reset_sync  (reset_sync)
  );

  prstx_sync_control u_sync_control (
    .clk            (clk_core_free),
    .reset          (reset_top),
    .sync_in        (sync_in),
    .reset_sync     (reset_sync),
    .running        (running),
    .lanes_busy     (|lane_run),
    .sync_error     (sync_error),
    .sync_error_set (sync_error_set),
    .aligned        (aligned),
    .traffic_hold   (traffic_hold),
    .fault_flush    (fault_flush),
    .lane_sync      (lane_sync),
    .top_sync       (top_sync)
  );

  logic [1:0] unit_count [UNITS];
  logic       unit_reset [UNITS];
  logic       unit_sync [UNITS];
  logic       lane_gates_open [4];
  logic       lane_core_free [4];
  logic       lane_core_gated [4];
  logic       lane_div2_gated [4];
  logic       lane_div4_gated [4];
  int         monitor_errors [16];

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    lane_clock_harness u_harness (
      .clk_core       (clk_core),
      .scan_mode      (scan_mode),
      .rst_n          (lane_rst_n[lane]),
      .sync_in        (lane_sync[lane]),
      .gate_open      (gate_open[lane]),
      .reset          (unit_reset[lane]),
      .sync_pulse     (unit_sync[lane]),
      .clk_core_free  (lane_core_free[lane]),
      .clk_core_gated (lane_core_gated[lane]),
      .clk_div2_gated (lane_div2_gated[lane]),
      .clk_div4_gated (lane_div4_gated[lane]),
      .div_count      (unit_count[lane]),
      .gates_open     (lane_gates_open[lane])
    );

    gate_monitor #(.NAME($sformatf("lane%0d free", lane))) u_free_monitor (
      .root   (clk_core),
      .gated  (lane_core_free[lane]),
      .errors (monitor_errors[4 * lane])
    );

    gate_monitor #(.NAME($sformatf("lane%0d core", lane))) u_core_monitor (
      .root   (clk_core),
      .gated  (lane_core_gated[lane]),
      .errors (monitor_errors[4 * lane + 1])
    );

    gate_monitor #(.NAME($sformatf("lane%0d div2", lane))) u_div2_monitor (
      .root   (clk_core),
      .gated  (lane_div2_gated[lane]),
      .errors (monitor_errors[4 * lane + 2])
    );

    gate_monitor #(.NAME($sformatf("lane%0d div4", lane))) u_div4_monitor (
      .root   (clk_core),
      .gated  (lane_div4_gated[lane]),
      .errors (monitor_errors[4 * lane + 3])
    );
  end

  // the top's free branches run through the reset control and sync control registers
  gate_monitor #(.NAME("top comb")) u_comb_monitor (
    .root   (clk_core),
    .gated  (clk_core_comb),
    .errors (monitor_errors[12])
  );

  gate_monitor #(.NAME("top div4 free")) u_div4_free_monitor (
    .root   (clk_core),
    .gated  (clk_div4_free),
    .errors (monitor_errors[13])
  );

  gate_monitor #(.NAME("top buf")) u_buf_monitor (
    .root   (clk_core),
    .gated  (clk_div4_buf),
    .errors (monitor_errors[14])
  );

  gate_monitor #(.NAME("top loop")) u_loop_monitor (
    .root   (clk_core),
    .gated  (clk_div4_loop),
    .errors (monitor_errors[15])
  );

  assign unit_count[TOP] = top_count;
  assign unit_reset[TOP] = reset_top;
  assign unit_sync[TOP] = top_sync;

  // the top sees its lanes as running from its own run requests alone, so a sync can be
  // applied while a lane still flushes with its gates open
  assign running = (|lane_run) || busy_request;

  // stand-in for the core side's sticky STATUS.sync_error, a set winning over a clear
  always @(posedge clk_core_free) begin
    if (reset_top)
      sync_error <= 1'b0;
    else
      sync_error <= (sync_error && !clear_request) || sync_error_set;
  end

  // edge numbering, by the bench's own clock
  int edge_index = 0;

  always @(posedge clk_core) edge_index = edge_index + 1;

  int errors = 0;
  bit checking = 1'b1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at edge %0d: %s", edge_index, text);
  endtask

  // pulses and probes: a probe register on each divided or gated branch takes the count
  // that a clk_core_free register holds on the same edge, and must see its old value
  bit         pulsed_core [UNITS];
  bit         pulsed_div2 [UNITS];
  bit         pulsed_div4 [UNITS];
  bit         pulsed_buf;
  bit         pulsed_loop;
  logic [1:0] probe_core [UNITS];
  logic [1:0] probe_div2 [UNITS];
  logic [1:0] probe_div4 [UNITS];
  logic [1:0] probe_buf;
  logic [1:0] probe_loop;
  int         core_pulses [UNITS];
  int         div2_pulses [UNITS];
  int         div4_pulses [UNITS];
  int         buf_pulses = 0;
  int         loop_pulses = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : probes
    always @(posedge lane_core_gated[lane]) begin
      probe_core[lane] <= unit_count[lane];
      pulsed_core[lane] = 1'b1;
      core_pulses[lane]++;
    end
    always @(posedge lane_div2_gated[lane]) begin
      probe_div2[lane] <= unit_count[lane];
      pulsed_div2[lane] = 1'b1;
      div2_pulses[lane]++;
    end
    always @(posedge lane_div4_gated[lane]) begin
      probe_div4[lane] <= unit_count[lane];
      pulsed_div4[lane] = 1'b1;
      div4_pulses[lane]++;
    end
  end

  always @(posedge clk_core_comb) begin
    probe_core[TOP] <= top_count;
    pulsed_core[TOP] = 1'b1;
    core_pulses[TOP]++;
  end

  always @(posedge clk_div4_free) begin
    probe_div4[TOP] <= top_count;
    pulsed_div4[TOP] = 1'b1;
    div4_pulses[TOP]++;
  end

  always @(posedge clk_div4_buf) begin
    probe_buf <= top_count;
    pulsed_buf = 1'b1;
    buf_pulses++;
  end

  always @(posedge clk_div4_loop) begin
    probe_loop <= top_count;
    pulsed_loop = 1'b1;
    loop_pulses++;
  end

  // independent divider: the phase that the rule asks for, counted from phase_base
  int  phase_base = 0;
  bit  phase_known = 1'b0;
  int  settle_until = 0;
  int  rising_edge_seen = -1;
  int  release_edge = -1;
  int  reset_sync_edge = -1;
  bit  reset_was_high = 1'b0;
  bit  reset_before = 1'b1;
  bit  release_pending = 1'b0;
  bit  arrivals [int];
  bit  hold_edges [int];
  int  expected_error_edge = -1;
  bit  expect_aligned = 1'b0;
  bit  fault_needs_aligned = 1'b0;
  int  aligned_edge = -1;
  bit  running_before = 1'b0;
  bit  expect_flush = 1'b0;
  bit  flush_next = 1'b0;
  int  flush_cycles = 0;
  int  applied_count = 0;
  int  first_count = 0;
  int  applied_open = 0;
  int  aligned_count = 0;
  int  error_count = 0;
  int  unaligned_count = 0;
  int  hold_checks = 0;
  int  held_cycles = 0;
  int  phase_checks = 0;
  int  edge_checks = 0;
  int  probe_checks = 0;
  int  gate_checks = 0;
  int  closed_periods = 0;
  int  early_checks = 0;

  function automatic int phase_of(input int edge_number);
    return ((edge_number - phase_base) % 4 + 4) % 4;
  endfunction

  // sync request from the stimulus: sync_in is driven after edge k and taken on k + 1
  int  sync_edge = -1;
  int  releases = 0;

  logic [1:0] previous_count [UNITS];
  bit         reset_history [UNITS][3];
  int         last_div2 [UNITS];
  int         last_div4 [UNITS];
  logic [3:0] gate_open_history [3];
  logic [2:0] top_open_history [3];
  int         early_high = 0;
  int         early_fall_edge = -1;
  bit         top_reset_previous = 1'b1;
  bit         early_previous = 1'b1;
  bit         div4_saw_reset = 1'b1;
  bit         div4_saw_early = 1'b1;

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      core_pulses[unit] = 0;
      div2_pulses[unit] = 0;
      div4_pulses[unit] = 0;
      last_div2[unit] = -100;
      last_div4[unit] = -100;
      previous_count[unit] = 2'd0;
      for (int k = 0; k < 3; k++)
        reset_history[unit][k] = 1'b1;
    end
  end

  // every edge: which branch passed it, against the count and the open state
  task automatic check_edge(input int e, input int unit, input bit core_pulse, input bit div2_pulse,
                            input bit div4_pulse, input logic [2:0] open, input bit top);
    automatic logic [1:0] count = unit_count[unit];
    automatic logic [1:0] earlier = previous_count[unit];
    automatic bit step4 = count == 2'd0 && earlier == 2'd3;
    automatic bit step2 = !count[0] && count != earlier;
    automatic bit quiet = !reset_history[unit][0] && !reset_history[unit][1] && !reset_history[unit][2];

    if (reset_history[unit][1] && !core_pulse)
      fail($sformatf("unit %0d gated clk_core branch closed while in reset", unit));
    if (!quiet)
      return;
    edge_checks++;
    if (core_pulse !== open[0])
      fail($sformatf("unit %0d clk_core branch pulse %b, open %b", unit, core_pulse, open[0]));
    if (!top && div2_pulse !== (step2 && open[0]))
      fail($sformatf("unit %0d clk_div2 pulse %b, count %0d after %0d, open %b", unit, div2_pulse,
                     count, earlier, open[0]));
    if (div4_pulse !== (step4 && (top || open[0])))
      fail($sformatf("unit %0d clk_div4 pulse %b, count %0d after %0d, open %b", unit, div4_pulse,
                     count, earlier, open[0]));
    if (top && pulsed_buf !== (step4 && open[1]))
      fail($sformatf("top buffer branch pulse %b, count %0d after %0d, open %b", pulsed_buf, count, earlier, open[1]));
    if (top && pulsed_loop !== (step4 && open[2]))
      fail($sformatf("top loop branch pulse %b, count %0d after %0d, open %b", pulsed_loop, count, earlier, open[2]));

    // probes take the count from before the edge, as timing and silicon do
    if (core_pulse) begin
      probe_checks++;
      if (probe_core[unit] !== earlier)
        fail($sformatf("unit %0d clk_core probe took %0d, the count before the edge is %0d", unit,
                       probe_core[unit], earlier));
    end
    if (div2_pulse && probe_div2[unit] !== earlier)
      fail($sformatf("unit %0d clk_div2 probe took %0d, expected %0d", unit, probe_div2[unit], earlier));
    if (div4_pulse && probe_div4[unit] !== earlier)
      fail($sformatf("unit %0d clk_div4 probe took %0d, expected %0d", unit, probe_div4[unit], earlier));
    if (top && pulsed_buf && probe_buf !== earlier)
      fail($sformatf("top buffer probe took %0d, expected %0d", probe_buf, earlier));
    if (top && pulsed_loop && probe_loop !== earlier)
      fail($sformatf("top loop probe took %0d, expected %0d", probe_loop, earlier));

    // a divided cycle may lengthen but never shorten
    if (div2_pulse && e - last_div2[unit] < 2)
      fail($sformatf("unit %0d clk_div2 edges %0d apart", unit, e - last_div2[unit]));
    if (div4_pulse && e - last_div4[unit] < 4)
      fail($sformatf("unit %0d clk_div4 edges %0d apart", unit, e - last_div4[unit]));
  endtask

  always @(negedge clk_core) begin
    automatic int e = edge_index;
    automatic bit in_reset = 1'b0;

    if (checking && e > 4) begin
      // equal depth of reset and sync at the five units
      for (int unit = 1; unit < UNITS; unit++) begin
        if (unit_reset[unit] !== unit_reset[0])
          fail($sformatf("reset at unit %0d differs from lane 0", unit));
        if (unit_sync[unit] !== unit_sync[0])
          fail($sformatf("sync pulse at unit %0d differs from lane 0", unit));
      end
      in_reset = unit_reset[TOP] !== 1'b0;

      // reset_early leads reset_top by seven edges and falls two edges ahead of it
      if (reset_top === 1'b1 && !top_reset_previous && releases > 0) begin
        early_checks++;
        if (early_high != EARLY_LEAD)
          fail($sformatf("reset_top rose %0d edges after reset_early, expected %0d", early_high, EARLY_LEAD));
      end
      if (reset_early !== 1'b1 && early_previous)
        early_fall_edge = e;
      if (reset_top !== 1'b1 && top_reset_previous && releases > 0 && e - early_fall_edge != 2)
        fail($sformatf("reset_top fell %0d edges after reset_early, expected 2", e - early_fall_edge));
      if (reset_top === 1'b1 && reset_early !== 1'b1 && releases > 0 && e - early_fall_edge > 2)
        fail("reset_top is high without reset_early");
      early_high = reset_early === 1'b1 ? early_high + 1 : 0;

      // the first clk_div4 edge that takes reset_top already found reset_early at the one before
      if (pulsed_div4[TOP]) begin
        if (top_reset_previous && !div4_saw_reset && !div4_saw_early)
          fail("a clk_div4 edge took reset_top, and the one before it took no reset_early");
        div4_saw_reset = top_reset_previous;
        div4_saw_early = early_previous;
      end
      top_reset_previous = reset_top === 1'b1;
      early_previous = reset_early === 1'b1;

      // reset sequence: release edge, count 0 on release, sync inside reset
      if (in_reset)
        reset_was_high = 1'b1;
      if (in_reset && unit_sync[TOP] === 1'b1)
        reset_sync_edge = e;
      if (!in_reset && reset_was_high) begin
        reset_was_high = 1'b0;
        release_edge = e;
        // registers first leave reset on the next edge
        if (release_pending) begin
          if (release_edge + 1 - rising_edge_seen != RELEASE_AFTER_SYNCHRONIZER)
            fail($sformatf("release %0d edges after the synchronizer, expected %0d",
                           release_edge + 1 - rising_edge_seen, RELEASE_AFTER_SYNCHRONIZER));
          release_pending = 1'b0;
        end
        if (release_edge + 1 - reset_sync_edge != RESET_SYNC_BEFORE_RELEASE)
          fail($sformatf("reset sync %0d edges before release, expected %0d",
                         release_edge + 1 - reset_sync_edge, RESET_SYNC_BEFORE_RELEASE));
        phase_base = release_edge + 1;
        phase_known = 1'b1;
        releases++;
        settle_until = e + 9;
      end
      expect_flush = flush_next;
      if (in_reset) begin
        expect_flush = 1'b0;
        phase_known = 1'b0;
        expect_aligned = 1'b0;
        aligned_edge = -1;
      end
      if (e == aligned_edge)
        expect_aligned = 1'b1;

      // sync decisions against the independent divider, whose phase moves when the top
      // decides to send a sync, three edges before the units take it. Every sync is followed
      // at once, the first after a reset even in phase, and one out of phase while running
      // is also a fault. From release 1.5 on, a sync before the block is aligned is never a
      // fault.
      if (sync_edge >= 0 && e == sync_edge && phase_known && !in_reset && !reset_before) begin
        automatic bit in_phase = phase_of(sync_edge) == 0;
        if (!in_phase && running_before && !expect_aligned)
          unaligned_count++;
        if (!in_phase && running_before && (expect_aligned || !fault_needs_aligned))
          expected_error_edge = sync_edge;
        if (in_phase && expect_aligned) begin
          aligned_count++;
        end else begin
          arrivals[e + 3] = 1;
          for (int step = 0; step < 3; step++)
            hold_edges[e + step] = 1;
          if (!expect_aligned) begin
            first_count++;
            if (aligned_edge < 0)
              aligned_edge = e + 4;
          end else begin
            applied_count++;
          end
          phase_base = sync_edge;
          settle_until = e + 8;
        end
      end

      if (e == expected_error_edge) begin
        if (sync_error_set !== 1'b1)
          fail("an out-of-phase sync while running set no error");
        else
          error_count++;
      end else if (sync_error_set === 1'b1 && !in_reset) begin
        fail("unexpected sync error");
      end

      // alignment and the hold on the divided ports
      if (!in_reset && !reset_before) begin
        automatic bit want_hold = !expect_aligned || sync_error === 1'b1 || e == expected_error_edge
                                  || hold_edges.exists(e) || expect_flush;
        hold_checks++;
        if (aligned !== expect_aligned)
          fail($sformatf("aligned is %b, expected %b", aligned, expect_aligned));
        if (traffic_hold !== want_hold)
          fail($sformatf("traffic_hold is %b, expected %b", traffic_hold, want_hold));
        if (want_hold)
          held_cycles++;
        if (fault_flush !== expect_flush)
          fail($sformatf("fault_flush is %b, expected %b", fault_flush, expect_flush));
        if (expect_flush)
          flush_cycles++;
      end
      flush_next = !in_reset && (e == expected_error_edge || (expect_flush && lane_run != 4'b0));
      if (hold_edges.exists(e))
        hold_edges.delete(e);
      running_before = running === 1'b1;

      if (unit_sync[TOP] === 1'b1 && !in_reset) begin
        if (!arrivals.exists(e))
          fail("sync arrived where none was due");
        for (int lane = 0; lane < 4; lane++)
          if (lane_gates_open[lane] === 1'b1)
            applied_open++;
      end else if (arrivals.exists(e) && !in_reset) begin
        fail("a sync that was sent did not arrive");
      end
      if (arrivals.exists(e))
        arrivals.delete(e);

      // five dividers against the independent one
      if (phase_known && !in_reset && e >= settle_until) begin
        phase_checks++;
        for (int unit = 0; unit < UNITS; unit++) begin
          if (unit_count[unit] !== 2'(phase_of(e)))
            fail($sformatf("unit %0d count %0d, expected %0d", unit, unit_count[unit], phase_of(e)));
        end
      end

      // every edge of every branch
      for (int unit = 0; unit < UNITS; unit++) begin
        automatic logic [2:0] open = unit == TOP ? top_gates_open : {2'b00, lane_gates_open[unit]};
        check_edge(e, unit, pulsed_core[unit], pulsed_div2[unit], pulsed_div4[unit], open, unit == TOP);
      end

      // gating: whole clk_div4 periods only, switched by the request two edges ahead
      if (phase_known && !in_reset && e >= settle_until && phase_of(e) == 3) begin
        for (int lane = 0; lane < 4; lane++) begin
          automatic bit open = gate_open_history[2][lane];
          gate_checks++;
          if (open && !(core_pulses[lane] == 4 && div2_pulses[lane] == 2 && div4_pulses[lane] == 1))
            fail($sformatf("lane %0d open period gave %0d/%0d/%0d pulses", lane,
                           core_pulses[lane], div2_pulses[lane], div4_pulses[lane]));
          if (!open && !(core_pulses[lane] == 0 && div2_pulses[lane] == 0 && div4_pulses[lane] == 0))
            fail($sformatf("lane %0d closed period gave %0d/%0d/%0d pulses", lane,
                           core_pulses[lane], div2_pulses[lane], div4_pulses[lane]));
          if (!open)
            closed_periods++;
          if (lane_gates_open[lane] !== open)
            fail($sformatf("lane %0d gates_open is %b in a period that is %b", lane, lane_gates_open[lane], open));
        end
        if (core_pulses[TOP] != (top_open_history[2][0] ? 4 : 0)
            || div4_pulses[TOP] != 1
            || buf_pulses != (top_open_history[2][1] ? 1 : 0)
            || loop_pulses != (top_open_history[2][2] ? 1 : 0))
          fail($sformatf("top period gave %0d/%0d/%0d/%0d pulses for opens %b", core_pulses[TOP],
                         div4_pulses[TOP], buf_pulses, loop_pulses, top_open_history[2]));
        if (top_gates_open !== top_open_history[2])
          fail("top gates_open disagrees with its period");
      end
      if (phase_of(e) == 3 || !phase_known || in_reset || e < settle_until) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          core_pulses[unit] = 0;
          div2_pulses[unit] = 0;
          div4_pulses[unit] = 0;
        end
        buf_pulses = 0;
        loop_pulses = 0;
      end

      // a sync captured on an edge that still sees reset is dropped
      reset_before = in_reset;

      // the open request that the gates take at a clk_div4 rise is the one seen two cycles ahead
      if (phase_of(e) == 1) begin
        gate_open_history[2] = gate_open_history[1];
        top_open_history[2] = top_open_history[1];
      end
      if (phase_of(e) == 2) begin
        gate_open_history[1] = gate_open;
        top_open_history[1] = top_open;
      end
    end

    // history for the next edge
    for (int unit = 0; unit < UNITS; unit++) begin
      if (pulsed_div2[unit])
        last_div2[unit] = e;
      if (pulsed_div4[unit])
        last_div4[unit] = e;
      if (unit_reset[unit] !== 1'b0) begin
        last_div2[unit] = -100;
        last_div4[unit] = -100;
      end
      previous_count[unit] = unit_count[unit];
      reset_history[unit][2] = reset_history[unit][1];
      reset_history[unit][1] = reset_history[unit][0];
      reset_history[unit][0] = unit_reset[unit] !== 1'b0;
      pulsed_core[unit] = 1'b0;
      pulsed_div2[unit] = 1'b0;
      pulsed_div4[unit] = 1'b0;
    end
    pulsed_buf = 1'b0;
    pulsed_loop = 1'b0;
  end

  // stimulus helpers
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_core);
    #100;
  endtask

  task automatic clear_error();
    clear_request = 1'b1;
    @(posedge clk_core);
    #100;
    clear_request = 1'b0;
  endtask

  task automatic send_sync();
    sync_in = 1'b1;
    sync_edge = edge_index + 1;
    @(posedge clk_core);
    #100;
    sync_in = 1'b0;
  endtask

  task automatic pulse_reset(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
    rising_edge_seen = edge_index + 1;
    release_pending = 1'b1;
  endtask

  // scan_shift: every branch carries clk_core and the synchronizer holds no reset
  task automatic check_scan_shift();
    checking = 1'b0;
    clock_running = 1'b0;
    #5000;
    scan_mode = 1'b1;
    rst_n = 1'b0;
    #5000;
    clock_running = 1'b1;
    for (int unit = 0; unit < UNITS; unit++) begin
      core_pulses[unit] = 0;
      div2_pulses[unit] = 0;
      div4_pulses[unit] = 0;
    end
    buf_pulses = 0;
    loop_pulses = 0;
    repeat (16) @(posedge clk_core);
    #100;
    for (int lane = 0; lane < 4; lane++) begin
      if (core_pulses[lane] != 16 || div2_pulses[lane] != 16 || div4_pulses[lane] != 16)
        fail($sformatf("scan_shift lane %0d branches gave %0d/%0d/%0d pulses in 16 cycles", lane,
                       core_pulses[lane], div2_pulses[lane], div4_pulses[lane]));
    end
    if (core_pulses[TOP] != 16 || div4_pulses[TOP] != 16 || buf_pulses != 16 || loop_pulses != 16)
      fail("scan_shift top branches do not follow clk_core");
    if (u_reset_control.core_released !== 1'b1)
      fail("scan_shift leaves the synchronizer in reset");
    @(posedge pclk_muxed);
    #1;
    if (pclk_muxed !== clk_core)
      fail("scan_shift pclk branch does not follow clk_core");
    scan_mode = 1'b0;
  endtask

  int seed = 1;
  int operations = 400;
  string release_rule = "1.4";

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($value$plusargs("release=%s", release_rule));
    if (release_rule != "1.4" && release_rule != "1.5")
      fail($sformatf("unknown release '%s', 1.4 or 1.5 expected", release_rule));
    fault_needs_aligned = release_rule == "1.5";
    $display("sync fault rule of release %s", release_rule);
    void'($urandom(seed));
    gate_open_history[1] = 4'b1111;
    gate_open_history[2] = 4'b1111;
    top_open_history[1] = 3'b111;
    top_open_history[2] = 3'b111;

    // power-up reset
    #20000;
    #($urandom_range(900, 1));
    pulse_reset(0);
    wait_edges(40);
    if (release_edge < 0)
      fail("no release after power-up");

    for (int operation = 0; operation < operations; operation++) begin
      automatic int choice = $urandom_range(99);
      if (choice < 30) begin
        automatic int stop = $urandom_range(2);
        if (stop == 1) begin
          gate_open = 4'b0;
          top_open = 3'b0;
          lane_run = 4'b0;
          busy_request = 1'b0;
          wait_edges(12);
        end
        if (stop == 2) begin
          lane_run = 4'b0;
          busy_request = 1'b0;
        end
        send_sync();
        wait_edges(12);
      end else if (choice < 55) begin
        gate_open = 4'($urandom);
        lane_run = $urandom_range(1) ? gate_open : gate_open & 4'($urandom);
      end else if (choice < 70) begin
        top_open = 3'($urandom);
        busy_request = $urandom_range(3) == 0;
      end else if (choice < 80) begin
        gate_open = 4'b0;
        top_open = 3'b0;
        lane_run = 4'b0;
        busy_request = 1'b0;
      end else if (choice < 84) begin
        pulse_reset($urandom_range(1 + 941 * 2, 941 * 2));
      end else if (choice < 86) begin
        send_sync();
        wait_edges($urandom_range(3));
        pulse_reset(941 * 2);
      end else if (choice < 92) begin
        clear_error();
      end else if (choice < 94) begin
        // two syncs close together; the bench follows one sync at a time, so they are two edges apart or more
        send_sync();
        wait_edges($urandom_range(3, 1));
        send_sync();
      end
      wait_edges($urandom_range(40, 2));
    end

    gate_open = 4'b0;
    top_open = 3'b0;
    lane_run = 4'b0;
    busy_request = 1'b0;
    wait_edges(40);
    check_scan_shift();
    wait_edges(4);

    for (int monitor = 0; monitor < 16; monitor++)
      errors += monitor_errors[monitor];
    $display("FIGURE phase_checks %0d", phase_checks);
    $display("FIGURE edge_checks %0d probe_checks %0d", edge_checks, probe_checks);
    $display("FIGURE gate_checks %0d closed_periods %0d", gate_checks, closed_periods);
    $display("FIGURE resets %0d early_checks %0d", releases, early_checks);
    $display("FIGURE syncs_in_phase %0d applied %0d first_after_reset %0d applied_with_open_lanes %0d faults %0d",
             aligned_count, applied_count, first_count, applied_open, error_count);
    $display("FIGURE hold_checks %0d held_cycles %0d flush_cycles %0d", hold_checks, held_cycles, flush_cycles);
    $display("FIGURE out_of_phase_running_before_aligned %0d", unaligned_count);
    if (errors == 0 && phase_checks > 1000 && aligned_count > 2 && applied_count > 5 && error_count > 2
        && first_count > 2 && closed_periods > 100 && releases > 5 && applied_open > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL errors %0d", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
