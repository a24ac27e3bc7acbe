`timescale 1ns/1ps

module prstx_tb;

  localparam int MAX_DIV4 = 16384;
  localparam int MAX_CORE = 4 * MAX_DIV4;
  localparam int MAX_APB = 4096;
  localparam int MAX_PROBE = 64;

  // reset, sync and pipeline figures of the specification
  localparam int CORE_RESET_MIN_CYCLES = 2;
  localparam int APB_RESET_MIN_CYCLES = 2;
  localparam int CORE_RESET_ENTRY_EDGES = 8;
  localparam int DAC_GATE_EDGES = 4;
  localparam int CORE_RESET_RELEASE_EDGES = 25;
  localparam int APB_RESET_RELEASE_CYCLES = 1;
  localparam int SYNC_FIRST_TAKE_EDGES = 8;
  localparam int SYNC_FIRST_BEAT_EDGES = 12;
  localparam int SYNC_QUIET_EDGES = 4;
  localparam int FLUSH_END_EDGES = 270;
  localparam int RUN_LEAD_MIN = 4;
  localparam int RUN_TAIL_CYCLES = 2;
  localparam int RUN_STOP_EDGES = 266;
  localparam int CLEAR_EDGES = 3;
  localparam int OCCASION_TO_UPDATE_EDGES = 1;
  localparam int LANDING_TO_DAC_EDGES = 23;
  localparam int IDLE_SETTLE_EDGES = 600;
  localparam int HANDSHAKE_EDGES = 48;
  localparam int ALIGN_SETTLE_EDGES = 400;

  localparam logic [31:0] CTRL_RESET = 32'h0;
  localparam logic [31:0] RUN_LEAD_RESET = 32'h0;
  localparam logic [31:0] RUN_LENGTH_RESET = 32'h0;
  localparam logic [31:0] LOOP_WINDOW_RESET = 32'h200;
  localparam logic [31:0] LOOP_DELAY_RESET = 32'h0;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0;
  localparam logic [31:0] GAIN_RESET = 32'h8000;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_RUN_LEAD = 16'h0008;
  localparam logic [15:0] ADDR_RUN_LENGTH = 16'h000C;
  localparam logic [15:0] ADDR_LOOP_WINDOW = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_DELAY = 16'h0014;
  localparam logic [15:0] ADDR_LOOP_GAIN = 16'h0018;
  localparam logic [15:0] ADDR_COMMIT = 16'h001C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h5052_5354;

  localparam int STATUS_SYNC_ERROR = 4;
  localparam int STATUS_CONFIG_VALID = 9;
  localparam int STATUS_ALIGNED = 10;
  localparam logic [31:0] STATUS_SYNC_ERROR_MASK = 32'h1 << STATUS_SYNC_ERROR;
  localparam logic [31:0] STATUS_CONFIG_VALID_MASK = 32'h1 << STATUS_CONFIG_VALID;
  localparam logic [31:0] STATUS_ALIGNED_MASK = 32'h1 << STATUS_ALIGNED;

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
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string test_name;
  longint core_period_ps;
  int skew_edges;
  bit neighbour_keeps_phase;
  string cases_dir;
  int seed;
  real period_ns;
  realtime core_high;
  realtime core_low;
  realtime pclk_offset;
  int errors;
  int mismatches;
  int read_count;
  int read_mismatches;
  int tready_unknown_edges;
  int core_reset_cycles;
  int apb_reset_cycles;
  int error_print_limit;

  initial begin
    test_name = "workload";
    cases_dir = "tests/cases";
    seed = 1;
    period_ns = 0.941;
    errors = 0;
    mismatches = 0;
    read_count = 0;
    read_mismatches = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    error_print_limit = 40;
    void'($value$plusargs("error_print_limit=%d", error_print_limit));
    core_reset_cycles = CORE_RESET_MIN_CYCLES;
    apb_reset_cycles = APB_RESET_MIN_CYCLES;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    // bad inputs for the bench itself
    skew_edges = 0;
    void'($value$plusargs("skew_edges=%d", skew_edges));
    neighbour_keeps_phase = $test$plusargs("neighbour_keeps_phase");
    void'($urandom(seed));
    div_base = seed % 4;
    previous_base = div_base;
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    pclk_offset = ($urandom % 9973) / 1000.0 + 0.013;
  end

  // clocks
  int edge_index;
  int pclk_index;

  initial begin
    clk_core = 1'b0;
    edge_index = -1;
    #0.5;
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  always @(posedge clk_core) begin
    edge_index <= edge_index + 1;
  end

  initial begin
    pclk = 1'b0;
    #1;
    #(pclk_offset);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // clock edges on their periods
  localparam longint PCLK_PERIOD_PS = 10000;
  longint core_first_ps;
  longint pclk_first_ps;

  // through a variable, because Verilator takes $realtime in whole units inside a longer expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  always @(posedge clk_core) begin
    if (edge_index < 0) begin
      core_first_ps = now_ps();
    end else if (now_ps() != core_first_ps + longint'(edge_index + 1) * core_period_ps) begin
      fail($sformatf("clk_core edge %0d off its period", edge_index + 1));
    end
  end

  always @(posedge pclk) begin
    if (pclk_index == 0) begin
      pclk_first_ps = now_ps();
    end else if (now_ps() != pclk_first_ps + longint'(pclk_index) * PCLK_PERIOD_PS) begin
      fail($sformatf("pclk edge %0d off its period", pclk_index + 1));
    end
  end

  task automatic fail(input string message, input bit always_print = 1'b0);
    errors++;
    if (errors <= error_print_limit || always_print) begin
      $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
    end
  endtask

  task automatic finish_run();
    if (tready_unknown_edges > 0) begin
      $display("note: tready unknown before %0d edges with the core in reset", tready_unknown_edges);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  realtime watchdog_ns;

  initial begin
    watchdog_ns = 1.5e5;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  // neighbours' clk_div4
  // The L1 and the observation receiver restart their count on the edge that samples sync_in high, so their next
  // clk_div4 edge is 4 edges later. They never look at the block's divider.
  int div_base;
  int previous_base;
  int last_sync_edge;
  bit last_sync_in_phase;
  int last_sync_offset;

  function automatic bit is_div4_edge(input int edge_number);
    if (edge_number > last_sync_edge) begin
      return ((edge_number - div_base) % 4 + 4) % 4 == 0;
    end
    if (edge_number == last_sync_edge) begin
      return last_sync_in_phase;
    end
    return ((edge_number - previous_base) % 4 + 4) % 4 == 0;
  endfunction

  always @(posedge clk_core) begin
    if (sync_in === 1'b1 && !neighbour_keeps_phase) begin
      last_sync_offset = ((edge_index + 1 - div_base) % 4 + 4) % 4;
      last_sync_in_phase = last_sync_offset == 0;
      previous_base = div_base;
      div_base = edge_index + 1;
      last_sync_edge = edge_index + 1;
    end
  end

  // case files
  string case_name;
  logic [295:0] stim [MAX_DIV4];
  logic [35:0]  expect_data [MAX_CORE];
  logic [111:0] apb_ops [MAX_APB];
  logic [31:0]  meta [3];
  logic [63:0]  probe [MAX_PROBE];
  int case_div4;
  int case_core;
  int case_apb;
  int case_probes;

  task automatic load_case(input string name);
    string path;
    case_name = name;
    path = {cases_dir, "/", name, "/"};
    for (int i = 0; i < 3; i++) begin
      meta[i] = '0;
    end
    for (int i = 0; i < MAX_PROBE; i++) begin
      probe[i] = '0;
    end
    $readmemh({path, "meta.mem"}, meta);
    case_div4 = meta[0];
    case_core = meta[1];
    case_apb = meta[2];
    if (case_div4 <= 0 || case_div4 > MAX_DIV4 || case_core > MAX_CORE || case_apb > MAX_APB) begin
      fail($sformatf("case %s: unreadable or oversized meta.mem", name));
      finish_run();
    end
    $readmemh({path, "stim.mem"}, stim, 0, case_div4 - 1);
    $readmemh({path, "expect.mem"}, expect_data, 0, case_core - 1);
    if (case_apb > 0) begin
      $readmemh({path, "apb.mem"}, apb_ops, 0, case_apb - 1);
    end
    $readmemh({path, "probe.mem"}, probe);
    case_probes = 0;
    while (case_probes < MAX_PROBE && probe[case_probes] !== '0 && !$isunknown(probe[case_probes])) begin
      case_probes++;
    end
  endtask

  // traffic engine
  bit traffic_on;
  bit compare_on;
  bit offer_on;
  int traffic_base;
  int traffic_cycle;
  int traffic_end_div4;
  logic [63:0] beats [4][MAX_DIV4];
  int beat_head [4];
  int beat_tail [4];
  int stall_count [4];
  int first_take_edge [4];
  int dac_valid_count;
  int first_valid_edge;
  int last_valid_edge;
  logic [35:0] dac_trace [MAX_CORE];

  task automatic clear_queues();
    for (int n = 0; n < 4; n++) begin
      beat_head[n] = 0;
      beat_tail[n] = 0;
    end
  endtask

  task automatic mark_takes();
    for (int n = 0; n < 4; n++) begin
      first_take_edge[n] = -1;
    end
  endtask

  task automatic drive_idle_core();
    prs_occasion = 1'b0;
    fb_valid = 1'b0;
    fb_data = '0;
    for (int n = 0; n < 4; n++) begin
      axis_tvalid[n] = 1'b0;
      axis_tdata[n] = '0;
    end
  endtask

  // case rows on the neighbours' edges
  task automatic core_drive();
    int k;
    logic [295:0] row;
    if (!is_div4_edge(edge_index) || (traffic_on && edge_index < traffic_base)) begin
      return;
    end
    k = traffic_on ? traffic_cycle : traffic_end_div4;
    traffic_cycle += traffic_on;
    if (k < traffic_end_div4) begin
      row = stim[k];
      prs_occasion = row[293];
      fb_valid = row[292];
      fb_data = row[291:260];
      for (int n = 0; n < 4; n++) begin
        if (row[65 * n + 64]) begin
          beats[n][beat_tail[n]] = row[65 * n +: 64];
          beat_tail[n]++;
        end
      end
    end else begin
      prs_occasion = 1'b0;
      fb_valid = 1'b0;
      fb_data = '0;
    end
    for (int n = 0; n < 4; n++) begin
      if (offer_on && beat_head[n] < beat_tail[n]) begin
        axis_tvalid[n] = 1'b1;
        axis_tdata[n] = beats[n][beat_head[n]];
      end else begin
        axis_tvalid[n] = 1'b0;
        axis_tdata[n] = '0;
      end
    end
  endtask

  // outputs and beats taken
  task automatic core_sample();
    int j;
    logic [35:0] want;
    j = edge_index - traffic_base;
    if (traffic_on && j >= 0 && j < case_core) begin
      dac_trace[j] = {3'b000, dac_valid, dac_data};
      if (dac_valid === 1'b1) begin
        dac_valid_count++;
        if (first_valid_edge < 0) begin
          first_valid_edge = j;
        end
        last_valid_edge = j;
      end
      if (compare_on && !(edge_index >= dac_quiet_from && edge_index <= dac_quiet_to)) begin
        want = expect_data[j];
        if (dac_valid !== want[32] || dac_data !== want[31:0]) begin
          mismatches++;
          if (mismatches <= 10) begin
            fail($sformatf("case %s cycle %0d: expected valid %0b data %08h, got valid %0b data %08h",
                           case_name, j, want[32], want[31:0], dac_valid, dac_data));
          end
        end
      end
    end
    if (is_div4_edge(edge_index + 1)) begin
      for (int n = 0; n < 4; n++) begin
        if (axis_tvalid[n] === 1'b1 && axis_tready[n] === 1'b1) begin
          beat_head[n]++;
          if (first_take_edge[n] < 0) begin
            first_take_edge[n] = edge_index + 1;
          end
        end else if (axis_tvalid[n] === 1'b1) begin
          stall_count[n]++;
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    core_drive();
    #(core_low / 2.0);
    core_sample();
    port_checks();
  end

  // port checks
  int core_reset_edge;
  int core_release_edge;
  int apb_release_cycle;
  int first_reset_edge;
  int aligned_edge;
  int tready_low_from;
  int tready_low_to;
  int dac_quiet_from;
  int dac_quiet_to;
  logic [3:0] last_tready;

  always @(posedge pclk) begin
    pclk_index <= pclk_index + 1;
  end

  // reset, alignment and fault windows
  task automatic port_checks();
    bit reset_seen;
    bit tready_held;
    bit dac_held;
    bit high;
    reset_seen = edge_index + 1 >= core_reset_edge + CORE_RESET_ENTRY_EDGES;
    tready_held = (reset_seen && edge_index + 1 <= aligned_edge)
                  || (edge_index + 1 >= tready_low_from && edge_index + 1 <= tready_low_to);
    dac_held = (edge_index >= core_reset_edge + CORE_RESET_ENTRY_EDGES + DAC_GATE_EDGES
                && edge_index < core_release_edge + CORE_RESET_RELEASE_EDGES)
               || (edge_index >= dac_quiet_from && edge_index <= dac_quiet_to);

    // an unknown tready is counted apart: the dividers start unknown in a four-state run and are set by the
    // reset sequence's sync, so the divided registers cannot take their reset before that
    if (tready_held) begin
      high = 1'b0;
      for (int n = 0; n < 4; n++) begin
        high |= axis_tready[n] === 1'b1;
      end
      if (high) begin
        fail($sformatf("tready %b before clk_core edge %0d, with the block in reset, unaligned or after a sync fault",
                       axis_tready, edge_index + 1));
      end else if ($isunknown(axis_tready)) begin
        tready_unknown_edges++;
      end
    end
    if (dac_held && (dac_valid !== 1'b0 || dac_data !== '0)) begin
      fail($sformatf("dac_valid %b dac_data %08h launched by edge %0d, expected 0 in reset or after a sync fault",
                     dac_valid, dac_data, edge_index));
    end
    if (edge_index >= first_reset_edge + CORE_RESET_ENTRY_EDGES + DAC_GATE_EDGES && dac_valid === 1'b0
        && dac_data !== '0) begin
      fail($sformatf("dac_data %08h with dac_valid low, launched by edge %0d", dac_data, edge_index));
    end

    // tready moves on the neighbours' edges
    if (reset_seen && !tready_held && edge_index > aligned_edge
        && !(edge_index >= last_sync_edge && edge_index <= last_sync_edge + 8)
        && last_tready !== axis_tready && !is_div4_edge(edge_index)) begin
      fail($sformatf("tready moved from %b to %b off a clk_div4 edge", last_tready, axis_tready));
    end
    last_tready = axis_tready;
  endtask

  // apb master
  semaphore apb_lock;
  int apb_wait_limit;
  int apb_complete_edge;
  int apb_setup_edge;

  always @(negedge pclk) begin
    #2.5;
    if (presetn === 1'b0 || pclk_index < apb_release_cycle + APB_RESET_RELEASE_CYCLES) begin
      if (apb_pready === 1'b1 && apb_psel === 1'b1) begin
        fail("pready high while the apb side is in reset");
      end
    end
  end

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output bit done);
    int waits;
    done = 1'b0;
    read_data = '0;
    error = 1'b0;
    apb_lock.get(1);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_setup_edge = pclk_index + 1;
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
        done = 1'b1;
        apb_complete_edge = pclk_index + 1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > apb_wait_limit || presetn === 1'b0) begin
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_idle();
    apb_lock.put(1);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit want_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    bit done;
    apb_transfer(1'b1, address, data, read_data, error, done);
    if (!done) begin
      fail($sformatf("apb write %04h never completed", address));
    end else if (error !== want_error) begin
      fail($sformatf("apb write %04h: pslverr %b, expected %b", address, error, want_error));
    end
  endtask

  bit apb_last_done;

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit want_error = 1'b0);
    logic error;
    bit done;
    apb_transfer(1'b0, address, '0, data, error, done);
    apb_last_done = done;
    if (!done) begin
      fail($sformatf("apb read %04h never completed", address));
    end else if (error !== want_error) begin
      fail($sformatf("apb read %04h: pslverr %b, expected %b", address, error, want_error));
    end
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    apb_read(address, data);
    read_count++;
    if ((data & mask) !== (want & mask)) begin
      read_mismatches++;
      fail($sformatf("%s: read %04h gave %08h, expected %08h under mask %08h", what, address, data, want, mask));
    end
  endtask

  task automatic apb_poll(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask,
                          input int limit, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      apb_read(address, data);
      if ((data & mask) === (want & mask) || !apb_last_done) begin
        break;
      end
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: %04h stayed %08h, waiting for %08h under mask %08h", what, address, data, want, mask));
        break;
      end
    end
  endtask

  // exact crossing edges
  // An edge of the other clock at the same instant may be ordered either way in a zero-delay simulation, so a
  // prediction that meets one is counted apart and not judged.
  localparam int APB_RELEASE_EDGES = 2;
  localparam int LOCAL_ACCESS_EDGES = 1;
  localparam int CROSSING_OFFSETS_WANTED = 4;

  bit crossing_coincident;
  int crossing_checks;
  int crossing_skipped;
  bit [3:0] crossing_offsets;

  function automatic longint core_time(input int edge_number);
    return core_first_ps + longint'(edge_number) * core_period_ps;
  endfunction

  function automatic longint pclk_time(input int edge_number);
    return pclk_first_ps + longint'(edge_number - 1) * PCLK_PERIOD_PS;
  endfunction

  function automatic int core_edge_after(input longint time_ps);
    int n;
    n = time_ps < core_first_ps ? 0 : int'((time_ps - core_first_ps) / core_period_ps) + 1;
    crossing_coincident |= n > 0 && core_time(n - 1) == time_ps;
    return n;
  endfunction

  function automatic int pclk_edge_after(input longint time_ps);
    int k;
    k = time_ps < pclk_first_ps ? 1 : int'((time_ps - pclk_first_ps) / PCLK_PERIOD_PS) + 2;
    crossing_coincident |= k > 1 && pclk_time(k - 1) == time_ps;
    return k;
  endfunction

  // one request raised on pclk edge p, its steps c, a and b
  function automatic void step_request(input int p, input bit read, output int c, output int a, output int b);
    int q;
    c = core_edge_after(pclk_time(p));
    a = pclk_edge_after(core_time(c + 3));
    q = core_edge_after(pclk_time(read ? a + 3 : a + 2));
    b = pclk_edge_after(core_time(q + 2));
  endfunction

  // first access behind the push of an apb reset
  function automatic int predict_release_access(input int release_edge, input bit core_read, output int offset_ps);
    int c;
    int a;
    int b;
    int push;
    push = release_edge + APB_RELEASE_EDGES;
    step_request(push, 1'b0, c, a, b);
    offset_ps = int'(pclk_time(push) - core_time(c - 1));
    if (!core_read) begin
      return b + 2 + LOCAL_ACCESS_EDGES;
    end
    step_request(b + 2, 1'b1, c, a, b);
    return a + 4;
  endfunction

  task automatic judge_release_access(input string what, input int release_edge, input bit core_read);
    int predicted;
    int offset_ps;
    crossing_coincident = 1'b0;
    predicted = predict_release_access(release_edge, core_read, offset_ps) + skew_edges;
    if (crossing_coincident) begin
      crossing_skipped++;
      $display("note: %s: coincident clock edges, completion edge not judged", what);
    end else begin
      crossing_checks++;
      crossing_offsets[offset_ps * 4 / core_period_ps] = 1'b1;
      if (apb_complete_edge != predicted) begin
        fail($sformatf("%s: completed on pclk edge %0d after the release, predicted %0d (push %0d ps after a clk_core edge)",
                       what, apb_complete_edge - release_edge, predicted - release_edge, offset_ps));
      end
    end
  endtask

  // ID read at the release
  task automatic first_access_after_apb_reset(input string what);
    int release_edge;
    release_edge = apb_release_cycle;
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    judge_release_access(what, release_edge, 1'b0);
  endtask

  // case apb operations
  bit apb_ops_done;

  task automatic apply_setup();
    logic [111:0] op;
    for (int i = 0; i < case_apb; i++) begin
      op = apb_ops[i];
      if (op[111:88] == 0 && op[87:80] == 8'd1) begin
        apb_write(op[79:64], op[63:32]);
      end
    end
  endtask

  task automatic run_apb_ops(input int stop_div4);
    logic [111:0] op;
    int cycle;
    int kind;
    int start_edge;
    int late;
    apb_ops_done = 1'b0;
    read_count = 0;
    read_mismatches = 0;
    for (int i = 0; i < case_apb; i++) begin
      op = apb_ops[i];
      cycle = op[111:88];
      kind = op[87:80];
      if (cycle == 0 && kind == 1) begin
        continue;
      end
      if (stop_div4 >= 0 && cycle >= stop_div4) begin
        break;
      end
      start_edge = traffic_base + 4 * cycle;
      wait (edge_index >= start_edge);
      case (kind)
        1: apb_write(op[79:64], op[63:32]);
        2: apb_check(op[79:64], op[63:32], op[31:0], $sformatf("case %s op %0d", case_name, i));
        3: apb_poll(op[79:64], op[63:32], op[31:0], 2000, $sformatf("case %s op %0d", case_name, i));
        4: apb_write(op[79:64], op[63:32], 1'b1);
        5: begin
          logic [31:0] data;
          apb_read(op[79:64], data, 1'b1);
          if (data !== 32'h0) begin
            fail($sformatf("case %s op %0d: erroring read gave %08h", case_name, i, data));
          end
        end
        default: fail($sformatf("case %s op %0d: unknown kind %0d", case_name, i, kind));
      endcase
      late = (edge_index - start_edge) / 4;
      if (kind == 1 && late >= 64) begin
        fail($sformatf("case %s op %0d: write took %0d clk_div4 cycles", case_name, i, late));
      end
    end
    apb_ops_done = 1'b1;
  endtask

  // case runs
  task automatic wait_core_edges(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic int next_div4_edge(input int after);
    int edge_number;
    edge_number = after;
    while (((edge_number - div_base) % 4 + 4) % 4 != 0) begin
      edge_number++;
    end
    return edge_number;
  endfunction

  task automatic start_case(input int base, input bit compare, input bit keep_queues = 1'b0);
    if (!keep_queues) begin
      clear_queues();
    end
    mismatches = 0;
    dac_valid_count = 0;
    first_valid_edge = -1;
    last_valid_edge = -1;
    traffic_base = base;
    traffic_cycle = 0;
    traffic_end_div4 = case_div4;
    compare_on = compare;
    offer_on = 1'b1;
    traffic_on = 1'b1;
    if (dac_quiet_to >= base) begin
      dac_quiet_to = base - 1;
    end
  endtask

  // run a loaded case from a clk_div4 edge at least 8 edges ahead; stop_div4 < 0 runs it whole
  task automatic run_case(input bit setup, input int stop_div4 = -1, input int base = -1,
                          input bit keep_queues = 1'b0);
    int end_edge;
    if (setup) begin
      apply_setup();
    end
    if (base < 0) begin
      @(negedge clk_core);
      base = next_div4_edge(edge_index + 8);
    end
    wait (edge_index >= base - 2);
    start_case(base, 1'b1, keep_queues);
    fork
      run_apb_ops(stop_div4);
    join_none
    if (stop_div4 < 0) begin
      end_edge = base + case_core;
    end else begin
      end_edge = base + 4 * stop_div4;
      traffic_end_div4 = stop_div4 + 1;
    end
    wait (edge_index >= end_edge);
    @(negedge clk_core);
    if (stop_div4 < 0) begin
      wait (apb_ops_done);
      finish_case();
    end
  endtask

  task automatic finish_case();
    traffic_on = 1'b0;
    compare_on = 1'b0;
    drive_idle_core();
    if (mismatches > 0) begin
      fail($sformatf("case %s: %0d of %0d clk_core cycles differ", case_name, mismatches, case_core), 1'b1);
    end else begin
      $display("case %s: %0d clk_core cycles match", case_name, case_core);
    end
    if (read_mismatches > 0) begin
      fail($sformatf("case %s: %0d of %0d reads differ", case_name, read_mismatches, read_count), 1'b1);
    end
  endtask

  // every beat taken once
  task automatic check_queues_empty(input string what);
    for (int n = 0; n < 4; n++) begin
      if (beat_head[n] != beat_tail[n]) begin
        fail($sformatf("%s: carrier %0d still holds %0d of %0d beats", what, n, beat_tail[n] - beat_head[n],
                       beat_tail[n]));
      end
    end
  endtask

  function automatic int case_probe(input int kind);
    for (int i = 0; i < case_probes; i++) begin
      if (probe[i][63:56] == kind) begin
        return probe[i][31:0];
      end
    end
    return -1;
  endfunction

  // resets
  task automatic assert_core_reset();
    @(negedge clk_core);
    if (rst_n !== 1'b0) begin
      core_reset_edge = edge_index + 1;
      aligned_edge = 1 << 30;
    end
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_n = 1'b1;
    core_release_edge = edge_index + 1;
  endtask

  task automatic assert_apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    @(negedge pclk);
    presetn = 1'b1;
    apb_release_cycle = pclk_index + 1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    assert_core_reset();
    wait_core_edges(cycles);
    release_core_reset();
  endtask

  task automatic apb_reset_pulse(input int cycles);
    assert_apb_reset();
    repeat (cycles) @(negedge pclk);
    release_apb_reset();
  endtask

  task automatic power_up(input int core_cycles = -1, input int apb_cycles = -1);
    core_cycles = core_cycles < 0 ? core_reset_cycles : core_cycles;
    apb_cycles = apb_cycles < 0 ? apb_reset_cycles : apb_cycles;
    fork
      core_reset_pulse(core_cycles);
      apb_reset_pulse(apb_cycles);
    join
    wait_core_edges(CORE_RESET_RELEASE_EDGES + 4);
  endtask

  task automatic wait_config_valid();
    apb_poll(ADDR_STATUS, 32'h1 << STATUS_CONFIG_VALID, 32'h1 << STATUS_CONFIG_VALID, 200, "config_valid");
  endtask

  // sync
  int sync_edge;

  // sync offset edges after a neighbours' clk_div4 edge
  task automatic sync_pulse(input int offset);
    int target;
    @(negedge clk_core);
    target = edge_index + 8;
    while (((target - div_base) % 4 + 4) % 4 != offset) begin
      target++;
    end
    sync_at(target);
  endtask

  task automatic sync_at(input int target);
    wait (edge_index == target - 1);
    @(negedge clk_core);
    sync_in = 1'b1;
    @(negedge clk_core);
    sync_in = 1'b0;
    sync_edge = target;
    // the first sync from r + 25 on aligns the block
    if (aligned_edge == (1 << 30) && target >= core_release_edge + CORE_RESET_RELEASE_EDGES) begin
      aligned_edge = target + SYNC_FIRST_TAKE_EDGES;
    end
  endtask

  task automatic check_status(input logic [31:0] want, input logic [31:0] mask, input string what);
    apb_check(ADDR_STATUS, want, mask, what);
  endtask

  // sync after every core reset
  task automatic align_sync();
    wait_core_edges(ALIGN_SETTLE_EDGES);
    check_status(32'h0, STATUS_ALIGNED_MASK, "not aligned before the first sync after a core reset");
    sync_pulse(0);
    wait_core_edges(64);
    check_status(STATUS_ALIGNED_MASK, STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK,
                 "first sync after a core reset");
  endtask

  // initial drive
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    sync_in = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    traffic_on = 1'b0;
    compare_on = 1'b0;
    offer_on = 1'b0;
    traffic_base = 0;
    last_sync_edge = -(1 << 30);
    last_sync_in_phase = 1'b1;
    last_sync_offset = 0;
    aligned_edge = 1 << 30;
    first_reset_edge = 0;
    tready_low_from = 1 << 30;
    tready_low_to = 0;
    dac_quiet_from = 1 << 30;
    dac_quiet_to = 0;
    core_reset_edge = 0;
    core_release_edge = 1 << 29;
    apb_release_cycle = 1 << 30;
    pclk_index = 0;
    tready_unknown_edges = 0;
    last_tready = '0;
    apb_wait_limit = 400;
    apb_lock = new(1);
    drive_idle_core();
    apb_idle();
    clear_queues();
  end

  // tests
  initial begin
    #2;
    case (test_name)
      "workload": test_workload();
      "updates": test_updates();
      "loop": test_loop();
      "bursts": test_bursts();
      "sync": test_sync();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "reset_random": test_reset_random();
      "reset_handshake": test_reset_handshake();
      "reset_together": test_reset_together();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // figures
  function automatic real edge_time_ns(input int edge_number);
    return 0.5 + edge_number * period_ns;
  endfunction

  task automatic test_workload();
    int span;
    int idle_start;
    int idle_end;
    power_up();
    align_sync();
    load_case("workload");
    run_case(1'b1);
    if (first_valid_edge < 0) begin
      fail("workload: dac_valid never rose");
      return;
    end
    span = last_valid_edge - first_valid_edge + 1;
    idle_start = last_valid_edge + IDLE_SETTLE_EDGES;
    idle_end = case_core - 4;
    if (idle_end - idle_start < 1000) begin
      fail("workload: idle interval too short");
    end
    $display("FIGURE samples_per_cycle %0.4f", real'(dac_valid_count) / real'(span));
    $display("FIGURE full_start_ns %0.3f", edge_time_ns(traffic_base + first_valid_edge));
    $display("FIGURE full_end_ns %0.3f", edge_time_ns(traffic_base + last_valid_edge + 1));
    $display("FIGURE idle_start_ns %0.3f", edge_time_ns(traffic_base + idle_start));
    $display("FIGURE idle_end_ns %0.3f", edge_time_ns(traffic_base + idle_end));
  endtask

  task automatic test_bursts();
    power_up();
    align_sync();
    load_case("bursts");
    stall_count = '{default: 0};
    run_case(1'b1);
    if (stall_count[0] == 0) begin
      fail("bursts: tready never held back carrier 0");
    end
  endtask

  // register map
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
    bit          read_only;
  } register_t;

  register_t registers [$];

  task automatic build_register_list();
    registers.delete();
    registers.push_back('{ADDR_ID, ID_VALUE, 32'h0, 1'b1});
    registers.push_back('{ADDR_CTRL, CTRL_RESET, 32'h0000_007F, 1'b0});
    registers.push_back('{ADDR_RUN_LEAD, RUN_LEAD_RESET, 32'h0000_FFFF, 1'b0});
    registers.push_back('{ADDR_RUN_LENGTH, RUN_LENGTH_RESET, 32'h00FF_FFFF, 1'b0});
    registers.push_back('{ADDR_LOOP_WINDOW, LOOP_WINDOW_RESET, 32'h0000_03FF, 1'b0});
    registers.push_back('{ADDR_LOOP_DELAY, LOOP_DELAY_RESET, 32'h0000_07FF, 1'b0});
    registers.push_back('{ADDR_LOOP_GAIN, LOOP_GAIN_RESET, 32'h0000_FFFF, 1'b0});
    for (int n = 0; n < 4; n++) begin
      logic [15:0] base;
      base = 16'h0100 + 16'h0020 * n;
      registers.push_back('{base + 16'h0000, 32'h0, 32'hFFFF_FFFF, 1'b0});
      registers.push_back('{base + 16'h0004, 32'h0, 32'hFFFF_FFFF, 1'b0});
      registers.push_back('{base + 16'h0008, 32'h0, 32'h00FF_FFFF, 1'b0});
      registers.push_back('{base + 16'h000C, GAIN_RESET, 32'h0000_FFFF, 1'b0});
      registers.push_back('{base + 16'h0010, 32'h0, 32'h0, 1'b1});
      registers.push_back('{base + 16'h0014, 32'h0, 32'h0, 1'b1});
      registers.push_back('{base + 16'h0018, 32'h0, 32'h0, 1'b1});
    end
  endtask

  // an apb reset alone leaves the core side, so the loop registers, COMMIT and the sticky flags keep their state
  task automatic check_reset_values(input string what, input bit core_reset = 1'b1);
    build_register_list();
    foreach (registers[i]) begin
      if (core_reset || !registers[i].read_only || registers[i].address == ADDR_ID) begin
        apb_check(registers[i].address, registers[i].reset_value, 32'hFFFF_FFFF,
                  $sformatf("%s reset value", what));
      end
    end
    if (core_reset) begin
      apb_check(ADDR_COMMIT, 32'h0, 32'h0000_1FFF, $sformatf("%s reset value", what));
      apb_check(ADDR_STATUS, 32'h0, 32'h0000_053F, $sformatf("%s reset value", what));
    end
  endtask

  task automatic check_register_access();
    logic [31:0] pattern [3];
    logic [31:0] data;
    pattern[0] = 32'hFFFF_FFFF;
    pattern[1] = 32'hA5C3_5A3C;
    pattern[2] = 32'h0000_0000;
    build_register_list();
    foreach (registers[i]) begin
      if (registers[i].read_only) begin
        apb_read(registers[i].address, data);
        apb_write(registers[i].address, ~data, 1'b1);
        apb_check(registers[i].address, data, 32'hFFFF_FFFF, "read-only register after a write");
      end else begin
        for (int p = 0; p < 3; p++) begin
          apb_write(registers[i].address, pattern[p]);
          apb_check(registers[i].address, written_value(registers[i].address, pattern[p] & registers[i].writable),
                    32'hFFFF_FFFF, "register write and read back");
        end
      end
    end

    // unmapped addresses
    for (int i = 0; i < 8; i++) begin
      logic [15:0] address;
      address = unmapped_address(i);
      apb_read(address, data, 1'b1);
      if (data !== 32'h0) begin
        fail($sformatf("unmapped read %04h gave %08h", address, data));
      end
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(ADDR_STATUS + 16'h0004 * 0, 32'h0);
    apb_write(16'h1000, 32'h1234_5678, 1'b1);
    apb_write(16'h1800, 32'h1234_5678, 1'b1);

    // commit arms and reads back its select
    apb_write(ADDR_COMMIT, 32'h0000_0ABC);
    apb_check(ADDR_COMMIT, 32'h0000_1ABC, 32'h0000_1FFF, "armed commit");
  endtask

  // LOOP_WINDOW keeps 1 to 512 (0 and larger values read as 512), LOOP_DELAY at most 1,535
  function automatic logic [31:0] written_value(input logic [15:0] address, input logic [31:0] value);
    if (address == ADDR_LOOP_WINDOW && (value == 0 || value > 512)) begin
      return 32'd512;
    end
    if (address == ADDR_LOOP_DELAY && value > 1535) begin
      return 32'd1535;
    end
    return value;
  endfunction

  function automatic logic [15:0] unmapped_address(input int index);
    case (index)
      0: return 16'h0028;
      1: return 16'h00FC;
      2: return 16'h011C;
      3: return 16'h0180;
      4: return 16'h0200;
      5: return 16'h0005;
      6: return 16'h1A00;
      default: return 16'hFFFC;
    endcase
  endfunction

  task automatic test_apb();
    power_up();
    wait_config_valid();
    check_reset_values("after power-up");
    check_register_access();
    power_up();
    align_sync();
    wait_config_valid();
    load_case("apb");
    run_case(1'b1);
  endtask

  // sync runs
  localparam int PROBE_FAULT = 6;

  task automatic sync_during(input int div4_cycle, input int offset);
    wait (traffic_on && edge_index >= traffic_base + 4 * div4_cycle);
    sync_pulse(offset);
  endtask

  // end of the case's single run, o + max(RUN_LEAD, 4) + RUN_LENGTH + 2 clk_div4 edges, with o the edge that
  // samples the occasion driven in its cycle
  int run_end;

  task automatic find_run_end(input int base);
    logic [111:0] op;
    int lead;
    int length;
    int occasion;
    int occasions;
    lead = 0;
    length = 0;
    occasion = -1;
    occasions = 0;
    for (int i = 0; i < case_apb; i++) begin
      op = apb_ops[i];
      if (op[111:88] == 0 && op[87:80] == 8'd1 && op[79:64] == ADDR_RUN_LEAD) begin
        lead = op[47:32];
      end else if (op[111:88] == 0 && op[87:80] == 8'd1 && op[79:64] == ADDR_RUN_LENGTH) begin
        length = op[55:32];
      end
    end
    for (int k = 0; k < case_div4; k++) begin
      if (stim[k][293]) begin
        occasion = k;
        occasions++;
      end
    end
    if (occasions != 1 || length == 0) begin
      fail($sformatf("case %s: %0d occasions and run length %0d, no single run to end", case_name, occasions,
                     length));
      run_end = 1 << 29;
    end else begin
      run_end = base + 4 * (occasion + 1 + (lead < RUN_LEAD_MIN ? RUN_LEAD_MIN : lead) + length + RUN_TAIL_CYCLES);
    end
  endtask

  task automatic sync_after_run(input int after_end);
    wait (traffic_on && edge_index >= traffic_base);
    find_run_end(traffic_base);
    sync_at(run_end + after_end + skew_edges);
  endtask

  // The run counts as stopped from RUN_STOP_EDGES after its end, so an out-of-phase sync on that edge sets no
  // flag. The four offsets follow from there.
  task automatic sync_at_stop(input int after_stop);
    int offset;
    fork
      sync_after_run(RUN_STOP_EDGES + after_stop);
    join_none
    run_case(1'b0);
    offset = last_sync_offset;
    check_status(STATUS_ALIGNED_MASK, STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK,
                 $sformatf("sync %0d edges out of phase on the run's end + %0d, stopped", offset,
                           sync_edge - run_end));
    $display("sync %0d edges out of phase on edge %0d, the run's end + %0d: STATUS read", offset, sync_edge,
             sync_edge - run_end);
  endtask

  // one edge before the stop the run still counts, so the sync is a fault
  task automatic sync_before_stop();
    int s;
    int offset;
    int cleared_edge;
    int resume;
    bit judged;
    string what;
    fork
      begin
        wait (traffic_on && edge_index >= traffic_base);
        find_run_end(traffic_base);
        s = run_end + RUN_STOP_EDGES - 1;
        offset = ((s - div_base) % 4 + 4) % 4;
        dac_quiet_from = s + SYNC_QUIET_EDGES;
        dac_quiet_to = 1 << 30;
        tready_low_from = s + SYNC_QUIET_EDGES + 1 - offset;
        tready_low_to = 1 << 30;
        sync_at(s + skew_edges);
      end
    join_none
    run_case(1'b0);
    what = $sformatf("sync %0d edges out of phase on the run's end + %0d, running", last_sync_offset,
                     sync_edge - run_end);
    check_status(STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK, STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK, what);
    clear_sync_error(s + 2, cleared_edge, resume, judged);
    wait (edge_index >= resume + 8);
    check_status(STATUS_ALIGNED_MASK, STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK, {what, ", cleared"});
    $display("%s: sync on edge %0d, STATUS read, flag cleared on s + %0d", what, sync_edge, cleared_edge - s);
  endtask

  // Clear sync_error with the link idle. The resume edge is set before the write completes, because after a late
  // clear tready may rise before the bench sees the write end.
  task automatic clear_sync_error(input int flush_end, output int cleared_edge, output int resume,
                                  output bit judged);
    int c;
    repeat (4) @(negedge pclk);
    fork
      apb_write(ADDR_STATUS, STATUS_SYNC_ERROR_MASK);
      begin
        wait (apb_psel === 1'b1);
        crossing_coincident = 1'b0;
        c = core_edge_after(pclk_time(apb_setup_edge));
        cleared_edge = c + CLEAR_EDGES;
        judged = !crossing_coincident;
        resume = (cleared_edge > flush_end ? cleared_edge : flush_end) + 1;
        while (!is_div4_edge(resume)) begin
          resume++;
        end
        tready_low_to = resume;
      end
    join
  endtask

  // sync fault, clear and restart
  task automatic sync_fault(input string first, input string restart, input int offset, input bit clear_late);
    int fault_cycle;
    int base;
    int s;
    int flush_end;
    int cleared_edge;
    int resume;
    bit judged;
    bit offering;
    int taken_at_fault;
    string what;
    what = $sformatf("sync fault %0d edges out of phase in case %s", offset, first);
    load_case(first);
    fault_cycle = case_probe(PROBE_FAULT);
    @(negedge clk_core);
    base = next_div4_edge(edge_index + 8);
    wait (edge_index >= base - 2);
    start_case(base, 1'b1);
    traffic_end_div4 = fault_cycle + 1;
    fork
      run_apb_ops(fault_cycle);
    join_none
    s = base + 4 * fault_cycle + offset;
    dac_quiet_from = s + SYNC_QUIET_EDGES + skew_edges;
    dac_quiet_to = 1 << 30;
    tready_low_from = s + SYNC_QUIET_EDGES + 1 - offset;
    tready_low_to = 1 << 30;
    sync_at(s);
    mark_takes();
    taken_at_fault = beat_head[0];
    wait (edge_index >= s + 16);
    @(negedge clk_core);
    traffic_on = 1'b0;
    compare_on = 1'b0;
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d of %0d clk_core cycles before the fault differ", what, mismatches, s + 4 - base),
           1'b1);
    end else begin
      $display("%s: %0d clk_core cycles match up to the fault", what, s + 4 - base);
    end
    offering = axis_tvalid === 4'hF;
    wait (apb_ops_done);
    check_status(STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK, STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK, what);

    // clear before or after the flush
    flush_end = s + FLUSH_END_EDGES - offset;
    if (clear_late) begin
      wait (edge_index >= flush_end + 40);
    end
    clear_sync_error(flush_end, cleared_edge, resume, judged);
    wait (edge_index >= resume + 8);
    for (int n = 0; n < 4; n++) begin
      if (!offering && first_take_edge[n] >= 0) begin
        fail($sformatf("%s: carrier %0d took a beat on edge s + %0d", what, n, first_take_edge[n] - s));
      end else if (offering && judged && first_take_edge[n] != resume + 4 + skew_edges) begin
        fail($sformatf("%s: carrier %0d took its first beat on edge s + %0d, expected s + %0d (%s)", what, n,
                       first_take_edge[n] - s, resume + 4 + skew_edges - s,
                       cleared_edge > flush_end ? "after the clear" : "after the flush"));
      end
    end
    if (!judged) begin
      $display("note: %s: coincident clock edges at the clear, first beat not judged", what);
    end
    check_status(STATUS_ALIGNED_MASK, STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK, {what, ", cleared"});
    $display("%s: sync on edge %0d, flag cleared on s + %0d, resumed on s + %0d (%s)", what, s, cleared_edge - s,
             resume - s, cleared_edge > flush_end ? "after the clear" : "after the flush");

    load_case(restart);
    run_case(1'b1, -1, -1, 1'b1);
    check_queues_empty({what, ", restart"});
    $display("%s: carrier 0 beats taken %0d before the sync, none until the resume, %0d after it, of %0d offered",
             what, taken_at_fault, beat_head[0] - taken_at_fault, beat_tail[0]);
  endtask

  // loop state and captures from a reset
  task automatic fresh_core();
    core_reset_pulse(core_reset_cycles);
    wait_core_edges(CORE_RESET_RELEASE_EDGES + 4);
    align_sync();
    wait_config_valid();
  endtask

  task automatic test_sync();
    power_up();
    align_sync();
    wait_config_valid();
    load_case("sync");

    // in phase in mid-run: nothing changes
    fork
      sync_during(case_probe(PROBE_FAULT), 0);
    join_none
    run_case(1'b1);
    check_status(STATUS_ALIGNED_MASK, STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK, "in-phase sync in mid-run");

    // on the edges around the end of a run, each offset
    for (int after_stop = 0; after_stop < 4; after_stop++) begin
      sync_at_stop(after_stop);
    end
    sync_before_stop();

    // faults in mid-run
    for (int offset = 1; offset < 4; offset++) begin
      sync_fault("sync", "sync_restart", offset, 1'b0);
    end

    // mid-burst, in phase then faults
    fresh_core();
    load_case("sync_burst");
    fork
      sync_during(case_probe(PROBE_FAULT), 0);
    join_none
    run_case(1'b1);
    check_queues_empty("in-phase sync in mid-burst");
    for (int offset = 1; offset < 4; offset++) begin
      fresh_core();
      sync_fault("sync_burst", "burst_restart", offset, offset == 2);
    end
  endtask

  // reset runs
  // The sync goes on the neighbours' first clk_div4 edge from r + 25 on, so they keep their phase. A sync on
  // r + 24 is still inside the reset and must be ignored.
  task automatic sync_after_reset(input bit early_sync, input string what);
    int s;
    int target;
    string early_note;
    early_note = "";
    if (early_sync) begin
      target = core_release_edge + CORE_RESET_RELEASE_EDGES - 1;
      if (is_div4_edge(target)) begin
        sync_at(target);
        early_note = " after one on r + 24";
      end
    end
    target = core_release_edge + CORE_RESET_RELEASE_EDGES;
    while (!is_div4_edge(target)) begin
      target++;
    end
    sync_at(target);
    s = target;
    wait (edge_index >= s + SYNC_FIRST_BEAT_EDGES + 4);
    for (int n = 0; n < 4; n++) begin
      if (offer_on && first_take_edge[n] != s + SYNC_FIRST_BEAT_EDGES + skew_edges) begin
        fail($sformatf("%s: carrier %0d took its first beat on edge %0d after the sync, expected %0d", what, n,
                       first_take_edge[n] - s, SYNC_FIRST_BEAT_EDGES + skew_edges));
      end
    end
    check_status(STATUS_ALIGNED_MASK, STATUS_ALIGNED_MASK | STATUS_SYNC_ERROR_MASK, {what, ", aligned"});
    $display("%s: sync on r + %0d%s, first beats on s + %0d", what, s - core_release_edge,
             early_note, first_take_edge[0] - s);
  endtask

  // STATUS read behind the configuration fetch
  task automatic config_fetch_check(input string what);
    int fetch_edge;
    int c;
    int a;
    int b;
    int predicted;
    logic [31:0] data;
    crossing_coincident = 1'b0;
    fetch_edge = pclk_edge_after(core_time(core_release_edge + CORE_RESET_RELEASE_EDGES));
    wait (pclk_index >= fetch_edge);
    @(negedge pclk);
    apb_read(ADDR_STATUS, data);
    step_request(fetch_edge + 2, 1'b0, c, a, b);
    step_request(b + 2, 1'b1, c, a, b);
    predicted = a + 4 + skew_edges;
    if (apb_setup_edge != fetch_edge + 2) begin
      fail($sformatf("%s: the STATUS read left its setup phase on pclk edge %0d, not %0d", what, apb_setup_edge,
                     fetch_edge + 2));
    end else if (crossing_coincident) begin
      $display("note: %s: coincident clock edges, configuration fetch not judged", what);
    end else if (apb_complete_edge != predicted) begin
      fail($sformatf("%s: STATUS read behind the configuration fetch completed on pclk edge %0d, predicted %0d",
                     what, apb_complete_edge - fetch_edge, predicted - fetch_edge));
    end
    if ((data & STATUS_CONFIG_VALID_MASK) !== STATUS_CONFIG_VALID_MASK) begin
      fail($sformatf("%s: STATUS %08h behind the configuration fetch", what, data));
    end
    $display("%s: STATUS read behind the configuration fetch completed on pclk edge f + %0d", what,
             apb_complete_edge - fetch_edge);
  endtask

  // reset with beats offered, released at a phase
  task automatic reset_at_phase(input int phase);
    int base;
    assert_core_reset();
    clear_queues();
    @(negedge clk_core);
    base = next_div4_edge(edge_index + 8);
    wait (edge_index >= base - 2);
    start_case(base, 1'b1);
    fork
      run_apb_ops(-1);
    join_none
    wait (edge_index >= base + 12 + core_reset_cycles);
    while (((edge_index + 1 - div_base) % 4 + 4) % 4 != phase) begin
      @(negedge clk_core);
    end
    rst_n = 1'b1;
    core_release_edge = edge_index + 1;
    mark_takes();
  endtask

  task automatic test_reset_core();
    power_up();
    align_sync();
    wait_config_valid();
    load_case("resets");
    run_case(1'b1, 150);

    // sync in flight at reset entry
    @(negedge clk_core);
    sync_in = 1'b1;
    compare_on = 1'b0;
    assert_core_reset();
    sync_in = 1'b0;
    fork
      apb_check(ADDR_CTRL, 32'h0000_000F, 32'h0000_007F, "apb during core reset");
    join_none
    wait_core_edges(core_reset_cycles);
    traffic_on = 1'b0;
    clear_queues();
    drive_idle_core();
    release_core_reset();
    mark_takes();
    fork
      config_fetch_check("first core reset");
      sync_after_reset(1'b0, "first core reset");
    join_none
    run_case(1'b0);
    check_queues_empty("first core reset");

    // release at each phase
    for (int phase = 0; phase < 4; phase++) begin
      string what;
      what = $sformatf("core reset released %0d edges after a clk_div4 edge", phase);
      reset_at_phase(phase);
      fork
        config_fetch_check(what);
        sync_after_reset(phase == 0, what);
      join_none
      wait (edge_index >= traffic_base + case_core);
      @(negedge clk_core);
      wait (apb_ops_done);
      finish_case();
      check_queues_empty(what);
    end
    apb_check(ADDR_CTRL, 32'h0000_000F, 32'h0000_007F, "configuration kept over a core reset");
  endtask

  task automatic test_reset_apb();
    power_up();
    align_sync();
    wait_config_valid();
    load_case("resets");
    fork
      begin
        wait (traffic_on && edge_index >= traffic_base + 4 * 500);
        fork
          begin
            logic [31:0] ignored;
            logic error;
            bit done;
            apb_transfer(1'b0, ADDR_STATUS, '0, ignored, error, done);
          end
        join_none
        repeat (2) @(negedge pclk);
        assert_apb_reset();
        repeat (apb_reset_cycles) @(negedge pclk);
        apb_idle();
        presetn = 1'b1;
        apb_release_cycle = pclk_index + 1;
        first_access_after_apb_reset("first access after an apb reset in mid-run");
        apb_check(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "ctrl after an apb reset");
      end
    join_none
    run_case(1'b1);
    check_reset_values("after an apb reset alone", 1'b0);

    // push in each quarter of clk_core
    for (int quarter = 0; quarter < 8; quarter++) begin
      apb_reset_at_offset(quarter % 4);
      first_access_after_apb_reset($sformatf("first access after an apb reset, quarter %0d", quarter % 4));
    end
    check_crossing_offsets();
  endtask

  // apb reset released for a push in a quarter
  task automatic apb_reset_at_offset(input int quarter);
    longint push_ps;
    int offset;
    assert_apb_reset();
    repeat (apb_reset_cycles) @(negedge pclk);
    forever begin
      push_ps = now_ps() + 5000 + 10000 * APB_RELEASE_EDGES;
      offset = int'((push_ps - core_first_ps) % core_period_ps);
      if (offset != 0 && offset * 4 / core_period_ps == quarter) begin
        break;
      end
      @(negedge pclk);
    end
    presetn = 1'b1;
    apb_release_cycle = pclk_index + 1;
  endtask

  task automatic check_crossing_offsets();
    $display("crossing: %0d first accesses judged against their predicted pclk edge, offsets in quarters %b, %0d not judged",
             crossing_checks, crossing_offsets, crossing_skipped);
    if ($countones(crossing_offsets) < CROSSING_OFFSETS_WANTED) begin
      fail($sformatf("crossing: only %0d quarters of a clk_core period judged", $countones(crossing_offsets)));
    end
  endtask

  task automatic test_reset_min();
    power_up(core_reset_cycles, apb_reset_cycles);
    align_sync();
    wait_config_valid();
    load_case("resets");
    run_case(1'b1);

    // core alone
    core_reset_pulse(core_reset_cycles);
    mark_takes();
    fork
      sync_after_reset(1'b0, "minimum core reset");
    join_none
    run_case(1'b0);

    // apb alone, then the configuration again
    apb_reset_pulse(apb_reset_cycles);
    first_access_after_apb_reset("first access after a minimum apb reset");
    check_reset_values("after a minimum apb reset", 1'b0);
    apply_setup();

    // core alone again
    core_reset_pulse(core_reset_cycles);
    mark_takes();
    fork
      sync_after_reset(1'b0, "second minimum core reset");
    join_none
    run_case(1'b0);

    // together
    power_up(core_reset_cycles, apb_reset_cycles);
    align_sync();
    run_case(1'b1);
  endtask

  task automatic test_reset_random();
    power_up(core_reset_cycles, apb_reset_cycles);
    align_sync();
    wait_config_valid();
    load_case("resets");
    run_case(1'b1);
  endtask

  task automatic test_reset_handshake();
    logic [31:0] data;
    power_up();
    align_sync();
    wait_config_valid();
    load_case("resets");
    apply_setup();
    for (int offset = 0; offset < HANDSHAKE_EDGES; offset++) begin
      for (int which = 0; which < 3; which++) begin
        bit write_done;
        write_done = 1'b0;
        fork
          begin
            logic [31:0] ignored;
            logic error;
            apb_transfer(1'b1, 16'h010C, 32'h0000_4000 + offset, ignored, error, write_done);
          end
        join_none
        wait (apb_psel === 1'b1);
        wait_core_edges(offset);
        case (which)
          0: core_reset_pulse(core_reset_cycles);
          1: apb_reset_pulse(apb_reset_cycles);
          default: begin
            fork
              core_reset_pulse(core_reset_cycles);
              apb_reset_pulse(apb_reset_cycles);
            join
          end
        endcase
        wait (apb_psel === 1'b0);
        if (which == 0 && !write_done) begin
          fail($sformatf("handshake offset %0d: the write never completed over a core reset", offset));
        end
        wait_config_valid();
        if (which == 1) begin
          judge_release_access($sformatf("handshake offset %0d: first access after the apb reset", offset),
                               apb_release_cycle, 1'b1);
        end
        apb_read(16'h010C, data);
        if (which == 0 && data !== 32'h0000_4000 + offset) begin
          fail($sformatf("handshake offset %0d: GAIN_0 %08h after a core reset", offset, data));
        end
        if (which != 0 && data !== GAIN_RESET) begin
          fail($sformatf("handshake offset %0d: GAIN_0 %08h after an apb reset", offset, data));
        end
      end
    end
    check_crossing_offsets();
    apply_setup();
    align_sync();
    run_case(1'b0);
  endtask

  // both resets released together
  // The apb side raises its reset push on R + 2 whatever the core side does. The request synchronizer runs through
  // a core reset, so the core side stages the push on C + 2 or on r + 25, the first edge on which its registers
  // run, whichever is later, and acts one edge later. That push brings the copy that the fetch of r + 25 asks for,
  // so no second push follows and a waiting access is decoded on B + 2 of the reset push.
  localparam int TOGETHER_OFFSETS = 10;
  localparam logic [15:0] ADDR_GAIN_0 = 16'h010C;
  localparam logic [31:0] STATUS_RESET_MASK = 32'h0000_073F;
  localparam logic [63:0] TOGETHER_BEAT = 64'h0123_4567_89AB_CDEF;

  longint core_high_ps;
  bit release_coincident;
  int together_accesses;
  int together_beats;

  function automatic longint core_fall_time(input int edge_number);
    return core_time(edge_number) + core_high_ps;
  endfunction

  task automatic wait_until_ps(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now) begin
      #((time_ps - now) / 1000.0);
    end
  endtask

  function automatic int first_sync_edge(input int core_release);
    int target;
    target = core_release + CORE_RESET_RELEASE_EDGES;
    while (!is_div4_edge(target)) begin
      target++;
    end
    return target;
  endfunction

  function automatic int predict_together_access(input int core_release, input int apb_release, input bit core_read,
                                                 output int answer_edge, output int offset_ps);
    int push;
    int stage;
    int c;
    int a;
    int q;
    int b;
    push = apb_release + APB_RELEASE_EDGES;
    c = core_edge_after(pclk_time(push));
    offset_ps = int'(pclk_time(push) - core_time(c - 1));
    stage = c + 2 < core_release + CORE_RESET_RELEASE_EDGES ? core_release + CORE_RESET_RELEASE_EDGES : c + 2;
    a = pclk_edge_after(core_time(stage + 1));
    q = core_edge_after(pclk_time(a + 2));
    b = pclk_edge_after(core_time(q + 2));
    answer_edge = -1;
    if (!core_read) begin
      return b + 2 + LOCAL_ACCESS_EDGES;
    end
    step_request(b + 2, 1'b1, c, a, b);
    answer_edge = c + 3;
    return a + 4;
  endfunction

  // A core reset that meets a block still unaligned from an earlier one keeps that reset's entry edge, so the
  // tready and dac_data checks run on through both.
  task automatic drive_core_reset(input longint fall_ps, input longint rise_ps, input int release_edge);
    if (rst_n !== 1'b0) begin
      wait_until_ps(fall_ps);
      if (aligned_edge != (1 << 30)) begin
        core_reset_edge = edge_index + 1;
        aligned_edge = 1 << 30;
      end
      rst_n = 1'b0;
    end
    core_release_edge = 1 << 29;
    wait_until_ps(rise_ps);
    rst_n = 1'b1;
    core_release_edge = release_edge;
    mark_takes();
  endtask

  task automatic drive_apb_reset(input longint fall_ps, input longint rise_ps, input int release_edge);
    if (presetn !== 1'b0) begin
      wait_until_ps(fall_ps);
      presetn = 1'b0;
    end
    wait_until_ps(rise_ps);
    presetn = 1'b1;
    apb_release_cycle = release_edge;
  endtask

  // ID or STATUS read set up in the first pclk cycle after presetn rises
  task automatic together_first_access(input string what, input int core_release, input int apb_release,
                                       input bit core_read);
    int predicted;
    int answer_edge;
    int offset_ps;
    bit judged;
    logic [31:0] data;
    logic [31:0] want;
    crossing_coincident = 1'b0;
    predicted = predict_together_access(core_release, apb_release, core_read, answer_edge, offset_ps) + skew_edges;
    judged = !crossing_coincident && !release_coincident;
    apb_read(core_read ? ADDR_STATUS : ADDR_ID, data);
    if (apb_setup_edge > apb_release + 1) begin
      fail($sformatf("%s: first access set up on pclk edge R + %0d", what, apb_setup_edge - apb_release));
    end
    if (!judged) begin
      crossing_skipped++;
      $display("note: %s: coincident clock edges, first access not judged", what);
    end else begin
      crossing_checks++;
      together_accesses++;
      crossing_offsets[offset_ps * 4 / core_period_ps] = 1'b1;
      if (apb_complete_edge != predicted) begin
        fail($sformatf("%s: first access after both resets completed on pclk edge R + %0d, predicted R + %0d (r + 25 at R %0d ps)",
                       what, apb_complete_edge - apb_release, predicted - apb_release,
                       core_time(core_release + CORE_RESET_RELEASE_EDGES) - pclk_time(apb_release)));
      end
    end

    // aligned is read from the cycle before C + 3 of the read
    if (core_read) begin
      want = STATUS_CONFIG_VALID_MASK;
      if (first_sync_edge(core_release) + SYNC_QUIET_EDGES < answer_edge) begin
        want |= STATUS_ALIGNED_MASK;
      end
      if ((data & STATUS_RESET_MASK) !== want) begin
        fail($sformatf("%s: STATUS %08h as the first access after both resets, expected %08h under mask %08h",
                       what, data, want, STATUS_RESET_MASK));
      end
    end else if (data !== ID_VALUE) begin
      fail($sformatf("%s: ID %08h as the first access after both resets", what, data));
    end
  endtask

  // sync on the neighbours' first clk_div4 edge from r + 25 on, every carrier's beat offered since h + 8
  task automatic together_first_beats(input string what, input int core_release);
    int s;
    s = first_sync_edge(core_release);
    sync_at(s);
    wait (edge_index >= s + SYNC_FIRST_BEAT_EDGES + 4);
    for (int n = 0; n < 4; n++) begin
      if (offer_on && first_take_edge[n] != s + SYNC_FIRST_BEAT_EDGES + skew_edges) begin
        fail($sformatf("%s: carrier %0d took its first beat after both resets on s + %0d, expected s + %0d", what, n,
                       first_take_edge[n] - s, SYNC_FIRST_BEAT_EDGES + skew_edges));
      end
    end
    together_beats += offer_on;
  endtask

  task automatic offer_after_entry(input int entry_edge);
    wait (edge_index >= entry_edge + CORE_RESET_ENTRY_EDGES);
    for (int n = 0; n < 4; n++) begin
      beats[n][0] = TOGETHER_BEAT ^ {16'(n), 48'h0};
      beat_head[n] = 0;
      beat_tail[n] = 1;
    end
    offer_on = 1'b1;
  endtask

  // both resets at the times given, then the first access, the sync and the first beats
  task automatic together_reset(input longint core_fall_ps, input longint core_rise_ps, input longint apb_fall_ps,
                                input longint apb_rise_ps, input string what, input bit core_read,
                                input bit offer = 1'b1);
    int core_release;
    int apb_release;
    int entry_edge;
    crossing_coincident = 1'b0;
    core_release = core_edge_after(core_rise_ps);
    apb_release = pclk_edge_after(apb_rise_ps);
    entry_edge = rst_n === 1'b0 || aligned_edge == (1 << 30) ? core_reset_edge : core_edge_after(core_fall_ps);
    release_coincident = crossing_coincident;
    check_queues_empty({what, ", before the resets"});
    offer_on = 1'b0;
    clear_queues();
    fork
      drive_core_reset(core_fall_ps, core_rise_ps, core_release);
      begin
        drive_apb_reset(apb_fall_ps, apb_rise_ps, apb_release);
        together_first_access(what, core_release, apb_release, core_read);
      end
      if (offer) begin
        offer_after_entry(entry_edge);
      end
      begin
        wait_until_ps(core_rise_ps);
        together_first_beats(what, core_release);
      end
    join
  endtask

  // rst_n released first, presetn offset clk_core periods later (negative: earlier), each low for its minimum
  task automatic together_at_offset(input int offset, input bit core_read, input bit offer = 1'b1);
    longint core_rise;
    longint apb_rise;
    string what;
    @(negedge clk_core);
    core_rise = core_fall_time(edge_index + 40);
    apb_rise = core_rise + offset * core_period_ps;
    what = $sformatf("presetn released %0d clk_core periods after rst_n", offset);
    what = {what, core_read ? ", STATUS first" : ", ID first"};
    together_reset(core_rise - core_reset_cycles * core_period_ps, core_rise,
                   apb_rise - apb_reset_cycles * PCLK_PERIOD_PS, apb_rise, what, core_read, offer);
    check_status(STATUS_CONFIG_VALID_MASK | STATUS_ALIGNED_MASK, STATUS_RESET_MASK, {what, ", after the sync"});
  endtask

  // both resets asserted on one clk_core edge in each cycle of a transfer: a GAIN_0 write, a STATUS read, the push
  // after an apb reset alone and the fetch after a core reset alone
  task automatic together_in_transfer(input int kind, input bit released_together);
    int span;
    int push;
    int c;
    int a;
    int b;
    longint fall;
    string what;
    string name;
    string release_note;
    case (kind)
      0: name = "write";
      1: name = "read";
      2: name = "push";
      default: name = "fetch";
    endcase
    release_note = released_together ? "released together, asserted" : "asserted";
    span = 0;
    for (int k = 0; k <= span; k++) begin
      case (kind)
        0, 1: begin
          fork
            begin
              logic [31:0] ignored;
              logic error;
              bit done;
              apb_transfer(kind == 0, kind == 0 ? ADDR_GAIN_0 : ADDR_STATUS, 32'h0000_4000 + k, ignored, error, done);
            end
          join_none
          wait (apb_psel === 1'b1);
          push = apb_setup_edge;
        end
        2: begin
          apb_reset_pulse(apb_reset_cycles);
          push = apb_release_cycle + APB_RELEASE_EDGES;
        end
        default: begin
          core_reset_pulse(core_reset_cycles);
          push = pclk_edge_after(core_time(core_release_edge + CORE_RESET_RELEASE_EDGES)) + 2;
        end
      endcase
      crossing_coincident = 1'b0;
      step_request(push, kind == 1, c, a, b);
      span = core_edge_after(pclk_time(b + 1)) - c;
      fall = core_fall_time(c + k - 1);
      what = $sformatf("both resets %s on C + %0d of the %s", release_note, k, name);
      together_reset(fall, fall + (released_together ? apb_reset_cycles * PCLK_PERIOD_PS
                                   : core_reset_cycles * core_period_ps),
                     fall, fall + apb_reset_cycles * PCLK_PERIOD_PS, what, k % 2);
      if (kind == 0) begin
        apb_check(ADDR_GAIN_0, GAIN_RESET, 32'hFFFF_FFFF, {what, ", GAIN_0"});
      end
    end
    $display("both resets %s in each cycle of the %s: C + 0 to C + %0d", release_note, name, span);
  endtask

  task automatic test_reset_together();
    int first_offset;
    core_high_ps = $rtoi(core_high * 1000.0 + 0.5);
    together_accesses = 0;
    together_beats = 0;
    crossing_checks = 0;
    crossing_skipped = 0;
    crossing_offsets = '0;
    wait (pclk_index >= 1);

    // from the random start, both resets low from power-up
    first_offset = seed % (2 * TOGETHER_OFFSETS + 1) - TOGETHER_OFFSETS;
    together_at_offset(first_offset, 1'b1);

    // each offset within one pclk period, both orders
    for (int offset = -TOGETHER_OFFSETS; offset <= TOGETHER_OFFSETS; offset++) begin
      together_at_offset(offset, 1'b0);
      together_at_offset(offset, 1'b1);
    end

    // in each cycle of a transfer
    for (int kind = 0; kind < 4; kind++) begin
      together_in_transfer(kind, 1'b1);
      together_in_transfer(kind, 1'b0);
    end
    $display("together: %0d first accesses and %0d first beats judged", together_accesses, together_beats);
    check_crossing_offsets();

    // the case from a last release with no beat offered
    together_at_offset(first_offset, 1'b0, 1'b0);
    load_case("resets");
    run_case(1'b1);
  endtask

  // update figures: lane n carries a DC input of 3^n units and its NCO turns a quarter turn an edge, so the sum
  // at dac_data, turned back by the same quarter turn, splits into one symbol per lane
  localparam int PROBE_DECODE = 1;
  localparam int PROBE_STOPPED = 2;
  localparam int PROBE_RUNNING = 3;
  localparam int PROBE_DELAY = 4;
  localparam int PROBE_LOOP = 5;
  localparam int ALT_WINDOW = 1024;
  localparam logic [3:0] SYMBOL_ABSENT = 4'd4;
  localparam logic [3:0] SYMBOL_INVALID = 4'd15;

  logic [35:0] alt_data [ALT_WINDOW];
  int decode_unit;
  int figure_latency;
  int figure_spread;
  int figure_loop;

  function automatic int update_edge(input int occasion);
    return 4 * occasion + 4 + OCCASION_TO_UPDATE_EDGES;
  endfunction

  function automatic int balanced_ternary(input int value, output int digits [4]);
    int remainder;
    for (int n = 0; n < 4; n++) begin
      remainder = ((value % 3) + 3) % 3;
      digits[n] = (remainder == 2) ? -1 : remainder;
      value = (value - digits[n]) / 3;
    end
    return value;
  endfunction

  function automatic logic [15:0] decode_symbols(input logic [31:0] word, input int edge_number);
    int i_part;
    int q_part;
    int real_part;
    int imag_part;
    int real_units;
    int imag_units;
    int real_digits [4];
    int imag_digits [4];
    logic [15:0] symbols;
    i_part = int'(signed'(word[15:0]));
    q_part = int'(signed'(word[31:16]));
    case (((edge_number % 4) + 4) % 4)
      0: begin real_part = i_part; imag_part = q_part; end
      1: begin real_part = q_part; imag_part = -i_part; end
      2: begin real_part = -i_part; imag_part = -q_part; end
      default: begin real_part = -q_part; imag_part = i_part; end
    endcase
    real_units = int'(real'(real_part) / decode_unit);
    imag_units = int'(real'(imag_part) / decode_unit);
    if (4 * (real_part - real_units * decode_unit) > decode_unit || 4 * (real_units * decode_unit - real_part) > decode_unit
        || 4 * (imag_part - imag_units * decode_unit) > decode_unit || 4 * (imag_units * decode_unit - imag_part) > decode_unit) begin
      return {4{SYMBOL_INVALID}};
    end
    if (balanced_ternary(real_units, real_digits) != 0 || balanced_ternary(imag_units, imag_digits) != 0) begin
      return {4{SYMBOL_INVALID}};
    end
    for (int n = 0; n < 4; n++) begin
      if (real_digits[n] != 0 && imag_digits[n] != 0) begin
        return {4{SYMBOL_INVALID}};
      end else if (real_digits[n] != 0) begin
        symbols[4 * n +: 4] = real_digits[n] > 0 ? 4'd0 : 4'd2;
      end else if (imag_digits[n] != 0) begin
        symbols[4 * n +: 4] = imag_digits[n] > 0 ? 4'd1 : 4'd3;
      end else begin
        symbols[4 * n +: 4] = SYMBOL_ABSENT;
      end
    end
    return symbols;
  endfunction

  task automatic note_update(input string what, input int latency [4], input int lanes,
                             input string label = "landing per lane");
    int low;
    int high;
    string text;
    low = 1 << 30;
    high = -(1 << 30);
    text = "";
    for (int n = 0; n < 4; n++) begin
      if (lanes & (1 << n)) begin
        low = latency[n] < low ? latency[n] : low;
        high = latency[n] > high ? latency[n] : high;
        text = {text, $sformatf(" %0d", latency[n])};
      end
    end
    $display("update %s: %s%s, spread %0d", what, label, text, high - low);
    if (high - low > figure_spread) begin
      figure_spread = high - low;
    end
  endtask

  // stopped lanes: the phase at the restart gives each lane's landing edge modulo 4
  task automatic measure_stopped(input int occasion, input int decode_div4);
    int upd;
    int latency [4];
    int seen [4];
    logic [15:0] symbols;
    int landing;
    upd = update_edge(occasion);
    seen = '{default: 0};
    for (int t = 4 * decode_div4; t < 4 * decode_div4 + 64; t++) begin
      if (dac_trace[t][32] !== 1'b1) begin
        fail($sformatf("stopped update: no output at cycle %0d", t));
        return;
      end
      symbols = decode_symbols(dac_trace[t][31:0], t);
      for (int n = 0; n < 4; n++) begin
        if (symbols[4 * n +: 4] > 3) begin
          fail($sformatf("stopped update: cycle %0d data %08h does not decode", t, dac_trace[t][31:0]));
          return;
        end
        landing = 1 - LANDING_TO_DAC_EDGES - int'(symbols[4 * n +: 4]);
        landing = (((landing - upd) % 4) + 4) % 4;
        landing = landing == 0 ? 4 : landing;
        if (seen[n] && latency[n] != landing) begin
          fail($sformatf("stopped update: lane %0d phase moved at cycle %0d", n, t));
          return;
        end
        latency[n] = landing;
        seen[n] = 1;
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (latency[n] > figure_latency) begin
        figure_latency = latency[n];
      end
    end
    note_update("with all lanes stopped (modulo 4)", latency, 4'hF);
  endtask

  // running lanes: the edge on which each lane's symbol turns
  task automatic measure_running(input int occasion);
    int upd;
    int latency [4];
    logic [15:0] earlier;
    logic [15:0] symbols;
    bit found [4];
    upd = update_edge(occasion);
    found = '{default: 1'b0};
    earlier = decode_symbols(dac_trace[upd][31:0], upd);
    for (int t = upd + 1; t < upd + 128; t++) begin
      symbols = decode_symbols(dac_trace[t][31:0], t);
      for (int n = 0; n < 4; n++) begin
        if (symbols[4 * n +: 4] > 3 || earlier[4 * n +: 4] > 3) begin
          fail($sformatf("running update: cycle %0d data %08h does not decode", t, dac_trace[t][31:0]));
          return;
        end
        if (!found[n] && symbols[4 * n +: 4] != earlier[4 * n +: 4]) begin
          found[n] = 1'b1;
          latency[n] = t - LANDING_TO_DAC_EDGES - upd;
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (!found[n]) begin
        fail($sformatf("running update: lane %0d never turned", n));
        return;
      end
      if (latency[n] > figure_latency) begin
        figure_latency = latency[n];
      end
    end
    note_update("in running lanes", latency, 4'hF);
  endtask

  // delay: the first cycle at which the output leaves the model's run without that lane's delay update
  task automatic measure_delay(input int window);
    int first [4];
    for (int n = 0; n < 4; n++) begin
      $readmemh($sformatf("%s/%s/alt%0d.mem", cases_dir, case_name, n), alt_data);
      first[n] = -1;
      for (int t = window; t < window + ALT_WINDOW && first[n] < 0; t++) begin
        if (dac_trace[t] !== alt_data[t - window]) begin
          first[n] = t;
        end
      end
      if (first[n] < 0) begin
        fail($sformatf("delay update: lane %0d never showed", n));
        return;
      end
    end
    note_update("of the delay in running lanes", first, 4'hF, "first changed clk_core cycle per lane");
  endtask

  // loop: windows are bursts of exactly one window of feedback; the lane's DC output turns at the landing
  task automatic measure_loop(input int bursts);
    int found;
    int last_sample;
    int landing;
    int latency;
    found = 0;
    for (int k = 1; k < case_div4 && found < bursts; k++) begin
      if (stim[k - 1][292] === 1'b1 && stim[k][292] !== 1'b1) begin
        last_sample = k - 1;
        landing = -1;
        for (int t = 4 * last_sample + 4; t < 4 * last_sample + 4 * 60; t++) begin
          if (dac_trace[t][32] === 1'b1 && dac_trace[t - 1][32] === 1'b1 && dac_trace[t] !== dac_trace[t - 1]) begin
            landing = t - LANDING_TO_DAC_EDGES;
            break;
          end
        end
        if (landing < 0) begin
          fail($sformatf("loop: no correction seen after the window ending in cycle %0d", last_sample));
          return;
        end
        latency = (landing - 4 * last_sample + 3) / 4;
        $display("loop: window ending in clk_div4 cycle %0d, corrected phase in the NCO at clk_core cycle %0d, %0d clk_div4 cycles",
                 last_sample, landing, latency);
        if (latency > figure_loop) begin
          figure_loop = latency;
        end
        found++;
      end
    end
    if (found < bursts) begin
      fail($sformatf("loop: %0d of %0d windows measured", found, bursts));
    end
  endtask

  task automatic measure_probes();
    int kind;
    for (int i = 0; i < case_probes; i++) begin
      kind = probe[i][63:56];
      case (kind)
        PROBE_DECODE: decode_unit = probe[i][31:0];
        PROBE_STOPPED: measure_stopped(probe[i][31:0], probe[i][47:32]);
        PROBE_RUNNING: measure_running(probe[i][31:0]);
        PROBE_DELAY: begin
          if (probe[i][55:48] == 0) begin
            measure_delay(probe[i][31:0]);
          end
        end
        PROBE_LOOP: measure_loop(probe[i][31:0]);
        default: fail($sformatf("case %s: unknown probe kind %0d", case_name, kind));
      endcase
    end
  endtask

  task automatic test_updates();
    figure_latency = -1;
    figure_spread = -1;
    power_up();
    align_sync();
    load_case("updates");
    run_case(1'b1);
    measure_probes();
    $display("FIGURE update_latency_cycles %0d", figure_latency);
    $display("FIGURE update_spread_cycles %0d", figure_spread);
  endtask

  task automatic test_loop();
    figure_loop = -1;
    power_up();
    align_sync();
    load_case("loop");
    run_case(1'b1);
    power_up();
    align_sync();
    load_case("loop_open");
    run_case(1'b1);
    measure_probes();
    $display("FIGURE loop_latency_div4_cycles %0d", figure_loop);
  endtask

endmodule
