`timescale 1ns/1ps

module prstx_control_tb;

  // clock edges in ps; a prediction that meets an edge of the other clock is not used, since its order is not specified
  localparam longint CORE_PERIOD_PS = 941;
  localparam longint CORE_FIRST_PS = 500;
  localparam longint PCLK_PERIOD_PS = 10000;
  localparam longint PCLK_FIRST_PS = 1313;

  // figures of the specification
  localparam int RUN_LEAD_MIN = 4;
  localparam int RUN_TAIL_CYCLES = 2;
  localparam int LANE_LATENCY = 54;
  localparam int COMBINER_EDGES = 3;
  localparam int CORE_RELEASE_EDGES = 25;
  localparam int RESET_SYNC_EDGES = 9;
  localparam int COPY_EDGES = 4;
  localparam int STAGE_EDGES = 2;
  localparam int APB_PUSH_EDGES = 2;
  localparam int UPDATE_PIN_EDGES = 6;
  localparam int TREADY_FIRST_EDGES = 8;
  localparam int CORE_RESET_MIN_CYCLES = 2;
  localparam int APB_RESET_MIN_CYCLES = 2;
  localparam int CROSSING_NEED_EDGES = 14;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_RUN_LEAD = 16'h0008;
  localparam logic [15:0] ADDR_RUN_LENGTH = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT = 16'h001C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_FB_CAPTURE = 16'h1000;

  localparam int STATUS_SYNC_ERROR = 4;
  localparam int STATUS_CONFIG_VALID = 9;
  localparam int STATUS_ALIGNED = 10;
  localparam int COMMIT_ARMED = 12;

  localparam int RUN_LENGTH = 16;
  localparam logic [3:0] ALL_LANES = 4'hf;
  localparam logic [11:0] SELECT_ALL = 12'hfff;

  // ports
  logic        clk_core;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        sync_in;
  logic [63:0] axis_tdata [4];
  logic [3:0]  axis_tvalid;
  logic [3:0]  axis_tready;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] fb_data;
  logic        fb_valid;
  logic        prs_occasion;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic [7:0]  scan_out;

  prstx dut (
    .clk_core       (clk_core),
    .sync_in        (sync_in),
    .rst_n          (rst_n),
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
    .s0_axis_tdata  (axis_tdata[0]),
    .s0_axis_tvalid (axis_tvalid[0]),
    .s0_axis_tready (axis_tready[0]),
    .s1_axis_tdata  (axis_tdata[1]),
    .s1_axis_tvalid (axis_tvalid[1]),
    .s1_axis_tready (axis_tready[1]),
    .s2_axis_tdata  (axis_tdata[2]),
    .s2_axis_tvalid (axis_tvalid[2]),
    .s2_axis_tready (axis_tready[2]),
    .s3_axis_tdata  (axis_tdata[3]),
    .s3_axis_tvalid (axis_tvalid[3]),
    .s3_axis_tready (axis_tready[3]),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .prs_occasion   (prs_occasion),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks
  int core_edge;
  int pclk_edge;

  initial begin
    clk_core = 1'b0;
    #0.5;
    forever begin
      clk_core = 1'b1;
      #0.471;
      clk_core = 1'b0;
      #0.470;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.313;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    core_edge = -1;
    pclk_edge = -1;
  end

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge pclk) begin
    pclk_edge <= pclk_edge + 1;
  end

  // edge arithmetic
  bit coincident;

  // through a variable, because Verilator takes $realtime in whole units inside a longer expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  function automatic longint core_time(input int edge_number);
    return CORE_FIRST_PS + longint'(edge_number) * CORE_PERIOD_PS;
  endfunction

  function automatic longint pclk_time(input int edge_number);
    return PCLK_FIRST_PS + longint'(edge_number) * PCLK_PERIOD_PS;
  endfunction

  function automatic int core_edge_after(input longint time_ps);
    if (time_ps < CORE_FIRST_PS) begin
      return 0;
    end
    if ((time_ps - CORE_FIRST_PS) % CORE_PERIOD_PS == 0) begin
      coincident = 1'b1;
    end
    return int'((time_ps - CORE_FIRST_PS) / CORE_PERIOD_PS) + 1;
  endfunction

  function automatic int pclk_edge_after(input longint time_ps);
    if (time_ps < PCLK_FIRST_PS) begin
      return 0;
    end
    if ((time_ps - PCLK_FIRST_PS) % PCLK_PERIOD_PS == 0) begin
      coincident = 1'b1;
    end
    return int'((time_ps - PCLK_FIRST_PS) / PCLK_PERIOD_PS) + 1;
  endfunction

  // clk_div4 cycle k starts at clk_core edge 4k + div_base, the phase of the last applied sync
  int div_base;

  function automatic int cycle_start(input int cycle);
    return 4 * cycle + div_base;
  endfunction

  function automatic int cycle_of(input int edge_number);
    return (edge_number - div_base) / 4;
  endfunction

  function automatic int run_start(input int occasion_cycle, input int lead);
    return occasion_cycle + 1 + ((lead < RUN_LEAD_MIN) ? RUN_LEAD_MIN : lead);
  endfunction

  // waits end on a falling edge of clk_core, where core_edge names the last rising edge
  task automatic wait_core(input int edge_number);
    while (core_edge < edge_number) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_core_cycles(input int count);
    wait_core(core_edge + count);
  endtask

  // results
  string test_name;
  string case_name;
  bit case_fault;
  int case_errors;
  int errors;
  int cases_run;

  task automatic fail(input string message);
    errors++;
    case_errors++;
    $error("%s %s: %s", test_name, case_name, message);
  endtask

  task automatic begin_case(input string name, input bit fault_window);
    case_name = name;
    case_fault = fault_window;
    case_errors = 0;
  endtask

  // fault cases are those that the copy with the finding's fault must fail, and bound cases lie beside them or
  // control them
  task automatic end_case();
    cases_run++;
    $display("CASE %s %s %s %s", test_name, case_name, case_fault ? "fault" : "bound",
             case_errors == 0 ? "PASS" : "FAIL");
  endtask

  // port and lane pin trace, one entry per clk_core edge, written on the falling edge after it
  localparam int TRACE = 1 << 16;
  logic [3:0]   trace_run [TRACE];
  logic         trace_dac [TRACE];
  logic [3:0]   trace_strobe [TRACE];
  logic [3:0]   trace_tready [TRACE];
  logic [31:0]  trace_data [TRACE];

  always @(negedge clk_core) begin
    if (core_edge >= 0) begin
      trace_run[core_edge % TRACE] = {dut.u_lane3.run, dut.u_lane2.run, dut.u_lane1.run, dut.u_lane0.run};
      trace_dac[core_edge % TRACE] = dac_valid;
      trace_strobe[core_edge % TRACE] = {dut.u_lane3.upd_strobe, dut.u_lane2.upd_strobe, dut.u_lane1.upd_strobe,
                                         dut.u_lane0.upd_strobe};
      trace_tready[core_edge % TRACE] = axis_tready;
      trace_data[core_edge % TRACE] = dac_data;
    end
  end

  function automatic logic [31:0] lane_fcw(input int lane);
    case (lane)
      0: return dut.u_lane0.upd_fcw;
      1: return dut.u_lane1.upd_fcw;
      2: return dut.u_lane2.upd_fcw;
      default: return dut.u_lane3.upd_fcw;
    endcase
  endfunction

  function automatic logic [31:0] lane_phase(input int lane);
    case (lane)
      0: return dut.u_lane0.upd_phase;
      1: return dut.u_lane1.upd_phase;
      2: return dut.u_lane2.upd_phase;
      default: return dut.u_lane3.upd_phase;
    endcase
  endfunction

  function automatic logic [23:0] lane_delay(input int lane);
    case (lane)
      0: return dut.u_lane0.upd_delay;
      1: return dut.u_lane1.upd_delay;
      2: return dut.u_lane2.upd_delay;
      default: return dut.u_lane3.upd_delay;
    endcase
  endfunction

`ifdef CONTROL_GATES
  // the capture memories start unknown in a four-state simulation, and an unknown read answer never passes the
  // crossing's second look, so the capture read of E2 would never complete; they start at zero as in the RTL runs
  initial begin
    for (int i = 0; i < 256; i++) begin
      dut.\u_loop.u_correlator.u_memory.u_ram .mem[i] = '0;
      dut.\u_loop.u_reference.u_memory.u_ram .mem[i] = '0;
    end
  end
`endif

  // core side probes, RTL only
`ifndef CONTROL_GATES
  int length_change_edge;
  logic [23:0] length_seen;
  int gain_change_edge;
  logic [63:0] gain_seen;

  always @(negedge clk_core) begin
    if (core_edge >= 0) begin
      if (dut.u_config.cfg_run_length !== length_seen) begin
        length_change_edge = core_edge;
      end
      length_seen = dut.u_config.cfg_run_length;
      if (dut.u_config.cfg_gain !== gain_seen) begin
        gain_change_edge = core_edge;
      end
      gain_seen = dut.u_config.cfg_gain;
    end
  end
`endif

  // APB master; every access starts and ends on falling edges of pclk
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // setup_edge >= 0 places the setup phase so that the rising pclk edge setup_edge ends it
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, input int setup_edge = -1);
    int waits;
    read_data = '0;
    error = 1'b1;
    if (setup_edge >= 0) begin
      if (pclk_edge >= setup_edge) begin
        fail($sformatf("bench: setup edge %0d of an access to %04h has passed", setup_edge, address));
      end
      while (pclk_edge < setup_edge - 1) begin
        @(negedge pclk);
      end
    end else begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB access to %04h never completed", address));
        apb_idle();
        return;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input int setup_edge = -1);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error, setup_edge);
    if (error !== 1'b0) begin
      fail($sformatf("APB write %04h: pslverr %b", address, error));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input int setup_edge = -1);
    logic error;
    apb_access(1'b0, address, '0, data, error, setup_edge);
    if (error !== 1'b0) begin
      fail($sformatf("APB read %04h: pslverr %b", address, error));
    end
  endtask

  task automatic apb_settle();
    repeat (6) @(negedge pclk);
  endtask

  function automatic logic [15:0] lane_address(input int lane, input int offset);
    return 16'h0100 + 16'(32 * lane) + 16'(offset);
  endfunction

  // resets and sync
  int core_release_edge;

  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_n = 1'b1;
    core_release_edge = core_edge + 1;
  endtask

  // presetn falls on the falling pclk edge after edge first_edge and rises 2 pclk periods later
  task automatic apb_reset_at(input int first_edge);
    while (pclk_edge < first_edge) begin
      @(negedge pclk);
    end
    presetn = 1'b0;
    repeat (APB_RESET_MIN_CYCLES) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // the copy edge of the push that follows an APB reset starting after pclk edge first_edge
  function automatic int apb_reset_copy_edge(input int first_edge);
    int release_edge;
    release_edge = pclk_edge_after(pclk_time(first_edge + APB_RESET_MIN_CYCLES) + PCLK_PERIOD_PS / 2);
    return core_edge_after(pclk_time(release_edge + APB_PUSH_EDGES)) + COPY_EDGES;
  endfunction

  task automatic sync_at(input int sync_edge);
    if (core_edge >= sync_edge - 1) begin
      fail($sformatf("bench: sync edge %0d has passed", sync_edge));
    end
    wait_core(sync_edge - 1);
    sync_in = 1'b1;
    wait_core(sync_edge);
    sync_in = 1'b0;
    div_base = sync_edge % 4;
  endtask

  task automatic check_status(input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, data, want, mask));
    end
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    logic [31:0] mask;
    mask = (32'h1 << STATUS_CONFIG_VALID) | (32'h1 << STATUS_ALIGNED);
    for (int tries = 0; tries < 50; tries++) begin
      apb_read(ADDR_STATUS, data);
      if ((data & mask) == mask) begin
        return;
      end
    end
    fail($sformatf("STATUS %08h: aligned and config_valid never both 1", data));
  endtask

  // a core reset, a sync a multiple of 4 edges after edge 0, and the configuration fetched
  task automatic core_restart();
    int sync_edge;
    core_reset(4);
    sync_edge = core_release_edge + CORE_RELEASE_EDGES + 3;
    sync_edge += (4 - sync_edge % 4) % 4;
    sync_at(sync_edge);
    wait_core(sync_edge + 12);
    wait_ready();
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    core_restart();
  endtask

  task automatic configure_run(input int lead, input int length);
    apb_write(ADDR_CTRL, {28'd0, ALL_LANES});
    apb_write(ADDR_RUN_LEAD, lead);
    apb_write(ADDR_RUN_LENGTH, length);
  endtask

  task automatic clear_flags();
    apb_write(ADDR_STATUS, 32'h3f);
  endtask

  // occasion high through clk_div4 cycle k, so that the edge ending it samples it
  task automatic occasion_in(input int cycle);
    if (core_edge >= cycle_start(cycle)) begin
      fail($sformatf("bench: occasion cycle %0d has passed", cycle));
    end
    wait_core(cycle_start(cycle));
    prs_occasion = 1'b1;
    wait_core(cycle_start(cycle + 1));
    prs_occasion = 1'b0;
  endtask

  // judges over the trace
  task automatic expect_run(input int start_cycle, input int length, input string what);
    int rise;
    int fall;
    int dac_first;
    int dac_end;
    logic [3:0] want_run;
    logic want_dac;
    bit run_bad;
    bit dac_bad;
    rise = cycle_start(start_cycle) + 1;
    fall = cycle_start(start_cycle + length + RUN_TAIL_CYCLES) + 1;
    dac_first = cycle_start(start_cycle + 3) + LANE_LATENCY + COMBINER_EDGES;
    dac_end = dac_first + 4 * length;
    wait_core(dac_end + 12);
    run_bad = 1'b0;
    dac_bad = 1'b0;
    for (int e = rise - 8; e < fall + 8 && !run_bad; e++) begin
      want_run = (e >= rise && e < fall) ? ALL_LANES : 4'h0;
      if (trace_run[e % TRACE] !== want_run) begin
        fail($sformatf("%s: lane run pins %b on edge %0d, expected %b (run from edge %0d to %0d)", what,
                       trace_run[e % TRACE], e, want_run, rise, fall));
        run_bad = 1'b1;
      end
    end
    for (int e = rise - 8; e < dac_end + 8 && !dac_bad; e++) begin
      want_dac = e >= dac_first && e < dac_end;
      if (trace_dac[e % TRACE] !== want_dac) begin
        fail($sformatf("%s: dac_valid %b on edge %0d, expected %b (high from edge %0d to %0d)", what,
                       trace_dac[e % TRACE], e, want_dac, dac_first, dac_end));
        dac_bad = 1'b1;
      end
    end
  endtask

  task automatic expect_no_run(input int first_edge, input int last_edge, input string what);
    bit run_bad;
    bit dac_bad;
    wait_core(last_edge + 1);
    run_bad = 1'b0;
    dac_bad = 1'b0;
    for (int e = first_edge; e <= last_edge; e++) begin
      if (!run_bad && trace_run[e % TRACE] !== 4'h0) begin
        fail($sformatf("%s: lane run pins %b on edge %0d, so a run started where the occasion's run must be dropped",
                       what, trace_run[e % TRACE], e));
        run_bad = 1'b1;
      end
      if (!dac_bad && trace_dac[e % TRACE] !== 1'b0) begin
        fail($sformatf("%s: dac_valid 1 on edge %0d, where the occasion's run must be dropped", what, e));
        dac_bad = 1'b1;
      end
    end
  endtask

  function automatic bit lanes_busy();
    return {dut.u_lane3.run, dut.u_lane2.run, dut.u_lane1.run, dut.u_lane0.run} !== 4'h0 || dac_valid !== 1'b0;
  endfunction

  // a run left going by a fault is ended with a core reset, so that the next case starts clean
  task automatic recover(input int lead);
    wait_core_cycles(300);
    if (lanes_busy()) begin
      $display("note: %s %s left a run going, ended by a core reset", test_name, case_name);
      core_restart();
      configure_run(lead, RUN_LENGTH);
    end
  endtask

  // the next occasion after a dropped run, with a length again
  task automatic next_occasion(input int lead, input string what);
    int cycle;
    clear_flags();
    apb_settle();
    cycle = cycle_of(core_edge) + 2;
    occasion_in(cycle);
    expect_run(run_start(cycle, lead), RUN_LENGTH, what);
  endtask

  task automatic expect_no_slot(input string what);
    check_status(32'h0, 32'hf, $sformatf("%s: underflow flags, so a slot was read", what));
  endtask

  // E1: RUN_LENGTH reaches 0 on edge copy_edge within the lead of a taken occasion
  // The copy of a configuration write lands on edge C + 4, where C is the first clk_core edge after the pclk edge
  // that ends the setup phase. The occasion is placed so that the copy falls in cycle k + offset, at clk_core
  // position phase of that cycle (any position for phase -1).
  task automatic e1_length_case(input int lead, input int offset, input int phase);
    int setup_edge;
    int copy_edge;
    int cycle;
    int start;
    bit dropped;
    string what;
    clear_flags();
    apb_settle();
    setup_edge = pclk_edge + 2;
    forever begin
      coincident = 1'b0;
      copy_edge = core_edge_after(pclk_time(setup_edge)) + COPY_EDGES;
      cycle = cycle_of(copy_edge) - offset;
      if (!coincident && (phase < 0 || (copy_edge - div_base) % 4 == phase) && cycle_start(cycle) > core_edge + 4) begin
        break;
      end
      setup_edge++;
    end
    start = run_start(cycle, lead);
    dropped = offset <= lead;
    what = $sformatf("copy on edge %0d (position %0d) of cycle k+%0d, occasion k = %0d, start edge %0d", copy_edge,
                     (copy_edge - div_base) % 4, offset, cycle, cycle_start(start));
    begin_case($sformatf("lead %0d cycle k+%0d position %0d", lead, offset, (copy_edge - div_base) % 4),
               offset >= 2 && offset <= lead);
    fork
      occasion_in(cycle);
      apb_write(ADDR_RUN_LENGTH, 0, setup_edge);
    join
`ifndef CONTROL_GATES
    wait_core(copy_edge + 1);
    if (length_change_edge != copy_edge) begin
      fail($sformatf("bench: RUN_LENGTH copied on edge %0d, predicted %0d", length_change_edge, copy_edge));
    end
`endif
    if (dropped) begin
      expect_no_run(cycle_start(cycle), cycle_start(start) + 4 * RUN_LENGTH + 100, what);
      expect_no_slot(what);
      apb_write(ADDR_RUN_LENGTH, RUN_LENGTH);
      next_occasion(lead, {what, ", next occasion"});
    end else begin
      expect_run(start, RUN_LENGTH, what);
      apb_write(ADDR_RUN_LENGTH, RUN_LENGTH);
    end
    recover(lead);
    end_case();
  endtask

  // E1: presetn pulsed alone, its push of the reset values landing in cycle k + offset
  task automatic e1_apb_reset_case(input int lead, input int offset);
    int reset_edge;
    int copy_edge;
    int cycle;
    int start;
    bit dropped;
    string what;
    clear_flags();
    apb_settle();
    reset_edge = pclk_edge + 1;
    forever begin
      coincident = 1'b0;
      copy_edge = apb_reset_copy_edge(reset_edge);
      cycle = cycle_of(copy_edge) - offset;
      if (!coincident && cycle_start(cycle) > core_edge + 4) begin
        break;
      end
      reset_edge++;
    end
    start = run_start(cycle, lead);
    dropped = offset <= lead;
    what = $sformatf("APB reset push copied on edge %0d of cycle k+%0d, occasion k = %0d, start edge %0d", copy_edge,
                     offset, cycle, cycle_start(start));
    begin_case($sformatf("lead %0d cycle k+%0d", lead, offset), offset >= 2 && offset <= lead);
    fork
      occasion_in(cycle);
      apb_reset_at(reset_edge);
    join
`ifndef CONTROL_GATES
    wait_core(copy_edge + 1);
    if (length_change_edge != copy_edge) begin
      fail($sformatf("bench: reset values copied on edge %0d, predicted %0d", length_change_edge, copy_edge));
    end
`endif
    if (dropped) begin
      expect_no_run(cycle_start(cycle), cycle_start(start) + 4 * RUN_LENGTH + 100, what);
      expect_no_slot(what);
      configure_run(lead, RUN_LENGTH);
      next_occasion(lead, {what, ", next occasion"});
    end else begin
      expect_run(start, RUN_LENGTH, what);
      configure_run(lead, RUN_LENGTH);
    end
    recover(lead);
    end_case();
  endtask

  task automatic test_e1_length(input int lead, input bit every_position);
    bring_up();
    configure_run(lead, RUN_LENGTH);
    for (int offset = 1; offset <= lead + 1; offset++) begin
      if (every_position) begin
        for (int phase = 0; phase < 4; phase++) begin
          e1_length_case(lead, offset, phase);
        end
      end else begin
        e1_length_case(lead, offset, -1);
      end
    end
  endtask

  task automatic test_e1_apb_reset(input int lead);
    bring_up();
    configure_run(lead, RUN_LENGTH);
    for (int offset = 1; offset <= lead + 1; offset++) begin
      e1_apb_reset_case(lead, offset);
    end
  endtask

  // E2: a core reset, a capture read at once, and the first sync while the loop answers it
  // The read is decoded before the core side leaves reset, so the core side stages it on r + 25 and raises the
  // loop's read request on r + 26. The loop sees it on its first clk_div4 edge from r + 29, and the sync is
  // sampled 5 to 8 edges after that edge, so the loop is still busy.
  task automatic e2_case(input int offset);
    int setup_edge;
    int stage_edge;
    int request_edge;
    int loop_edge;
    int sync_edge;
    int fetch_edge;
    logic [31:0] data;
    string what;
    begin_case($sformatf("phase %0d", offset), offset != 0);
    for (int n = 0; n < 4; n++) begin
      axis_tvalid[n] = 1'b1;
      axis_tdata[n] = {32'(n + 1), 32'(n + 1)};
    end
    core_reset(CORE_RESET_MIN_CYCLES);
    setup_edge = pclk_edge + 2;
    coincident = 1'b0;
    stage_edge = core_edge_after(pclk_time(setup_edge)) + STAGE_EDGES;
    if (stage_edge < core_release_edge + CORE_RELEASE_EDGES) begin
      stage_edge = core_release_edge + CORE_RELEASE_EDGES;
    end
    request_edge = stage_edge + 1;
    loop_edge = core_release_edge + CORE_RELEASE_EDGES;
    while (loop_edge < request_edge + 1) begin
      loop_edge += 4;
    end
    sync_edge = loop_edge + 5;
    while ((sync_edge - core_release_edge - RESET_SYNC_EDGES) % 4 != offset) begin
      sync_edge++;
    end
    fetch_edge = pclk_edge_after(core_time(core_release_edge + CORE_RELEASE_EDGES));
    if (coincident || setup_edge > fetch_edge + 1) begin
      fail($sformatf("bench: the capture read's setup edge %0d does not come before the fetch (%0d)", setup_edge,
                     fetch_edge));
    end
    what = $sformatf("r = %0d, sync on edge s = %0d (r + %0d), read request from edge %0d", core_release_edge,
                     sync_edge, sync_edge - core_release_edge, request_edge);
    fork
      apb_read(ADDR_FB_CAPTURE, data, setup_edge);
      sync_at(sync_edge);
`ifndef CONTROL_GATES
      begin
        wait_core(sync_edge - 1);
        if (dut.running !== 1'b1) begin
          fail($sformatf("bench: the block is not running in the cycle that ends on the sync edge %0d", sync_edge));
        end
      end
`endif
    join
    wait_core(sync_edge + TREADY_FIRST_EDGES + 8);
    for (int e = core_release_edge; e < sync_edge + TREADY_FIRST_EDGES + 8; e++) begin
      logic [3:0] want;
      want = (e >= sync_edge + TREADY_FIRST_EDGES) ? 4'hf : 4'h0;
      if (trace_tready[e % TRACE] !== want) begin
        fail($sformatf("%s: tready %b on edge s + %0d, expected %b (first rise on s + %0d)", what,
                       trace_tready[e % TRACE], e - sync_edge, want, TREADY_FIRST_EDGES));
        break;
      end
    end
    apb_read(ADDR_STATUS, data);
    if (data[STATUS_SYNC_ERROR] !== 1'b0) begin
      fail($sformatf("%s: STATUS.sync_error set by the first sync after a core reset (STATUS %08h)", what, data));
    end
    if (data[STATUS_ALIGNED] !== 1'b1 || data[STATUS_CONFIG_VALID] !== 1'b1) begin
      fail($sformatf("%s: STATUS %08h, aligned and config_valid must read 1", what, data));
    end
    for (int n = 0; n < 4; n++) begin
      axis_tvalid[n] = 1'b0;
    end
    wait_core_cycles(40);
    end_case();
  endtask

  task automatic test_e2();
    bring_up();
    for (int offset = 0; offset < 4; offset++) begin
      e2_case(offset);
    end
  endtask

  // E4: armed commits, with and without an APB reset between the arm and the occasion
  logic [31:0] value_fcw [4];
  logic [31:0] value_phase [4];
  logic [23:0] value_delay [4];

  task automatic write_update_values();
    for (int n = 0; n < 4; n++) begin
      value_fcw[n] = 32'h1234_5000 + 32'(n);
      value_phase[n] = 32'h4000_0100 + 32'(n);
      value_delay[n] = 24'h10_0200 + 24'(n);
      apb_write(lane_address(n, 0), value_fcw[n]);
      apb_write(lane_address(n, 4), value_phase[n]);
      apb_write(lane_address(n, 8), {8'd0, value_delay[n]});
    end
  endtask

  task automatic check_commit(input bit armed, input string what);
    logic [31:0] data;
    apb_read(ADDR_COMMIT, data);
    if (data[COMMIT_ARMED] !== armed) begin
      fail($sformatf("%s: COMMIT reads %08h, armed %b expected", what, data, armed));
    end
    if (data[11:0] !== SELECT_ALL) begin
      fail($sformatf("%s: COMMIT reads select %03h, %03h expected", what, data[11:0], SELECT_ALL));
    end
  endtask

  task automatic check_lane_fields(input string what);
    for (int n = 0; n < 4; n++) begin
      if (lane_fcw(n) !== value_fcw[n] || lane_phase(n) !== value_phase[n] || lane_delay(n) !== value_delay[n]) begin
        fail($sformatf("%s: lane %0d holds fcw %08h phase %08h delay %06h, expected %08h %08h %06h", what, n,
                       lane_fcw(n), lane_phase(n), lane_delay(n), value_fcw[n], value_phase[n], value_delay[n]));
      end
    end
  endtask

  // the commit loads on edge 4k + 6 at the lane pins, and nowhere else in the window
  task automatic expect_load(input int cycle, input bit load, input string what);
    int load_edge;
    bit bad;
    load_edge = cycle_start(cycle) + UPDATE_PIN_EDGES;
    wait_core(load_edge + 24);
    bad = 1'b0;
    for (int e = cycle_start(cycle); e < load_edge + 24 && !bad; e++) begin
      logic [3:0] want;
      want = (load && e == load_edge) ? 4'hf : 4'h0;
      if (trace_strobe[e % TRACE] !== want) begin
        fail($sformatf("%s: upd_strobe %b at the lane pins on edge %0d, expected %b (%s)", what,
                       trace_strobe[e % TRACE], e, want,
                       load ? $sformatf("load on edge %0d", load_edge) : "no load"));
        bad = 1'b1;
      end
    end
    check_lane_fields(what);
  endtask

  task automatic commit_and_load(input string what);
    int cycle;
    apb_write(ADDR_COMMIT, {20'd0, SELECT_ALL});
    check_commit(1'b1, {what, ", after the COMMIT write"});
    apb_settle();
    cycle = cycle_of(core_edge) + 2;
    occasion_in(cycle);
    expect_load(cycle, 1'b1, {what, ", occasion"});
    expect_run(run_start(cycle, RUN_LEAD_MIN), RUN_LENGTH, {what, ", occasion"});
    check_commit(1'b0, {what, ", after the load"});
  endtask

  task automatic test_e4_commit_loads();
    bring_up();
    configure_run(RUN_LEAD_MIN, RUN_LENGTH);
    write_update_values();
    begin_case("commit without an APB reset", 1'b0);
    commit_and_load("armed commit");
    end_case();
  endtask

  task automatic test_e4_apb_reset();
    int cycle;
    bring_up();
    configure_run(RUN_LEAD_MIN, RUN_LENGTH);
    write_update_values();
    begin_case("first load", 1'b0);
    commit_and_load("first commit");
    end_case();
    begin_case("commit across presetn", 1'b1);
    apb_write(ADDR_COMMIT, {20'd0, SELECT_ALL});
    check_commit(1'b1, "second COMMIT write");
    apb_settle();
    apb_reset_at(pclk_edge + 1);
    check_commit(1'b0, "COMMIT read after the APB reset's push");
    apb_settle();
    cycle = cycle_of(core_edge) + 2;
    occasion_in(cycle);
    expect_load(cycle, 1'b0, "the occasion after the APB reset loaded the lanes");
    check_commit(1'b0, "COMMIT read after the occasion");
    end_case();
  endtask

  // E4: after a read of ID the APB side's word address stays 0, so the push that answers the fetch after rst_n also
  // disarms; a COMMIT written from the first pclk edge after the rst_n release onwards must still arm and load
  localparam int FETCH_PUSH_POSITIONS = 8;

  int fetch_zero_push_edge;
  int fetch_arm_edge;
  int fetch_push_first;
  int fetch_commit_first;

`ifndef CONTROL_GATES
  // the terms of reset_push
  always @(negedge clk_core) begin
    if (dut.u_config.copy === 1'b1 && dut.u_config.operation === 3'd0 && dut.u_config.address === 11'd0) begin
      fetch_zero_push_edge = core_edge;
    end
    if (dut.u_config.commit_event === 1'b1) begin
      fetch_arm_edge = core_edge;
    end
  end
`endif

  task automatic e4_fetch_push_case(input int position);
    int sync_edge;
    int setup_edge;
    int cycle;
    logic [31:0] data;
    string what;
    begin_case($sformatf("COMMIT setup %0d pclk edges after the first", position), 1'b0);
    apb_read(ADDR_ID, data);
    fetch_zero_push_edge = -1;
    fetch_arm_edge = -1;
    core_reset(CORE_RESET_MIN_CYCLES);
    @(negedge pclk);
    setup_edge = pclk_edge + 1 + position;
    sync_edge = core_release_edge + CORE_RELEASE_EDGES + 3;
    sync_edge += (4 - sync_edge % 4) % 4;
    what = $sformatf("r = %0d, COMMIT setup on pclk edge %0d (%0d ps after r)", core_release_edge, setup_edge,
                     pclk_time(setup_edge) - core_time(core_release_edge));
    fork
      apb_write(ADDR_COMMIT, {20'd0, SELECT_ALL}, setup_edge);
      sync_at(sync_edge);
    join
    check_commit(1'b1, {what, ", after the COMMIT write"});
    wait_ready();
    cycle = cycle_of(core_edge) + 2;
    occasion_in(cycle);
    expect_load(cycle, 1'b1, {what, ", occasion"});
    expect_run(run_start(cycle, RUN_LEAD_MIN), RUN_LENGTH, {what, ", occasion"});
    check_commit(1'b0, {what, ", after the load"});
`ifndef CONTROL_GATES
    if (fetch_arm_edge < 0) begin
      fail($sformatf("%s: no commit event", what));
    end else if (fetch_zero_push_edge >= 0 && fetch_zero_push_edge < fetch_arm_edge) begin
      fetch_push_first++;
      $display("note: %s: fetch push at word address 0 copied on edge %0d, COMMIT armed on edge %0d", what,
               fetch_zero_push_edge, fetch_arm_edge);
    end else begin
      fetch_commit_first++;
      $display("note: %s: COMMIT armed on edge %0d, no push at word address 0 before it%s", what, fetch_arm_edge,
               fetch_zero_push_edge >= 0 ? $sformatf(", one on edge %0d", fetch_zero_push_edge) : "");
    end
`endif
    end_case();
  endtask

  task automatic test_e4_fetch_push_after_id();
    bring_up();
    configure_run(RUN_LEAD_MIN, RUN_LENGTH);
    write_update_values();
    fetch_push_first = 0;
    fetch_commit_first = 0;
    for (int position = 0; position < FETCH_PUSH_POSITIONS; position++) begin
      e4_fetch_push_case(position);
    end
`ifndef CONTROL_GATES
    $display("FIGURE fetch_push_first %0d commit_first %0d", fetch_push_first, fetch_commit_first);
    case_name = "all positions";
    if (fetch_push_first == 0) begin
      fail("bench: in no case did the fetch push at word address 0 come before the COMMIT");
    end
`endif
  endtask

  // carrier sources, each beat taken on a clk_div4 edge that finds tvalid and tready high
  bit source_on [4];
  int source_beat [4];
  logic [31:0] source_pattern [4][4];
  logic [3:0] ready_before;

  always @(negedge clk_core) begin
    for (int n = 0; n < 4; n++) begin
      if (source_on[n]) begin
        if (core_edge >= 4 && (core_edge - div_base) % 4 == 0 && axis_tvalid[n] === 1'b1
            && ready_before[n] === 1'b1) begin
          source_beat[n]++;
        end
        axis_tvalid[n] = 1'b1;
        axis_tdata[n] = {source_pattern[n][(2 * source_beat[n] + 1) % 4],
                         source_pattern[n][(2 * source_beat[n]) % 4]};
      end
    end
    ready_before = axis_tready;
  end

  // sample j of the stream is pattern entry j mod 4
  task automatic source_start(input int lane, input logic [31:0] sample0, input logic [31:0] sample1,
                              input logic [31:0] sample2, input logic [31:0] sample3);
    source_pattern[lane][0] = sample0;
    source_pattern[lane][1] = sample1;
    source_pattern[lane][2] = sample2;
    source_pattern[lane][3] = sample3;
    source_beat[lane] = 0;
    source_on[lane] = 1'b1;
  endtask

  task automatic source_stop(input int lane);
    source_on[lane] = 1'b0;
    axis_tvalid[lane] = 1'b0;
    axis_tdata[lane] = '0;
  endtask

  // Access lists, so that the F tests reach the APB master from two call sites. Verilator inlines every task call,
  // and one call site per access took the bench's compile past ten minutes.
  logic [15:0] list_address [32];
  logic [31:0] list_data [32];
  int list_count;

  task automatic list_add(input logic [15:0] address, input logic [31:0] data);
    list_address[list_count] = address;
    list_data[list_count] = data;
    list_count++;
  endtask

  task automatic write_list();
    for (int i = 0; i < list_count; i++) begin
      apb_write(list_address[i], list_data[i]);
    end
    list_count = 0;
  endtask

  task automatic read_list();
    for (int i = 0; i < list_count; i++) begin
      apb_read(list_address[i], list_data[i]);
    end
  endtask

  // F1: GAIN_n written during a run or the next run's lead, against the same runs without the write
  localparam logic [15:0] GAIN_UNITY = 16'h8000;
  localparam logic [15:0] GAIN_HALF = 16'h4000;
  localparam logic [31:0] CONSTANT_SAMPLE = {16'(-9000), 16'(12000)};
  localparam logic [31:0] WORD_UNITY = {16'(-9000), 16'(12000)};
  localparam logic [31:0] WORD_HALF = {16'(-4500), 16'(6000)};
  localparam int KNOWN_LENGTH = 40;
  localparam int KNOWN_WORDS = 34;
  localparam int MAX_WORDS = 4 * KNOWN_LENGTH;
  localparam int FLUSH_EDGES = 400;

  typedef struct {
    int lane;
    int length;
    int gap;
    bit in_lead;
    bit fault_window;
  } gain_case_t;

  gain_case_t gain_cases [$];

  function automatic void add_gain_case(input int lane, input int length, input int gap, input bit in_lead,
                                        input bit fault_window);
    gain_case_t entry;
    entry.lane = lane;
    entry.length = length;
    entry.gap = gap;
    entry.in_lead = in_lead;
    entry.fault_window = fault_window;
    gain_cases.push_back(entry);
  endfunction

  // dac_data words of every run: at 0x8000 throughout, at 0x4000 throughout, and with the write
  localparam int MAX_RUNS = 4;
  localparam int LENGTH_WRITE_PCLK = 8;

  logic [31:0] run_words [3][MAX_RUNS][MAX_WORDS];

  function automatic logic [15:0] gain_address(input int lane);
    return lane_address(lane, 12);
  endfunction

  // each occasion is sampled gap cycles after the first cycle in which the run control is idle again
  function automatic int occasion_spacing(input int length, input int gap);
    return RUN_LEAD_MIN + 1 + length + RUN_TAIL_CYCLES - 1 + gap;
  endfunction

  // The words of a run of one or two samples come from the filters' memory of the run before, since its own
  // samples reach out_data only through the newest taps. A short run therefore follows a run of 40 at once, and
  // RUN_LENGTH changes to the short length during that run.
  function automatic int chain_runs(input int length);
    return length < KNOWN_LENGTH ? 4 : 2;
  endfunction

  function automatic int chain_length(input int length, input int run);
    return (length < KNOWN_LENGTH && run == 0) ? KNOWN_LENGTH : length;
  endfunction

  function automatic int chain_occasion(input int first_cycle, input int length, input int gap, input int run);
    int cycle;
    cycle = first_cycle;
    for (int r = 0; r < run; r++) begin
      cycle += occasion_spacing(chain_length(length, r), gap);
    end
    return cycle;
  endfunction

  // the first setup edge after edge 'after' whose copy lands in cycles first to last, off the cycle's first edge
  function automatic int setup_for_copy(input int after, input int first, input int last);
    int copy_edge;
    for (int setup = after + 1; setup < after + 100; setup++) begin
      coincident = 1'b0;
      copy_edge = core_edge_after(pclk_time(setup)) + COPY_EDGES;
      if (cycle_of(copy_edge) > last) begin
        return -1;
      end
      if (!coincident && (copy_edge - div_base) % 4 != 0 && cycle_of(copy_edge) >= first) begin
        return setup;
      end
    end
    return -1;
  endfunction

  function automatic int length_setup(input int first_cycle, input int length, input int gap);
    if (length >= KNOWN_LENGTH) begin
      return -1;
    end
    return setup_for_copy(pclk_edge + 1, run_start(first_cycle, RUN_LEAD_MIN) + 4,
                          run_start(chain_occasion(first_cycle, length, gap, 1), RUN_LEAD_MIN) - 2);
  endfunction

  task automatic gain_chain(input int lane, input int length, input int gap, input int first_cycle,
                            input int length_edge, input int gain_edge, input int index, input string what);
    int runs;
    int start;
    int rise [MAX_RUNS];
    int fall [MAX_RUNS];
    int dac_first [MAX_RUNS];
    int dac_end [MAX_RUNS];
    int first_edge;
    int last_edge;
    logic [3:0] want_run;
    logic want_dac;
    bit run_bad;
    bit dac_bad;
    runs = chain_runs(length);
    fork
      for (int r = 0; r < runs; r++) begin
        occasion_in(chain_occasion(first_cycle, length, gap, r));
      end
      for (int w = 0; w < 2; w++) begin
        if (w == 0 && length_edge >= 0) begin
          apb_write(ADDR_RUN_LENGTH, length, length_edge);
        end
        if (w == 1 && gain_edge >= 0) begin
          apb_write(gain_address(lane), {16'd0, GAIN_HALF}, gain_edge);
        end
      end
    join
    for (int r = 0; r < runs; r++) begin
      start = run_start(chain_occasion(first_cycle, length, gap, r), RUN_LEAD_MIN);
      rise[r] = cycle_start(start) + 1;
      fall[r] = cycle_start(start + chain_length(length, r) + RUN_TAIL_CYCLES) + 1;
      dac_first[r] = cycle_start(start + 3) + LANE_LATENCY + COMBINER_EDGES;
      dac_end[r] = dac_first[r] + 4 * chain_length(length, r);
    end
    first_edge = rise[0] - 8;
    last_edge = dac_end[runs - 1] + 8;
    wait_core(last_edge + 4);
    run_bad = 1'b0;
    dac_bad = 1'b0;
    for (int e = first_edge; e < last_edge; e++) begin
      want_run = 4'h0;
      want_dac = 1'b0;
      for (int r = 0; r < runs; r++) begin
        if (e >= rise[r] && e < fall[r]) begin
          want_run = 4'(1 << lane);
        end
        if (e >= dac_first[r] && e < dac_end[r]) begin
          want_dac = 1'b1;
        end
      end
      if (!run_bad && trace_run[e % TRACE] !== want_run) begin
        fail($sformatf("%s: lane run pins %b on edge %0d, expected %b (%0d runs from edge %0d)", what,
                       trace_run[e % TRACE], e, want_run, runs, rise[0]));
        run_bad = 1'b1;
      end
      if (!dac_bad && trace_dac[e % TRACE] !== want_dac) begin
        fail($sformatf("%s: dac_valid %b on edge %0d, expected %b (%0d runs from edge %0d)", what,
                       trace_dac[e % TRACE], e, want_dac, runs, dac_first[0]));
        dac_bad = 1'b1;
      end
    end
    for (int r = 0; r < runs; r++) begin
      for (int w = 0; w < dac_end[r] - dac_first[r]; w++) begin
        run_words[index][r][w] = trace_data[(dac_first[r] + w) % TRACE];
      end
    end
    wait_core_cycles(FLUSH_EDGES);
  endtask

  // a run of the chain with the write against the same run of a reference chain, or its last words against the
  // constant input's word
  task automatic compare_words(input int run, input int length, input int index, input logic [31:0] word,
                               input string reference, input string what);
    int first;
    int count;
    int from;
    logic [31:0] want;
    first = -1;
    count = 0;
    from = index < 0 ? 4 * length - KNOWN_WORDS : 0;
    for (int w = from; w < 4 * length; w++) begin
      want = index < 0 ? word : run_words[index][run][w];
      if (run_words[2][run][w] !== want) begin
        if (first < 0) begin
          first = w;
        end
        count++;
      end
    end
    if (count > 0) begin
      want = index < 0 ? word : run_words[index][run][first];
      fail($sformatf("%s: dac_data word %0d of run %0d is %08h, %08h in the %s (%0d of %0d words differ)", what,
                     first, run, run_words[2][run][first], want, reference, count, 4 * length - from));
    end
  endtask

  // the copy lands in the middle of run before_change, or two cycles before the start of the run after it
  task automatic gain_case(input gain_case_t setting);
    int runs;
    int before_change;
    int target;
    int gain_edge;
    int length_edge;
    int copy_edge;
    int first_cycle;
    int nonzero;
    int words;
    string what;
    begin_case($sformatf("lane %0d length %0d gap %0d, write in the %s", setting.lane, setting.length, setting.gap,
                         setting.in_lead ? string'("next run's lead") : string'("run")), setting.fault_window);
    runs = chain_runs(setting.length);
    before_change = runs / 2 - 1;
    if (setting.in_lead) begin
      target = run_start(chain_occasion(0, setting.length, setting.gap, before_change + 1), RUN_LEAD_MIN) - 2;
    end else begin
      target = run_start(chain_occasion(0, setting.length, setting.gap, before_change), RUN_LEAD_MIN)
               + (setting.length + 2) / 2;
    end
    for (int index = 0; index < 3; index++) begin
      list_add(ADDR_STATUS, 32'h3f);
      list_add(ADDR_CTRL, {28'd0, 4'(1 << setting.lane)});
      list_add(ADDR_RUN_LENGTH, chain_length(setting.length, 0));
      list_add(gain_address(setting.lane), {16'd0, index == 1 ? GAIN_HALF : GAIN_UNITY});
      write_list();
      apb_settle();
      gain_edge = -1;
      first_cycle = cycle_of(core_edge) + 3;
      length_edge = length_setup(first_cycle, setting.length, setting.gap);
      what = index == 0 ? "runs at GAIN 0x8000" : "runs at GAIN 0x4000";
      if (index == 2) begin
        gain_edge = pclk_edge + 2;
        forever begin
          coincident = 1'b0;
          copy_edge = core_edge_after(pclk_time(gain_edge)) + COPY_EDGES;
          first_cycle = cycle_of(copy_edge) - target;
          if (!coincident && (copy_edge - div_base) % 4 != 0 && cycle_start(first_cycle) > core_edge + 8) begin
            length_edge = length_setup(first_cycle, setting.length, setting.gap);
            if (setting.length >= KNOWN_LENGTH
                || (length_edge >= 0 && length_edge + LENGTH_WRITE_PCLK <= gain_edge)) begin
              break;
            end
          end
          gain_edge++;
        end
        what = $sformatf("GAIN_%0d = 0x4000 copied on edge %0d, runs %0d and %0d start on edges %0d and %0d",
                         setting.lane, copy_edge, before_change, before_change + 1,
                         cycle_start(run_start(chain_occasion(first_cycle, setting.length, setting.gap,
                                                              before_change), RUN_LEAD_MIN)),
                         cycle_start(run_start(chain_occasion(first_cycle, setting.length, setting.gap,
                                                              before_change + 1), RUN_LEAD_MIN)));
      end
      if (setting.length < KNOWN_LENGTH && length_edge < 0) begin
        fail($sformatf("bench: no setup edge lands RUN_LENGTH in run 0 of the %s", what));
      end
      gain_chain(setting.lane, setting.length, setting.gap, first_cycle, length_edge, gain_edge, index, what);
    end
`ifndef CONTROL_GATES
    if (gain_change_edge != copy_edge) begin
      fail($sformatf("bench: GAIN_%0d copied on edge %0d, predicted %0d", setting.lane, gain_change_edge, copy_edge));
    end
`endif
    words = 4 * setting.length;
    nonzero = 0;
    for (int w = 0; w < words; w++) begin
      nonzero += run_words[0][before_change][w] != 32'd0;
    end
    $display("note: %s: %0d of the %0d words of run %0d are not zero, the last %08h, and run %0d ends with %08h",
             what, nonzero, words, before_change, run_words[2][before_change][words - 1], before_change + 1,
             run_words[2][before_change + 1][words - 1]);
    if (nonzero == 0) begin
      fail($sformatf("bench: every dac_data word of run %0d is zero, so its gain is not seen", before_change));
    end
    for (int r = 0; r < runs; r++) begin
      compare_words(r, chain_length(setting.length, r), r <= before_change ? 0 : 1, '0,
                    r <= before_change ? string'("runs without the write") : string'("runs at 0x4000 throughout"),
                    what);
    end
    if (setting.length >= KNOWN_LENGTH) begin
      compare_words(before_change, setting.length, -1, WORD_UNITY, "constant input at 0x8000", what);
      compare_words(before_change + 1, setting.length, -1, WORD_HALF, "constant input at 0x4000", what);
    end
    check_status(32'h0, 32'hf, $sformatf("%s: underflow flags, so a slot found no sample", what));
    end_case();
  endtask

  task automatic run_gain_cases();
    bring_up();
    configure_run(RUN_LEAD_MIN, RUN_LENGTH);
    for (int n = 0; n < 4; n++) begin
      source_start(n, CONSTANT_SAMPLE, CONSTANT_SAMPLE, CONSTANT_SAMPLE, CONSTANT_SAMPLE);
    end
    apb_settle();
    foreach (gain_cases[i]) begin
      gain_case(gain_cases[i]);
    end
  endtask

  task automatic test_f1_issue();
    add_gain_case(0, KNOWN_LENGTH, 0, 1'b0, 1'b1);
    add_gain_case(0, KNOWN_LENGTH, 0, 1'b1, 1'b1);
    add_gain_case(2, KNOWN_LENGTH, 0, 1'b0, 1'b1);
    add_gain_case(2, KNOWN_LENGTH, 0, 1'b1, 1'b1);
    run_gain_cases();
  endtask

  task automatic test_f1_short();
    for (int length = 1; length <= 2; length++) begin
      add_gain_case(1, length, 0, 1'b0, 1'b1);
      add_gain_case(1, length, 0, 1'b1, 1'b1);
      add_gain_case(3, length, 0, 1'b0, 1'b1);
      add_gain_case(3, length, 0, 1'b1, 1'b1);
    end
    run_gain_cases();
  endtask

  // from a gap of about 9 cycles on, the first run's samples have left the gain trim when the second run starts,
  // so the gap 16 cases pass whether or not the lane keeps each run's gain
  task automatic test_f1_gap();
    add_gain_case(1, KNOWN_LENGTH, 1, 1'b0, 1'b1);
    add_gain_case(1, KNOWN_LENGTH, 3, 1'b0, 1'b1);
    add_gain_case(3, KNOWN_LENGTH, 6, 1'b0, 1'b1);
    add_gain_case(3, KNOWN_LENGTH, 2, 1'b1, 1'b1);
    add_gain_case(1, 2, 5, 1'b1, 1'b1);
    add_gain_case(1, KNOWN_LENGTH, 16, 1'b0, 1'b0);
    add_gain_case(3, KNOWN_LENGTH, 16, 1'b1, 1'b0);
    run_gain_cases();
  endtask

  // F2: loop windows whose prompt reference samples are all zero
  localparam logic [15:0] ADDR_LOOP_WINDOW = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_DELAY = 16'h0014;
  localparam logic [15:0] ADDR_LOOP_GAIN = 16'h0018;
  localparam logic [15:0] ADDR_REF_CAPTURE = 16'h1800;
  localparam int STATUS_ZERO_DENOMINATOR = 5;
  localparam int STATUS_CAPTURE_VALID = 8;
  localparam int LOOP_LAG = 150;
  localparam int FEEDBACK_SCALE = 3000;
  localparam int CAPTURE_CHECKED = 16;
  localparam logic [31:0] SAMPLE_A = {16'(-9000), 16'(12000)};
  localparam logic [31:0] SAMPLE_B = {16'(6000), 16'(-20000)};
  localparam logic [31:0] SAMPLE_SMALL = {16'(-500), 16'(700)};

  typedef struct {
    int lane;
    int window;
    int length;
    logic [15:0] gain;
    bit zero_prompt;
    int phase;
    logic [31:0] phase_preset;
    logic [23:0] delay_preset;
    bit fault_window;
  } loop_case_t;

  loop_case_t loop_cases [$];

  function automatic void add_loop_case(input int lane, input int window, input int length, input logic [15:0] gain,
                                        input bit zero_prompt, input int phase, input logic [31:0] phase_preset,
                                        input logic [23:0] delay_preset, input bit fault_window);
    loop_case_t entry;
    entry.lane = lane;
    entry.window = window;
    entry.length = length;
    entry.gain = gain;
    entry.zero_prompt = zero_prompt;
    entry.phase = phase;
    entry.phase_preset = phase_preset;
    entry.delay_preset = delay_preset;
    entry.fault_window = fault_window;
    loop_cases.push_back(entry);
  endfunction

  function automatic int quantize(input logic [15:0] value);
    int rounded;
    rounded = (int'($signed(value)) + 2048) >>> 12;
    return rounded > 7 ? 7 : (rounded < -8 ? -8 : rounded);
  endfunction

  function automatic logic [7:0] reference_byte(input logic [31:0] sample);
    return {4'(quantize(sample[31:16])), 4'(quantize(sample[15:0]))};
  endfunction

  // 3000 times the late reference sample, or with rotate 3000 times it multiplied by (2 + j)
  bit feedback_on;
  bit feedback_rotate;
  int feedback_lane;
  int feedback_start;
  int feedback_length;
  int feedback_phase;

  function automatic logic [31:0] feedback_word(input logic [31:0] late);
    int i;
    int q;
    i = quantize(late[15:0]);
    q = quantize(late[31:16]);
    if (feedback_rotate) begin
      return {16'(FEEDBACK_SCALE * (i + 2 * q)), 16'(FEEDBACK_SCALE * (2 * i - q))};
    end
    return {16'(FEEDBACK_SCALE * q), 16'(FEEDBACK_SCALE * i)};
  endfunction

  // fb_data driven in cycle c is at feedback_data in cycle c + 1 and meets the prompt reference of cycle c + 1 - D,
  // and the buffer output register holds sample j of a run with first slot S in cycle S + 1 + j
  always @(negedge clk_core) begin
    if (feedback_on && core_edge >= 4 && (core_edge - div_base) % 4 == 0) begin
      int prompt;
      prompt = cycle_of(core_edge) - LOOP_LAG - feedback_start;
      if (prompt >= 1 && prompt <= feedback_length - 2 && prompt % 4 == feedback_phase) begin
        fb_valid = 1'b1;
        fb_data = feedback_word(source_pattern[feedback_lane][(prompt - 1) % 4]);
      end else begin
        fb_valid = 1'b0;
        fb_data = '0;
      end
    end
  end

  // loads at the pins of the observed lane
  bit strobe_record;
  int strobe_lane;
  int strobe_edges [$];
  logic [31:0] strobe_phases [$];
  logic [23:0] strobe_delays [$];

  function automatic logic lane_strobe(input int lane);
    case (lane)
      0: return dut.u_lane0.upd_strobe;
      1: return dut.u_lane1.upd_strobe;
      2: return dut.u_lane2.upd_strobe;
      default: return dut.u_lane3.upd_strobe;
    endcase
  endfunction

  always @(negedge clk_core) begin
    if (strobe_record && core_edge >= 0 && lane_strobe(strobe_lane) === 1'b1) begin
      strobe_edges.push_back(core_edge);
      strobe_phases.push_back(lane_phase(strobe_lane));
      strobe_delays.push_back(lane_delay(strobe_lane));
    end
  end

  // loop filter terms, where a shift of 15 turns the term off
  function automatic logic [31:0] phase_term(input logic [15:0] error, input int shift);
    logic signed [31:0] scaled;
    if (shift == 15) begin
      return '0;
    end
    scaled = {error, 16'd0};
    return 32'(scaled >>> shift);
  endfunction

  function automatic int delay_term(input logic [15:0] error, input int shift);
    int scaled;
    if (shift == 15) begin
      return 0;
    end
    scaled = int'($signed(error)) * 64;
    if (shift == 0) begin
      return scaled;
    end
    return (scaled + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic logic [23:0] delay_saturate(input int value);
    return value < 0 ? 24'd0 : (value > 24'hff_ffff ? 24'hff_ffff : 24'(value));
  endfunction

  // f times the conjugate of the quantized reference r
  function automatic real product_re(input logic [31:0] f, input logic [31:0] r);
    return real'($signed(f[15:0])) * quantize(r[15:0]) + real'($signed(f[31:16])) * quantize(r[31:16]);
  endfunction

  function automatic real product_im(input logic [31:0] f, input logic [31:0] r);
    return real'($signed(f[31:16])) * quantize(r[15:0]) - real'($signed(f[15:0])) * quantize(r[31:16]);
  endfunction

  // With zero_prompt the stream is A, small, B, small, and feedback comes only where the prompt sample is small.
  // Otherwise the stream is A throughout and the feedback is rotated.
  task automatic loop_case(input loop_case_t setting);
    int lane;
    int occasion_cycle;
    int start;
    int count;
    int checked;
    logic [31:0] estimate;
    logic [31:0] loop_phase;
    logic [23:0] loop_delay;
    logic [31:0] status;
    logic [15:0] used_error;
    logic [31:0] late;
    logic [31:0] early;
    logic [31:0] prompt;
    logic [31:0] feedback;
    logic [31:0] phase_state;
    logic [23:0] delay_state;
    logic [31:0] want_phase;
    logic [23:0] want_delay;
    real early_norm;
    real late_norm;
    real angle;
    real discriminator;
    bit load_bad;
    string name;
    lane = setting.lane;
    name = $sformatf("lane %0d window %0d LOOP_GAIN %04h, prompt sample not zero", lane, setting.window,
                     setting.gain);
    if (setting.zero_prompt) begin
      name = $sformatf("lane %0d window %0d LOOP_GAIN %04h, prompt sample zero, late sample %0d mod 4", lane,
                       setting.window, setting.gain, (setting.phase + 3) % 4);
    end
    begin_case(name, setting.fault_window);
    for (int n = 0; n < 4; n++) begin
      source_stop(n);
    end
    core_restart();
    if (setting.zero_prompt) begin
      source_start(lane, SAMPLE_A, SAMPLE_SMALL, SAMPLE_B, SAMPLE_SMALL);
    end else begin
      source_start(lane, SAMPLE_A, SAMPLE_A, SAMPLE_A, SAMPLE_A);
    end
    feedback_lane = lane;
    feedback_rotate = !setting.zero_prompt;
    feedback_length = setting.length;
    feedback_phase = setting.phase;
    list_add(ADDR_CTRL, {25'd0, 1'b1, 2'(lane), 4'(1 << lane)});
    list_add(ADDR_RUN_LEAD, RUN_LEAD_MIN);
    list_add(ADDR_RUN_LENGTH, setting.length);
    list_add(ADDR_LOOP_WINDOW, setting.window);
    list_add(ADDR_LOOP_DELAY, LOOP_LAG);
    list_add(ADDR_LOOP_GAIN, {16'd0, setting.gain});
    list_add(lane_address(lane, 4), setting.phase_preset);
    list_add(lane_address(lane, 8), {8'd0, setting.delay_preset});
    list_add(ADDR_COMMIT, {20'd0, 12'(3'b110 << (3 * lane))});
    write_list();
    apb_settle();

    occasion_cycle = cycle_of(core_edge) + 2;
    start = run_start(occasion_cycle, RUN_LEAD_MIN);
    feedback_start = start;
    feedback_on = 1'b1;
    strobe_lane = lane;
    strobe_edges.delete();
    strobe_phases.delete();
    strobe_delays.delete();
    strobe_record = 1'b1;
    occasion_in(occasion_cycle);
    wait_core(cycle_start(start + LOOP_LAG + setting.length + 20));
    feedback_on = 1'b0;
    fb_valid = 1'b0;
    fb_data = '0;
    strobe_record = 1'b0;
    source_stop(lane);

    // registers, then the captured window
    checked = setting.window < CAPTURE_CHECKED ? setting.window : CAPTURE_CHECKED;
    list_add(lane_address(lane, 24), '0);
    list_add(lane_address(lane, 16), '0);
    list_add(lane_address(lane, 20), '0);
    list_add(ADDR_STATUS, '0);
    for (int k = 0; k < checked; k++) begin
      list_add(ADDR_FB_CAPTURE + 16'(4 * k), '0);
    end
    for (int k = 0; k < checked; k += 4) begin
      list_add(ADDR_REF_CAPTURE + 16'(k), '0);
    end
    read_list();
    estimate = list_data[0];
    loop_phase = list_data[1];
    loop_delay = list_data[2][23:0];
    status = list_data[3];

    // expected estimate
    late = source_pattern[lane][(setting.phase + 3) % 4];
    early = source_pattern[lane][(setting.phase + 1) % 4];
    prompt = source_pattern[lane][setting.phase];
    feedback = feedback_word(late);
    early_norm = product_re(feedback, early) ** 2 + product_im(feedback, early) ** 2;
    late_norm = product_re(feedback, late) ** 2 + product_im(feedback, late) ** 2;
    discriminator = (late_norm - early_norm) / (late_norm + early_norm) * 32768.0;
    angle = 0.0;
    if (!setting.zero_prompt) begin
      angle = $atan2(product_im(feedback, prompt), product_re(feedback, prompt)) / (2.0 * 3.14159265358979)
              * 65536.0;
    end
    if (setting.zero_prompt && estimate[15:0] !== 16'd0) begin
      fail($sformatf("ESTIMATE_%0d phase error %0d (%04h) after windows whose prompt sum is zero, 0 expected", lane,
                     $signed(estimate[15:0]), estimate[15:0]));
    end
    if (!setting.zero_prompt && ($signed(estimate[15:0]) > angle + 8.0 || $signed(estimate[15:0]) < angle - 8.0))
    begin
      fail($sformatf("ESTIMATE_%0d phase error %0d, the angle of P is %0.1f", lane,
                     $signed(estimate[15:0]), angle));
    end
    if ($signed(estimate[31:16]) > discriminator + 64.0 || $signed(estimate[31:16]) < discriminator - 64.0) begin
      fail($sformatf("ESTIMATE_%0d delay error %0d, the discriminator gives %0.1f", lane,
                     $signed(estimate[31:16]), discriminator));
    end

    // the commit load, then one load per window from the filter's state
    count = strobe_edges.size() - 1;
    if (count < 0 || strobe_edges[0] != cycle_start(occasion_cycle) + UPDATE_PIN_EDGES
        || strobe_phases[0] !== setting.phase_preset || strobe_delays[0] !== setting.delay_preset) begin
      fail($sformatf("no commit load of phase %08h and delay %06h at lane %0d's pins on edge %0d",
                     setting.phase_preset, setting.delay_preset, lane, cycle_start(occasion_cycle) + UPDATE_PIN_EDGES));
    end
    if (count < 2) begin
      fail($sformatf("%0d loop loads during the run, at least 2 expected", count));
    end
    used_error = setting.zero_prompt ? 16'd0 : estimate[15:0];
    load_bad = 1'b0;
    phase_state = setting.phase_preset;
    delay_state = setting.delay_preset;
    for (int m = 1; m <= count; m++) begin
      phase_state = phase_state - phase_term(used_error, int'(setting.gain[7:4]));
      delay_state = delay_saturate(int'(delay_state) - delay_term(estimate[31:16], int'(setting.gain[15:12])));
      want_phase = phase_state - phase_term(used_error, int'(setting.gain[3:0]));
      want_delay = delay_saturate(int'(delay_state) - delay_term(estimate[31:16], int'(setting.gain[11:8])));
      if (!load_bad && (strobe_phases[m] !== want_phase || strobe_delays[m] !== want_delay)) begin
        fail($sformatf("loop load %0d on edge %0d sent phase %08h and delay %06h, expected %08h and %06h", m,
                       strobe_edges[m], strobe_phases[m], strobe_delays[m], want_phase, want_delay));
        load_bad = 1'b1;
      end
    end
    if (loop_phase !== phase_state) begin
      fail($sformatf("LOOP_PHASE_%0d reads %08h after %0d windows, expected %08h", lane, loop_phase,
                     count, phase_state));
    end
    if (loop_delay !== delay_state) begin
      fail($sformatf("LOOP_DELAY_%0d reads %06h after %0d windows, expected %06h", lane, loop_delay,
                     count, delay_state));
    end

    // the captured window shows that the feedback met the intended reference samples
    if (status[3:0] !== 4'd0) begin
      fail($sformatf("underflow flags %b, so a slot found no sample", status[3:0]));
    end
    if (status[STATUS_ZERO_DENOMINATOR] !== 1'b0) begin
      fail("STATUS.zero_denominator set, but the late sum is not zero");
    end
    if (status[STATUS_CAPTURE_VALID] !== 1'b1) begin
      fail("STATUS.capture_valid 0 after the windows");
    end else begin
      for (int k = 0; k < checked; k++) begin
        if (list_data[4 + k] !== feedback) begin
          fail($sformatf("FB_CAPTURE sample %0d is %08h, the feedback driven is %08h", k, list_data[4 + k],
                         feedback));
          break;
        end
      end
      for (int k = 0; k < checked; k++) begin
        if (list_data[4 + checked + k / 4][8 * (k % 4) +: 8] !== reference_byte(prompt)) begin
          fail($sformatf("REF_CAPTURE sample %0d is %02h, the prompt sample %08h gives %02h", k,
                         list_data[4 + checked + k / 4][8 * (k % 4) +: 8], prompt, reference_byte(prompt)));
          break;
        end
      end
    end
    list_count = 0;
    end_case();
  endtask

  task automatic run_loop_cases();
    bring_up();
    foreach (loop_cases[i]) begin
      loop_case(loop_cases[i]);
    end
  endtask

  task automatic test_f2_zero_prompt();
    add_loop_case(2, 1, 1400, 16'h6f4f, 1'b1, 1, 32'h1234_5678, 24'h40_0000, 1'b1);
    add_loop_case(0, 1, 1400, 16'h3502, 1'b1, 3, 32'h0000_0000, 24'h60_0000, 1'b1);
    add_loop_case(3, 1, 1400, 16'hffef, 1'b1, 1, 32'h8000_0000, 24'h10_0000, 1'b1);
    add_loop_case(1, 1, 1400, 16'h6f48, 1'b0, 1, 32'h0100_0000, 24'h40_0000, 1'b0);
    run_loop_cases();
  endtask

  task automatic test_f2_windows();
    add_loop_case(2, 8, 1400, 16'h6f4f, 1'b1, 1, 32'hfedc_ba98, 24'h40_0000, 1'b1);
    add_loop_case(1, 512, 5200, 16'h5f3f, 1'b1, 3, 32'h2000_0000, 24'h50_0000, 1'b1);
    add_loop_case(0, 8, 1400, 16'h6f48, 1'b0, 1, 32'h0000_0000, 24'h40_0000, 1'b0);
    run_loop_cases();
  endtask

  // reset length: clk_core edges on which reset_top is high, for rst_n pulses of the minimum length and longer
  int required_edges;
  int div4_reset_edges;

`ifndef CONTROL_GATES
  always @(posedge dut.clk_div4_free) begin
    if (dut.reset_top === 1'b1) begin
      div4_reset_edges++;
    end
  end
`endif

  task automatic reset_pulse_measure(input int phase, input longint offset_ps, input longint length_ps, output int seen,
                                     output int lane_seen, output int first_after_h, output int last_after_r,
                                     output int r_after_h);
    int start_edge;
    int hold_edge;
    int release_edge;
    int first_seen;
    int last_seen;
    longint fall_ps;
    start_edge = core_edge + 4 + phase;
    wait_core(start_edge);
    fall_ps = core_time(start_edge + 1) + offset_ps;
    #((fall_ps - now_ps()) / 1000.0);
    rst_n = 1'b0;
    #(length_ps / 1000.0);
    rst_n = 1'b1;
    coincident = 1'b0;
    hold_edge = core_edge_after(fall_ps);
    release_edge = core_edge_after(fall_ps + length_ps);
    if (coincident) begin
      fail("bench: an rst_n edge meets a clk_core edge");
    end
    seen = 0;
    lane_seen = 0;
    div4_reset_edges = 0;
    first_seen = -1;
    last_seen = -1;
    while (core_edge < release_edge + 40) begin
      @(negedge clk_core);
`ifndef CONTROL_GATES
      // the value that the next rising edge takes
      if (dut.reset_top === 1'b1) begin
        seen++;
        if (first_seen < 0) begin
          first_seen = core_edge + 1;
        end
        last_seen = core_edge + 1;
      end
      if ({dut.u_lane3.reset, dut.u_lane2.reset, dut.u_lane1.reset, dut.u_lane0.reset} === 4'hf) begin
        lane_seen++;
      end else if ({dut.u_lane3.reset, dut.u_lane2.reset, dut.u_lane1.reset, dut.u_lane0.reset} !== 4'h0) begin
        fail("the four lanes' resets differ");
      end
`endif
    end
    first_after_h = first_seen - hold_edge;
    last_after_r = last_seen - release_edge;
    r_after_h = release_edge - hold_edge;
  endtask

  // each pulse at five points of a clk_core period and in each of the four phases of the divider
  task automatic measure_pulses(input longint length_ps, output int minimum, output int div4_minimum);
    longint offsets [5] = '{20, 235, 470, 700, 920};
    int seen;
    int lane_seen;
    int first_after_h;
    int last_after_r;
    int r_after_h;
    minimum = 1 << 30;
    div4_minimum = 1 << 30;
    for (int phase = 0; phase < 4; phase++) begin
      foreach (offsets[i]) begin
        reset_pulse_measure(phase, offsets[i], length_ps, seen, lane_seen, first_after_h, last_after_r, r_after_h);
        $display({"rst_n low %0d ps from %0d ps after an edge, phase %0d: r = h + %0d, reset_top seen on edges ",
                  "h + %0d to r + %0d, %0d edges, lanes' reset %0d edges, %0d clk_div4 edges"},
                 length_ps, offsets[i], phase, r_after_h, first_after_h, last_after_r, seen, lane_seen,
                 div4_reset_edges);
        if (seen == 0) begin
          fail("reset_top never seen high");
        end
        if (lane_seen != seen) begin
          fail($sformatf("the lanes' registers saw reset on %0d edges, the top's on %0d", lane_seen, seen));
        end
        if (seen < minimum) begin
          minimum = seen;
        end
        if (div4_reset_edges < div4_minimum) begin
          div4_minimum = div4_reset_edges;
        end
        wait_core_cycles(60);
      end
    end
  endtask

  task automatic test_reset_length();
    int minimum;
    int div4_minimum;
    int longer;
    int div4_longer;
    bring_up();
    begin_case("minimum rst_n", 1'b1);
    measure_pulses(CORE_RESET_MIN_CYCLES * CORE_PERIOD_PS, minimum, div4_minimum);
    $display("FIGURE reset_top_edges_min %0d", minimum);
    $display("FIGURE reset_clk_div4_edges_min %0d", div4_minimum);
    if (minimum < required_edges) begin
      fail($sformatf("reset_top held for %0d clk_core edges at the minimum rst_n, fewer than %0d", minimum,
                     required_edges));
    end
    end_case();
    begin_case("longer rst_n", 1'b0);
    measure_pulses(3 * CORE_PERIOD_PS - 1, longer, div4_longer);
    if (longer < minimum) begin
      fail($sformatf("a longer rst_n gave %0d edges, fewer than the minimum's %0d", longer, minimum));
    end
    end_case();
  endtask

  // run
  initial begin
    errors = 0;
    cases_run = 0;
    div_base = 0;
    core_release_edge = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    sync_in = 1'b0;
    prs_occasion = 1'b0;
    fb_valid = 1'b0;
    fb_data = '0;
    for (int n = 0; n < 4; n++) begin
      axis_tvalid[n] = 1'b0;
      axis_tdata[n] = '0;
    end
    apb_idle();
    test_name = "";
    case_name = "setup";
    required_edges = CROSSING_NEED_EDGES;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("required_edges=%d", required_edges));
    #2;
    case (test_name)
      "e1_length_lead4": test_e1_length(4, 1'b1);
      "e1_length_lead100": test_e1_length(100, 1'b0);
      "e1_apb_reset_lead4": test_e1_apb_reset(4);
      "e1_apb_reset_lead100": test_e1_apb_reset(100);
      "e2_first_sync": test_e2();
      "e4_apb_reset": test_e4_apb_reset();
      "e4_commit_loads": test_e4_commit_loads();
      "e4_fetch_push_after_id": test_e4_fetch_push_after_id();
      "f1_gain_issue": test_f1_issue();
      "f1_gain_short": test_f1_short();
      "f1_gain_gap": test_f1_gap();
      "f2_zero_prompt": test_f2_zero_prompt();
      "f2_zero_prompt_windows": test_f2_windows();
`ifndef CONTROL_GATES
      "reset_length": test_reset_length();
`endif
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("%0d cases, %0d errors", cases_run, errors);
    if (errors == 0 && cases_run > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    realtime limit_ns;
    limit_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
