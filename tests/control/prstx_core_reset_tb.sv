`timescale 1ns/1ps

module prstx_core_reset_tb;

  // clock edges in ps; a prediction that meets an edge of the other clock is not used, since its order is not specified
  localparam longint CORE_PERIOD_PS = 941;
  localparam longint PCLK_PERIOD_PS = 10000;
  localparam longint PCLK_FIRST_PS = 1313;

  // figures of the specification
  localparam int CORE_RUN_EDGES = 25;
  localparam int RESET_REACH_EDGES = 8;
  localparam int STAGE_EDGES = 2;
  localparam int WRITE_DONE_EDGES = 3;
  localparam int READ_DONE_EDGES = 4;
  localparam int LOCAL_CYCLES = 2;
  localparam int APB_RESET_MIN_CYCLES = 2;
  localparam int CORE_RESET_MIN_CYCLES = 2;
  localparam int RUN_LEAD_MIN = 4;
  localparam int RUN_TAIL_CYCLES = 2;
  localparam int LANE_LATENCY = 54;
  localparam int COMBINER_EDGES = 3;
  localparam int UPDATE_PIN_EDGES = 6;

  // An access that needs the core side while the APB side sees a core reset is decoded on its setup edge and
  // completes on the sixth edge after it, and a request in flight completes on the eighth edge after the first
  // pclk edge that follows the fall of rst_n (withdrawn once five edges have seen the reset). Both counts are
  // those of the APB side's rst_n synchronizer pairs, which see the reset two edges after the fall.
  localparam int REFUSE_CYCLES = 7;
  localparam int WITHDRAW_EDGES = 8;
  localparam int SEEN_EDGES = 2;

  // bench choices: how long rst_n stays low after an access starts, how long clk_core stays stopped, and the
  // offsets in a pclk period of the short rst_n pulses
  localparam int HOLD_CYCLES = 40;
  localparam int STOP_CYCLES = 200;
  localparam int ACCESS_LIMIT_CYCLES = 600;
  localparam int PULSE_POSITIONS = 10;

  localparam logic [2:0] OP_CONFIG = 3'd0;
  localparam logic [2:0] OP_COMMIT = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_RUN_LEAD = 16'h0008;
  localparam logic [15:0] ADDR_RUN_LENGTH = 16'h000C;
  localparam logic [15:0] ADDR_LOOP_WINDOW = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_DELAY = 16'h0014;
  localparam logic [15:0] ADDR_LOOP_GAIN = 16'h0018;
  localparam logic [15:0] ADDR_COMMIT = 16'h001C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0024;
  localparam logic [15:0] ADDR_FB_CAPTURE = 16'h1000;
  localparam logic [15:0] ADDR_REF_CAPTURE = 16'h1800;

  localparam logic [31:0] ID_VALUE = 32'h5052_5354;
  localparam int STATUS_CONFIG_VALID = 9;
  localparam int STATUS_ALIGNED = 10;
  localparam logic [11:0] SELECT_ALL = 12'hfff;

  localparam int FB_WORD = 5;
  localparam int REF_WORD = 6;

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

  // clocks; clk_core keeps its grid while stopped, so a restart comes on a grid edge
  bit core_enable = 1'b1;
  int core_edge;
  int pclk_edge;

  initial begin
    clk_core = 1'b0;
    #0.5;
    forever begin
      clk_core = core_enable;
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

  // edge times, since a stopped clk_core leaves gaps in its edges
  localparam int TRACE = 1 << 16;
  longint core_edge_ps [TRACE];

  // through a variable, because Verilator takes $realtime in whole units inside a longer expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  // an act seen on a falling edge is taken by the next rising edge, which may come late when clk_core stops
  bit act_pending;
  logic [2:0] act_pending_operation;
  logic [10:0] act_pending_address;
  int act_edges [$];
  logic [2:0] act_operations [$];
  logic [10:0] act_addresses [$];

  always @(posedge clk_core) begin
    core_edge_ps[(core_edge + 1) % TRACE] = now_ps();
    if (act_pending) begin
      act_edges.push_back(core_edge + 1);
      act_operations.push_back(act_pending_operation);
      act_addresses.push_back(act_pending_address);
    end
    core_edge <= core_edge + 1;
  end

  always @(posedge pclk) begin
    pclk_edge <= pclk_edge + 1;
  end

  // edge arithmetic
  bit coincident;

  function automatic longint core_time(input int edge_number);
    return core_edge_ps[edge_number % TRACE];
  endfunction

  function automatic longint pclk_time(input int edge_number);
    return PCLK_FIRST_PS + longint'(edge_number) * PCLK_PERIOD_PS;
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


  // waits end on a falling edge of clk_core, where core_edge names the last rising edge
  task automatic wait_core(input int edge_number);
    while (core_edge < edge_number) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_pclk(input int edge_number);
    while (pclk_edge < edge_number) begin
      @(negedge pclk);
    end
  endtask

  // results
  string test_name;
  string case_name;
  string misclassify;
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

  // fault cases are those that a wrong table must fail, and bound cases lie beside them
  task automatic end_case();
    cases_run++;
    $display("CASE %s %s %s %s", test_name, case_name, case_fault ? "fault" : "bound",
             case_errors == 0 ? "PASS" : "FAIL");
  endtask


  // the table of accesses: the row while the APB side sees a core reset follows from the kind, and the row
  // while clk_core is stopped with rst_n high from whether the access needs the core side
  typedef enum int {
    LOCAL_READ,
    LOCAL_WRITE,
    SLAVE_ERROR,
    CORE_READ,
    CAPTURE_READ,
    CONFIG_WRITE,
    COMMAND_WRITE
  } kind_t;

  typedef enum int {
    AS_USUAL,
    HELD,
    REFUSED
  } outcome_t;

  typedef struct {
    string       name;
    string       label;
    kind_t       kind;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    bit          waits;
  } entry_t;

  entry_t entries [$];

  task automatic add(input string name, input string label, input kind_t kind, input bit write,
                     input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected, input bit waits);
    entry_t entry;
    entry.name = name;
    entry.label = label;
    entry.kind = kind;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.expected = expected;
    entry.waits = waits;
    entries.push_back(entry);
  endtask

  function automatic logic [31:0] feedback_word(input int index);
    return 32'hfb00_0000 + 32'(index);
  endfunction

  function automatic logic [31:0] reference_word(input int index);
    return 32'hae00_0000 + 32'(index);
  endfunction

  task automatic build_table();
    // stay on the APB side
    add("id_read", "read of ID", LOCAL_READ, 0, ADDR_ID, 0, ID_VALUE, 0);
    add("ctrl_read", "read of CTRL", LOCAL_READ, 0, ADDR_CTRL, 0, 0, 0);
    add("run_lead_read", "read of RUN_LEAD", LOCAL_READ, 0, ADDR_RUN_LEAD, 0, 0, 0);
    add("run_length_read", "read of RUN_LENGTH", LOCAL_READ, 0, ADDR_RUN_LENGTH, 0, 0, 0);
    add("loop_window_read", "read of LOOP_WINDOW", LOCAL_READ, 0, ADDR_LOOP_WINDOW, 0, 0, 0);
    add("loop_delay_read", "read of LOOP_DELAY", LOCAL_READ, 0, ADDR_LOOP_DELAY, 0, 0, 0);
    add("loop_gain_read", "read of LOOP_GAIN", LOCAL_READ, 0, ADDR_LOOP_GAIN, 0, 0, 0);
    add("fcw0_read", "read of FCW_0", LOCAL_READ, 0, 16'h0100, 0, 0, 0);
    add("phase1_read", "read of PHASE_1", LOCAL_READ, 0, 16'h0124, 0, 0, 0);
    add("delay2_read", "read of DELAY_2", LOCAL_READ, 0, 16'h0148, 0, 0, 0);
    add("gain3_read", "read of GAIN_3", LOCAL_READ, 0, 16'h016C, 0, 0, 0);
    add("capture_register_read", "read of CAPTURE", LOCAL_READ, 0, ADDR_CAPTURE, 0, 0, 0);
    add("status_write_zero", "write of STATUS with bits 5:0 clear", LOCAL_WRITE, 1, ADDR_STATUS, 32'h0000_0700, 0, 0);
    add("capture_write_zero", "write of CAPTURE with bit 0 clear", LOCAL_WRITE, 1, ADDR_CAPTURE, 32'hffff_fffe, 0, 0);
    add("error_unlisted_read", "read of unlisted 0x0028", SLAVE_ERROR, 0, 16'h0028, 0, 0, 0);
    add("error_misaligned_read", "read of misaligned 0x0006", SLAVE_ERROR, 0, 16'h0006, 0, 0, 0);
    add("error_lane_gap_read", "read of unlisted 0x011C", SLAVE_ERROR, 0, 16'h011C, 0, 0, 0);
    add("error_past_reference_read", "read of unlisted 0x1A00", SLAVE_ERROR, 0, 16'h1A00, 0, 0, 0);
    add("error_unlisted_write", "write of unlisted 0x0040", SLAVE_ERROR, 1, 16'h0040, 32'h1, 0, 0);
    add("error_id_write", "write of ID", SLAVE_ERROR, 1, ADDR_ID, 32'h1, 0, 0);
    add("error_loop_phase_write", "write of LOOP_PHASE_1", SLAVE_ERROR, 1, 16'h0130, 32'h1, 0, 0);
    add("error_loop_delay_write", "write of LOOP_DELAY_2", SLAVE_ERROR, 1, 16'h0154, 32'h1, 0, 0);
    add("error_estimate_write", "write of ESTIMATE_3", SLAVE_ERROR, 1, 16'h0178, 32'h1, 0, 0);
    add("error_feedback_write", "write of FB_CAPTURE", SLAVE_ERROR, 1, 16'h1004, 32'h1, 0, 0);
    add("error_reference_write", "write of REF_CAPTURE", SLAVE_ERROR, 1, ADDR_REF_CAPTURE, 32'h1, 0, 0);

    // need the core side
    add("commit_read", "read of COMMIT", CORE_READ, 0, ADDR_COMMIT, 0, 0, 1);
    add("status_read", "read of STATUS", CORE_READ, 0, ADDR_STATUS, 0, 0, 1);
    add("loop_phase0_read", "read of LOOP_PHASE_0", CORE_READ, 0, 16'h0110, 0, 0, 1);
    add("loop_delay1_read", "read of LOOP_DELAY_1", CORE_READ, 0, 16'h0134, 0, 0, 1);
    add("estimate2_read", "read of ESTIMATE_2", CORE_READ, 0, 16'h0158, 0, 0, 1);
    add("loop_phase3_read", "read of LOOP_PHASE_3", CORE_READ, 0, 16'h0170, 0, 0, 1);
    add("feedback_capture_read", "read of FB_CAPTURE", CAPTURE_READ, 0, ADDR_FB_CAPTURE + 16'(4 * FB_WORD), 0,
        feedback_word(FB_WORD), 1);
    add("reference_capture_read", "read of REF_CAPTURE", CAPTURE_READ, 0, ADDR_REF_CAPTURE + 16'(4 * REF_WORD), 0,
        reference_word(REF_WORD), 1);
    add("ctrl_write", "write of CTRL", CONFIG_WRITE, 1, ADDR_CTRL, 32'h0000_002e, 0, 1);
    add("run_lead_write", "write of RUN_LEAD", CONFIG_WRITE, 1, ADDR_RUN_LEAD, 32'h0000_0222, 0, 1);
    add("loop_gain_write", "write of LOOP_GAIN", CONFIG_WRITE, 1, ADDR_LOOP_GAIN, 32'h0000_4321, 0, 1);
    add("fcw1_write", "write of FCW_1", CONFIG_WRITE, 1, 16'h0120, 32'h1357_9bdf, 0, 1);
    add("gain0_write", "write of GAIN_0", CONFIG_WRITE, 1, 16'h010C, 32'h0000_4000, 0, 1);
    add("commit_write", "write of COMMIT", COMMAND_WRITE, 1, ADDR_COMMIT, 32'h0000_0a5a, 0, 1);
    add("release_write", "write of CAPTURE with bit 0 set", COMMAND_WRITE, 1, ADDR_CAPTURE, 32'h0000_0001, 0, 1);
    add("clear_write", "write of STATUS with bits 5:0 set", COMMAND_WRITE, 1, ADDR_STATUS, 32'h0000_003f, 0, 1);
  endtask

  function automatic int find_entry(input string name);
    foreach (entries[i]) begin
      if (entries[i].name == name) begin
        return i;
      end
    end
    return -1;
  endfunction

  // the listing under test: the table, with one access moved to another row by +misclassify
  function automatic bit listed_waiting(input entry_t entry);
    return entry.waits ^ (entry.name == misclassify);
  endfunction

  function automatic outcome_t reset_outcome(input entry_t entry);
    if (!entry.waits) begin
      return AS_USUAL;
    end
    return (entry.kind == CONFIG_WRITE) ? HELD : REFUSED;
  endfunction

  function automatic outcome_t listed_outcome(input entry_t entry);
    if (entry.name != misclassify) begin
      return reset_outcome(entry);
    end
    return (reset_outcome(entry) == REFUSED) ? AS_USUAL : REFUSED;
  endfunction

  function automatic string outcome_text(input outcome_t outcome);
    case (outcome)
      AS_USUAL: return "completing as usual";
      HELD: return "held for the push";
      default: return "refused";
    endcase
  endfunction

  // cases that the finding's copy (+finding=e3, an APB side blind to the core reset) must fail
  string finding;

  function automatic bit fault_case(input entry_t entry, input bit rule);
    return entry.name == misclassify || (finding == "e3" && rule);
  endfunction

  function automatic logic [2:0] entry_operation(input entry_t entry);
    if (!entry.write) begin
      return OP_READ;
    end
    if (entry.address == ADDR_COMMIT) begin
      return OP_COMMIT;
    end
    if (entry.address == ADDR_CAPTURE) begin
      return OP_RELEASE;
    end
    if (entry.address == ADDR_STATUS) begin
      return OP_CLEAR;
    end
    return OP_CONFIG;
  endfunction
  // configuration held on the APB side, as the bench wrote it
  logic [31:0] shadow [logic [15:0]];

  function automatic logic [31:0] stored_value(input logic [15:0] address, input logic [31:0] data);
    case (address)
      ADDR_CTRL: return {25'd0, data[6:0]};
      ADDR_RUN_LEAD: return {16'd0, data[15:0]};
      ADDR_RUN_LENGTH: return {8'd0, data[23:0]};
      ADDR_LOOP_WINDOW: return (data[9:0] == 0 || data[9:0] > 512) ? 32'd512 : {22'd0, data[9:0]};
      ADDR_LOOP_DELAY: return (data[10:0] > 1535) ? 32'd1535 : {21'd0, data[10:0]};
      ADDR_LOOP_GAIN: return {16'd0, data[15:0]};
      default: begin
        case (address[4:2])
          3'd2: return {8'd0, data[23:0]};
          3'd3: return {16'd0, data[15:0]};
          default: return data;
        endcase
      end
    endcase
  endfunction

  function automatic logic [31:0] expected_read(input entry_t entry);
    if (entry.kind == LOCAL_READ && shadow.exists(entry.address)) begin
      return shadow[entry.address];
    end
    return entry.expected;
  endfunction

  // core side copy of a configuration register, RTL only
  function automatic logic [31:0] core_copy(input logic [15:0] address);
    int lane;
    lane = (address - 16'h0100) / 32;
    case (address)
      ADDR_CTRL: return {25'd0, dut.u_config.cfg_loop_enable, dut.u_config.cfg_observe, dut.u_config.cfg_lane_enable};
      ADDR_RUN_LEAD: return {16'd0, dut.u_config.cfg_run_lead};
      ADDR_RUN_LENGTH: return {8'd0, dut.u_config.cfg_run_length};
      ADDR_LOOP_WINDOW: return {22'd0, dut.u_config.cfg_window_length};
      ADDR_LOOP_DELAY: return {21'd0, dut.u_config.cfg_loop_delay};
      ADDR_LOOP_GAIN: return {16'd0, dut.u_config.cfg_loop_gain};
      default: begin
        case (address[4:2])
          3'd0: return dut.u_config.cfg_fcw[32*lane +: 32];
          3'd1: return dut.u_config.cfg_phase[32*lane +: 32];
          3'd2: return {8'd0, dut.u_config.cfg_delay[24*lane +: 24]};
          default: return {16'd0, dut.u_config.cfg_gain[16*lane +: 16]};
        endcase
      end
    endcase
  endfunction

  // every configuration register of the core side's copy against the APB side's registers as the bench wrote them
  task automatic check_copy(input string what);
    int mismatches;
    string first;
    mismatches = 0;
    foreach (shadow[address]) begin
      if (core_copy(address) !== shadow[address]) begin
        if (mismatches == 0) begin
          first = $sformatf("%04h holds %08h, written %08h", address, core_copy(address), shadow[address]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: the core side's copy differs from the APB registers in %0d registers, the first at %s",
                     what, mismatches, first));
    end
  endtask
  // crossing records: the edges on which the core side acts and raises its acknowledge, and the pclk edges that
  // raise the request
  int ack_edges [$];
  int request_edges [$];
  logic ack_seen;
  logic request_seen;

  always @(negedge clk_core) begin
    if (core_edge >= 0) begin
      act_pending = dut.u_config.act === 1'b1;
      act_pending_operation = dut.u_config.operation;
      act_pending_address = dut.u_config.address;
      if (dut.u_config.link_acknowledge === 1'b1 && ack_seen !== 1'b1) begin
        ack_edges.push_back(core_edge);
      end
      ack_seen = dut.u_config.link_acknowledge;
    end
  end

  always @(negedge pclk) begin
    if (dut.u_apb.link_request === 1'b1 && request_seen !== 1'b1) begin
      request_edges.push_back(pclk_edge);
    end
    request_seen = dut.u_apb.link_request;
  end

  task automatic clear_records();
    act_edges.delete();
    act_operations.delete();
    act_addresses.delete();
    ack_edges.delete();
    request_edges.delete();
  endtask

  // port and lane pin trace, one entry per clk_core edge, written on the falling edge after it
  logic [3:0]  trace_run [TRACE];
  logic        trace_dac [TRACE];
  logic [31:0] trace_dac_data [TRACE];
  logic [3:0]  trace_strobe [TRACE];

  always @(negedge clk_core) begin
    if (core_edge >= 0) begin
      trace_run[core_edge % TRACE] = {dut.u_lane3.run, dut.u_lane2.run, dut.u_lane1.run, dut.u_lane0.run};
      trace_dac[core_edge % TRACE] = dac_valid;
      trace_dac_data[core_edge % TRACE] = dac_data;
      trace_strobe[core_edge % TRACE] = {dut.u_lane3.upd_strobe, dut.u_lane2.upd_strobe, dut.u_lane1.upd_strobe,
                                         dut.u_lane0.upd_strobe};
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

  // capture memories with a known word at every index, so that a capture read has an answer to check; the
  // reference capture sits in SRAM words 192 to 255, above the delay line
  localparam int REFERENCE_CAPTURE_BASE = 192;

  task automatic load_captures();
    for (int i = 0; i < 256; i++) begin
      dut.u_loop.u_correlator.u_memory.u_ram.mem[i] = {feedback_word(2 * i + 1), feedback_word(2 * i)};
      if (i >= REFERENCE_CAPTURE_BASE) begin
        dut.u_loop.u_reference.u_memory.u_ram.mem[i] = {reference_word(2 * (i - REFERENCE_CAPTURE_BASE) + 1),
                                                         reference_word(2 * (i - REFERENCE_CAPTURE_BASE))};
      end else begin
        dut.u_loop.u_reference.u_memory.u_ram.mem[i] = {2{32'h5a5a_5a5a}};
      end
    end
  endtask

  // APB master; every access starts and ends on falling edges of pclk
  int access_setup_edge;
  int access_done_edge;
  logic [31:0] access_data;
  logic access_error;
  bit access_active;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // access_setup_edge is the pclk edge that ends the setup phase and access_done_edge the one that completes it
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data);
    access_active = 1'b1;
    access_done_edge = -1;
    access_data = '0;
    access_error = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    access_setup_edge = pclk_edge + 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      if (pclk_edge - access_setup_edge > ACCESS_LIMIT_CYCLES) begin
        fail($sformatf("APB access to %04h never completed in %0d pclk cycles", address, ACCESS_LIMIT_CYCLES));
        apb_idle();
        access_active = 1'b0;
        return;
      end
    end
    access_done_edge = pclk_edge + 1;
    access_data = apb_prdata;
    access_error = apb_pslverr;
    @(negedge pclk);
    apb_idle();
    access_active = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    if (access_error !== 1'b0) begin
      fail($sformatf("APB write %04h: pslverr %b", address, access_error));
    end
    if (shadow.exists(address)) begin
      shadow[address] = stored_value(address, data);
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0);
    data = access_data;
    if (access_error !== 1'b0) begin
      fail($sformatf("APB read %04h: pslverr %b", address, access_error));
    end
  endtask


  function automatic logic [15:0] lane_address(input int lane, input int offset);
    return 16'h0100 + 16'(32 * lane) + 16'(offset);
  endfunction

  // the link is idle, the core side holds a copy and no fetch or push is pending
  task automatic settle_link();
    int cycles;
    cycles = 0;
    while (!(dut.u_apb.state == 0 && dut.u_apb.link_request === 1'b0 && dut.u_apb.acknowledge === 1'b0
             && dut.u_apb.fetch === 1'b0 && dut.u_apb.push_pending === 1'b0 && dut.u_config.link_fetch === 1'b0
             && dut.u_config.link_acknowledge === 1'b0 && dut.u_config.config_valid === 1'b1)) begin
      @(negedge pclk);
      cycles++;
      if (cycles > 400) begin
        fail("bench: the link never settled");
        return;
      end
    end
    repeat (3) @(negedge pclk);
  endtask

  // resets and sync
  int release_edge;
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

  task automatic assert_core_reset();
    @(negedge clk_core);
    rst_n = 1'b0;
    wait_core(core_edge + 1 + RESET_REACH_EDGES + 4);
    if (dut.reset_top !== 1'b1) begin
      fail("bench: the core side is not in reset 12 edges after rst_n fell");
    end
  endtask

  // rst_n rises after a falling clk_core edge, so r is the next rising edge
  task automatic release_core_reset();
    @(negedge clk_core);
    rst_n = 1'b1;
    release_edge = core_edge + 1;
  endtask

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

  // a sync a multiple of 4 edges after edge 0, sampled after the core side runs
  task automatic send_sync();
    int sync_edge;
    sync_edge = core_edge + 8;
    if (sync_edge < release_edge + CORE_RUN_EDGES + 3) begin
      sync_edge = release_edge + CORE_RUN_EDGES + 3;
    end
    sync_edge += (4 - sync_edge % 4) % 4;
    sync_at(sync_edge);
    wait_core(sync_edge + 12);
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

  // both resets from power-up, then the core side's fetch answered
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    release_core_reset();
    wait_core(release_edge + CORE_RUN_EDGES + 4);
    settle_link();
  endtask

  task automatic write_control(input logic [31:0] values [6]);
    logic [15:0] addresses [6];
    addresses = '{ADDR_CTRL, ADDR_RUN_LEAD, ADDR_RUN_LENGTH, ADDR_LOOP_WINDOW, ADDR_LOOP_DELAY, ADDR_LOOP_GAIN};
    foreach (addresses[i]) begin
      apb_write(addresses[i], values[i]);
    end
  endtask

  // configuration read back by the table's APB-side reads
  task automatic table_configuration();
    write_control('{32'h0000_002f, 32'h0000_0011, 32'h0000_0123, 32'h0000_0100, 32'h0000_0055, 32'h0000_1234});
    apb_write(16'h0100, 32'h0123_4567);
    apb_write(16'h0124, 32'h89ab_cdef);
    apb_write(16'h0148, 32'h0012_3456);
    apb_write(16'h016C, 32'h0000_7654);
  endtask

  task automatic bring_up();
    power_up();
    table_configuration();
    send_sync();
    wait_ready();
    load_captures();
  endtask

  // answer and side effects of one table access, once it has completed
  task automatic check_answer(input entry_t entry, input logic [31:0] want);
    logic [31:0] data;
    if (access_done_edge < 0) begin
      return;
    end
    case (entry.kind)
      SLAVE_ERROR: begin
        if (access_error !== 1'b1 || access_data !== 32'h0) begin
          fail($sformatf("%s: pslverr %b, data %08h, expected an error reading 0", entry.label, access_error,
                         access_data));
        end
      end
      LOCAL_READ, CORE_READ, CAPTURE_READ: begin
        if (access_error !== 1'b0 || access_data !== want) begin
          fail($sformatf("%s: pslverr %b, data %08h, expected %08h", entry.label, access_error, access_data, want));
        end
      end
      default: begin
        if (access_error !== 1'b0) begin
          fail($sformatf("%s: pslverr %b", entry.label, access_error));
        end
      end
    endcase
    if (entry.kind inside {LOCAL_READ, LOCAL_WRITE, SLAVE_ERROR}) begin
      if (request_edges.size() != 0) begin
        fail($sformatf("%s: raised a request to the core side on pclk edge %0d", entry.label, request_edges[0]));
      end
    end
    if (entry.kind == CONFIG_WRITE) begin
      if (core_copy(entry.address) !== stored_value(entry.address, entry.data)) begin
        fail($sformatf("%s: the core side holds %08h when the write completes, expected %08h", entry.label,
                       core_copy(entry.address), stored_value(entry.address, entry.data)));
      end
      shadow[entry.address] = stored_value(entry.address, entry.data);
    end
    if (entry.kind == COMMAND_WRITE && entry.address == ADDR_COMMIT) begin
      settle_link();
      apb_read(ADDR_COMMIT, data);
      if (data !== {19'd0, 1'b1, entry.data[11:0]}) begin
        fail($sformatf("%s: COMMIT reads %08h after it, expected armed with select %03h", entry.label, data,
                       entry.data[11:0]));
      end
    end
    if (entry.kind == CONFIG_WRITE) begin
      settle_link();
      apb_read(entry.address, data);
      if (data !== stored_value(entry.address, entry.data)) begin
        fail($sformatf("%s: reads back %08h, expected %08h", entry.label, data, stored_value(entry.address,
                       entry.data)));
      end
    end
  endtask

  // the core side's first act after it runs again: its edge, operation and word address
  task automatic check_act(input entry_t entry, input int want_edge, input string edge_name);
    if (act_edges.size() == 0) begin
      fail($sformatf("%s: the core side never acted on the request", entry.label));
      return;
    end
    if (act_edges[0] != want_edge || act_operations[0] !== entry_operation(entry)
        || act_addresses[0] !== entry.address[12:2]) begin
      fail($sformatf("%s: the core side acted on edge %0d with operation %0d at word %0d, expected %s (%0d), %0d, %0d",
                     entry.label, act_edges[0], act_operations[0], act_addresses[0], edge_name, want_edge,
                     entry_operation(entry), entry.address[12:2]));
    end
  endtask

  // the pclk edge on which a core-side access completes, from the edge on which the core side acts on it
  function automatic int predicted_done(input entry_t entry, input int act_edge);
    int acknowledge_edge;
    acknowledge_edge = act_edge;
    if (entry.kind == CAPTURE_READ) begin
      acknowledge_edge = (ack_edges.size() > 0) ? ack_edges[0] : -1;
      if (acknowledge_edge < 0) begin
        return -1;
      end
    end
    return pclk_edge_after(core_time(acknowledge_edge)) + (entry.write ? WRITE_DONE_EDGES : READ_DONE_EDGES);
  endfunction

  // a waiting access: after the release or restart it must be acted on at act_edge and complete as predicted
  task automatic check_completion(input entry_t entry, input int act_edge, input string act_name,
                                  input int base_edge, input string base_name, input string held);
    int want_done;
    real after_ns;
    string note;
    if (access_done_edge < 0) begin
      return;
    end
    if (!(entry.kind inside {CORE_READ, CAPTURE_READ, CONFIG_WRITE, COMMAND_WRITE})) begin
      return;
    end
    check_act(entry, act_edge, act_name);
    if (entry.kind == CAPTURE_READ && ack_edges.size() > 0 && ack_edges[0] <= act_edge) begin
      fail($sformatf("%s: acknowledged on edge %0d, not after the loop's answer to the act on %0d", entry.label,
                     ack_edges[0], act_edge));
    end
    coincident = 1'b0;
    want_done = predicted_done(entry, act_edge);
    after_ns = real'(pclk_time(access_done_edge) - core_time(base_edge)) / 1000.0;
    note = coincident ? " (edges coincide, not judged)" : "";
    $display("MEASURE %s %s: %s; acted on %s + %0d, completes %0.1f ns (%0.1f clk_core cycles) after %s, on pclk edge %0d, predicted %0d%s, %0d pclk cycles from the setup phase",
             test_name, entry.name, held, base_name, act_edges.size() > 0 ? act_edges[0] - base_edge : -1, after_ns,
             after_ns * 1000.0 / real'(CORE_PERIOD_PS), base_name, access_done_edge, want_done, note,
             access_done_edge - access_setup_edge + 1);
    if (!coincident && want_done != access_done_edge) begin
      fail($sformatf("%s: completed on pclk edge %0d, predicted %0d", entry.label, access_done_edge, want_done));
    end
  endtask


  // the answer of an access that completed while the APB side saw the core reset, by its listed row; done_edge is
  // the pclk edge on which it must complete
  task automatic judge_reset_access(input entry_t entry, input bit done_in_reset, input int done_edge,
                                    input string held);
    outcome_t outcome;
    int cycles;
    outcome = listed_outcome(entry);
    cycles = access_done_edge - access_setup_edge + 1;
    if (!done_in_reset) begin
      fail($sformatf("%s: waited with apb_pready low %s, where it must complete during the core reset (listed as %s)",
                     entry.label, held, outcome_text(outcome)));
      return;
    end
    case (outcome)
      AS_USUAL: begin
        if (cycles != LOCAL_CYCLES || !usual_answer(entry)) begin
          fail($sformatf("%s: listed as completing as usual during a core reset, but it took %0d pclk cycles with pslverr %b and data %08h",
                         entry.label, cycles, access_error, access_data));
        end
      end
      HELD: begin
        if (access_done_edge != done_edge || access_error !== 1'b0) begin
          fail($sformatf("%s: listed as held for the push during a core reset, but it took %0d pclk cycles with pslverr %b (completion expected on pclk edge %0d, seen on %0d)",
                         entry.label, cycles, access_error, done_edge, access_done_edge));
        end
      end
      default: begin
        if (access_done_edge != done_edge || access_error !== 1'b1 || access_data !== 32'h0) begin
          fail($sformatf("%s: listed as refused during a core reset, but it took %0d pclk cycles with pslverr %b and data %08h (completion expected on pclk edge %0d, seen on %0d)",
                         entry.label, cycles, access_error, access_data, done_edge, access_done_edge));
        end
      end
    endcase
    $display("MEASURE %s %s: completes during the core reset in %0d pclk cycles, pslverr %b", test_name, case_name,
             cycles, access_error);
  endtask

  function automatic bit usual_answer(input entry_t entry);
    case (entry.kind)
      SLAVE_ERROR: return access_error === 1'b1 && access_data === 32'h0;
      LOCAL_READ: return access_error === 1'b0 && access_data === expected_read(entry);
      LOCAL_WRITE: return access_error === 1'b0;
      default: return 1'b0;
    endcase
  endfunction

  // what must hold once the core side runs again: a held write is in its copy, a refused access had no effect,
  // and STATUS reads config_valid
  task automatic check_after_reset(input entry_t entry, input bit done_in_reset, input bit written);
    logic [31:0] data;
    settle_link();
    if (written) begin
      shadow[entry.address] = stored_value(entry.address, entry.data);
    end
    check_copy({entry.label, ", after the core reset"});
    if (done_in_reset && reset_outcome(entry) == REFUSED) begin
      foreach (act_operations[i]) begin
        if (act_operations[i] != OP_CONFIG) begin
          fail($sformatf("%s: refused during the core reset, but the core side acted with operation %0d on edge %0d",
                         entry.label, act_operations[i], act_edges[i]));
        end
      end
      if (entry.address == ADDR_COMMIT && entry.write) begin
        apb_read(ADDR_COMMIT, data);
        if (data[12] !== 1'b0) begin
          fail($sformatf("%s: refused during the core reset, but COMMIT reads %08h after it", entry.label, data));
        end
      end
    end
    apb_read(ADDR_STATUS, data);
    if (data[STATUS_CONFIG_VALID] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads %08h after the core reset, config_valid expected", entry.label, data));
    end
  endtask

  // an access of the table started once the APB side sees a long core reset, with clk_core running
  task automatic reset_case(input int index);
    entry_t entry;
    bit done_in_reset;
    bit written;
    longint release_ps;
    int requests_in_reset;
    logic [31:0] data;
    entry = entries[index];
    begin_case(entry.name, fault_case(entry, entry.waits));
    settle_link();
    assert_core_reset();
    wait_pclk(pclk_edge + SEEN_EDGES + 2);
    clear_records();
    access_setup_edge = -1;
    release_ps = 0;
    fork
      apb_access(entry.write, entry.address, entry.data);
      begin
        wait (access_setup_edge >= 0);
        wait_pclk(access_setup_edge + 1);
        if (entry.kind == CONFIG_WRITE && dut.u_apb.local_data !== stored_value(entry.address, entry.data)) begin
          fail($sformatf("%s: the APB register holds %08h after the decode edge, expected %08h", entry.label,
                         dut.u_apb.local_data, stored_value(entry.address, entry.data)));
        end
        while (access_active && pclk_edge < access_setup_edge + HOLD_CYCLES) begin
          @(negedge pclk);
        end
        if (access_active) begin
          release_core_reset();
          release_ps = now_ps();
        end
      end
    join
    done_in_reset = access_done_edge >= 0 && release_ps == 0;
    written = entry.kind == CONFIG_WRITE && access_done_edge >= 0 && access_error === 1'b0;
    requests_in_reset = request_edges.size();
    judge_reset_access(entry, done_in_reset, access_setup_edge + REFUSE_CYCLES - 1,
                       $sformatf("for all %0d pclk cycles that rst_n was held low after its setup phase", HOLD_CYCLES));
    if (done_in_reset && requests_in_reset != 0) begin
      fail($sformatf("%s: raised a request to the core side during the core reset, on pclk edge %0d", entry.label,
                     request_edges[0]));
    end

    // a held write reads back during the reset
    if (done_in_reset && reset_outcome(entry) == HELD) begin
      apb_read(entry.address, data);
      if (data !== stored_value(entry.address, entry.data)) begin
        fail($sformatf("%s: reads back %08h during the core reset, expected %08h", entry.label, data,
                       stored_value(entry.address, entry.data)));
      end
    end
    if (release_ps == 0) begin
      wait_pclk(pclk_edge + 4);
      release_core_reset();
    end
    wait_core(release_edge + CORE_RUN_EDGES + 4);
    check_after_reset(entry, done_in_reset, written);
    end_case();
  endtask

  // A request in flight when rst_n falls: rst_n falls 8 ns before the access's decode edge P, so the core side is in
  // reset before it stages the request, and the APB side first sees the reset on P + 2 and withdraws the request
  // once it has seen it on three edges.
  task automatic in_flight_case(input int index);
    entry_t entry;
    bit done_in_reset;
    bit written;
    longint release_ps;
    int fall_edge;
    entry = entries[index];
    begin_case({"in_flight_", entry.name}, fault_case(entry, 1'b1));
    settle_link();
    clear_records();
    access_setup_edge = -1;
    release_ps = 0;
    fall_edge = -1;
    @(negedge pclk);
    fork
      apb_access(entry.write, entry.address, entry.data);
      begin
        #(7.0);
        rst_n = 1'b0;
        fall_edge = pclk_edge + 1;
        wait (access_setup_edge >= 0);
        if (access_setup_edge != fall_edge) begin
          fail($sformatf("bench: the setup phase ends on pclk edge %0d, rst_n fell before edge %0d", access_setup_edge,
                         fall_edge));
        end
        while (access_active && pclk_edge < access_setup_edge + HOLD_CYCLES) begin
          @(negedge pclk);
        end
        if (access_active) begin
          release_core_reset();
          release_ps = now_ps();
        end
      end
    join
    done_in_reset = access_done_edge >= 0 && release_ps == 0;
    written = entry.kind == CONFIG_WRITE && access_done_edge >= 0 && access_error === 1'b0;
    judge_reset_access(entry, done_in_reset, fall_edge + WITHDRAW_EDGES,
                       $sformatf("for all %0d pclk cycles that rst_n was held low after its setup phase", HOLD_CYCLES));
    if (release_ps == 0) begin
      wait_pclk(pclk_edge + 4);
      release_core_reset();
    end
    wait_core(release_edge + CORE_RUN_EDGES + 4);
    check_after_reset(entry, done_in_reset, written);
    end_case();
  endtask

  // presetn pulsed while the APB side sees a core reset: the push of the reset values is withdrawn and raised
  // again after the core reset, and neither an ID read nor a STATUS read waits behind it
  task automatic push_case();
    entry_t entry;
    int apb_release_edge;
    int push_edge;
    bit done_in_reset;
    longint release_ps;
    logic [31:0] data;
    entry = entries[find_entry("id_read")];
    entry.name = "id_read_behind_push";
    entry.label = "read of ID behind the push after presetn";
    begin_case("push_in_core_reset", fault_case(entries[find_entry("status_read")], 1'b1));
    settle_link();
    assert_core_reset();
    wait_pclk(pclk_edge + SEEN_EDGES + 2);
    clear_records();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_MIN_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_release_edge = pclk_edge + 1;
    for (int offset = 4; offset <= 24; offset += 4) begin
      shadow[16'(offset)] = (offset == ADDR_LOOP_WINDOW) ? 32'd512 : 32'd0;
    end
    for (int n = 0; n < 4; n++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        shadow[lane_address(n, offset)] = (offset == 12) ? 32'h0000_8000 : 32'd0;
      end
    end
    access_setup_edge = -1;
    release_ps = 0;
    fork
      apb_access(1'b0, ADDR_ID, '0);
      begin
        wait (access_setup_edge >= 0);
        while (access_active && pclk_edge < access_setup_edge + HOLD_CYCLES) begin
          @(negedge pclk);
        end
        if (access_active) begin
          release_core_reset();
          release_ps = now_ps();
        end
      end
    join
    done_in_reset = access_done_edge >= 0 && release_ps == 0;
    push_edge = (request_edges.size() > 0) ? request_edges[0] : -1;
    if (!done_in_reset) begin
      fail($sformatf("%s: waited with apb_pready low for all %0d pclk cycles that rst_n was held low after its setup phase, where it must complete during the core reset",
                     entry.label, HOLD_CYCLES));
    end else begin
      $display("MEASURE %s %s: push raised on R + %0d, the read completes on R + %0d", test_name, case_name,
               push_edge - apb_release_edge, access_done_edge - apb_release_edge);
      if (access_error !== 1'b0 || access_data !== ID_VALUE) begin
        fail($sformatf("%s: pslverr %b, data %08h", entry.label, access_error, access_data));
      end
      entry = entries[find_entry("status_read")];
      clear_records();
      apb_access(entry.write, entry.address, entry.data);
      judge_reset_access(entry, rst_n === 1'b0, access_setup_edge + REFUSE_CYCLES - 1, "with rst_n low");
      wait_pclk(pclk_edge + 4);
      release_core_reset();
    end
    wait_core(release_edge + CORE_RUN_EDGES + 4);
    settle_link();
    if (act_edges.size() == 0 || act_operations[0] !== OP_CONFIG || act_edges[0] < release_edge + CORE_RUN_EDGES) begin
      fail("the push of the reset values was not raised again after the core reset");
    end else begin
      $display("MEASURE %s %s: the push acted on r + %0d, word address %0d", test_name, case_name,
               act_edges[0] - release_edge, act_addresses[0]);
    end
    check_copy("after the push that followed the core reset");
    apb_read(ADDR_COMMIT, data);
    if (data[12] !== 1'b0) begin
      fail($sformatf("COMMIT reads %08h after the push, expected not armed", data));
    end
    end_case();
  endtask

  task automatic test_table();
    bring_up();
    foreach (entries[i]) begin
      reset_case(i);
    end
    foreach (entries[i]) begin
      if (entries[i].waits) begin
        in_flight_case(i);
      end
    end
    push_case();
  endtask
  // clk_core stopped; the enable changes on a falling edge, so no clock pulse is cut short
  int restart_edge;

  task automatic stop_clock();
    @(negedge clk_core);
    core_enable = 1'b0;
  endtask

  task automatic start_clock();
    core_enable = 1'b1;
    restart_edge = core_edge + 1;
  endtask

  // an APB-side access with clk_core stopped must complete as with the clock running; one that waits
  // STOP_CYCLES restarts the clock, so that it ends
  task automatic stopped_local(input entry_t entry);
    bit still_waiting;
    int cycles;
    clear_records();
    still_waiting = 1'b0;
    access_setup_edge = -1;
    fork
      apb_access(entry.write, entry.address, entry.data);
      begin
        wait (access_setup_edge >= 0);
        while (access_active && pclk_edge < access_setup_edge + STOP_CYCLES) begin
          @(negedge pclk);
        end
        if (access_active) begin
          still_waiting = 1'b1;
          start_clock();
        end
      end
    join
    cycles = access_done_edge - access_setup_edge + 1;
    if (still_waiting) begin
      if (!listed_waiting(entry)) begin
        fail($sformatf("%s: listed as completing while clk_core is stopped, but apb_pready stayed low for all %0d pclk cycles (%0d ns) of the stop",
                       entry.label, STOP_CYCLES, STOP_CYCLES * PCLK_PERIOD_PS / 1000));
      end
      stop_clock();
      return;
    end
    if (listed_waiting(entry)) begin
      fail($sformatf("%s: listed as waiting while clk_core is stopped, but it completed in %0d pclk cycles",
                     entry.label, cycles));
    end else if (cycles != LOCAL_CYCLES) begin
      fail($sformatf("%s: took %0d pclk cycles with clk_core stopped, %0d expected", entry.label, cycles,
                     LOCAL_CYCLES));
    end
    $display("MEASURE %s %s: completes with clk_core stopped in %0d pclk cycles", test_name, entry.name, cycles);
    check_answer(entry, expected_read(entry));
  endtask

  // clk_core stopped before the access; it restarts STOP_CYCLES pclk cycles after the setup phase
  task automatic stopped_case(input string name, input logic [31:0] want);
    entry_t entry;
    bit waits_listed;
    bit done_stopped;
    longint restart_ps;
    entry = entries[find_entry(name)];
    waits_listed = listed_waiting(entry);
    begin_case({"stopped_", name}, name == misclassify);
    settle_link();
    stop_clock();
    #20;
    clear_records();
    access_setup_edge = -1;
    restart_ps = 0;
    fork
      apb_access(entry.write, entry.address, entry.data);
      begin
        wait (access_setup_edge >= 0);
        wait_pclk(access_setup_edge + STOP_CYCLES);
        if (dut.u_config.link_acknowledge !== 1'b0 || ack_edges.size() != 0 || act_edges.size() != 0) begin
          fail($sformatf("%s: the core side answered while clk_core was stopped", entry.label));
        end
        start_clock();
        restart_ps = now_ps();
      end
    join
    done_stopped = access_done_edge >= 0 && pclk_time(access_done_edge) < restart_ps;
    if (!waits_listed) begin
      if (!done_stopped) begin
        fail($sformatf("%s: listed as completing while clk_core is stopped, but apb_pready stayed low for all %0d pclk cycles (%0d ns) of the stop",
                       entry.label, STOP_CYCLES, STOP_CYCLES * PCLK_PERIOD_PS / 1000));
      end
    end else if (done_stopped) begin
      fail($sformatf("%s: listed as waiting while clk_core is stopped, but it completed in %0d pclk cycles",
                     entry.label, access_done_edge - access_setup_edge + 1));
    end else begin
      check_completion(entry, restart_edge + STAGE_EDGES + 1, "restart + 3", restart_edge, "restart",
                       $sformatf("apb_pready low through the %0d ns that clk_core was stopped",
                                 STOP_CYCLES * PCLK_PERIOD_PS / 1000));
    end
    check_answer(entry, want);
    end_case();
  endtask

  // clk_core stopped after the core side has staged the command and before it acts on it
  task automatic stopped_mid_case(input string name, input logic [31:0] want);
    entry_t entry;
    bit done_stopped;
    longint restart_ps;
    int stage_edge;
    entry = entries[find_entry(name)];
    begin_case({"staged_", name}, name == misclassify);
    settle_link();
    clear_records();
    access_setup_edge = -1;
    restart_ps = 0;
    stage_edge = -1;
    fork
      apb_access(entry.write, entry.address, entry.data);
      begin
        forever begin
          @(negedge clk_core);
          if (dut.u_config.state == 1 && dut.u_config.request === 1'b1) begin
            break;
          end
        end
        core_enable = 1'b0;
        stage_edge = core_edge;
        wait_pclk(pclk_edge + STOP_CYCLES);
        if (dut.u_config.link_acknowledge !== 1'b0 || act_edges.size() != 0) begin
          fail($sformatf("%s: the core side acted while clk_core was stopped", entry.label));
        end
        start_clock();
        restart_ps = now_ps();
      end
    join
    done_stopped = access_done_edge >= 0 && pclk_time(access_done_edge) < restart_ps;
    $display("NOTE %s: command staged on edge %0d, clk_core stopped after it", entry.name, stage_edge);
    if (listed_waiting(entry) && done_stopped) begin
      fail($sformatf("%s: listed as waiting while clk_core is stopped, but it completed in %0d pclk cycles",
                     entry.label, access_done_edge - access_setup_edge + 1));
    end else if (!listed_waiting(entry) && !done_stopped) begin
      fail($sformatf("%s: listed as completing while clk_core is stopped, but apb_pready stayed low while it was stopped",
                     entry.label));
    end else if (!done_stopped) begin
      check_completion(entry, restart_edge, "restart", restart_edge, "restart",
                       $sformatf("staged, then apb_pready low through the %0d ns that clk_core was stopped",
                                 STOP_CYCLES * PCLK_PERIOD_PS / 1000));
    end
    check_answer(entry, want);
    end_case();
  endtask

  // clk_core stopped and rst_n low: the APB side sees the reset without clk_core, so accesses complete as during a
  // core reset; after the release and the restart the core side runs its reset sequence and fetches
  task automatic stopped_reset_case(input string name);
    entry_t entry;
    bit done_in_reset;
    bit written;
    longint release_ps;
    entry = entries[find_entry(name)];
    begin_case({"stopped_reset_", name}, fault_case(entry, entry.waits));
    settle_link();
    stop_clock();
    #20;
    rst_n = 1'b0;
    wait_pclk(pclk_edge + SEEN_EDGES + 2);
    clear_records();
    access_setup_edge = -1;
    release_ps = 0;
    fork
      apb_access(entry.write, entry.address, entry.data);
      begin
        wait (access_setup_edge >= 0);
        while (access_active && pclk_edge < access_setup_edge + HOLD_CYCLES) begin
          @(negedge pclk);
        end
        if (access_active) begin
          rst_n = 1'b1;
          release_ps = now_ps();
          start_clock();
        end
      end
    join
    done_in_reset = access_done_edge >= 0 && release_ps == 0;
    written = entry.kind == CONFIG_WRITE && access_done_edge >= 0 && access_error === 1'b0;
    judge_reset_access(entry, done_in_reset, access_setup_edge + REFUSE_CYCLES - 1,
                       $sformatf("for all %0d pclk cycles that rst_n was held low with clk_core stopped", HOLD_CYCLES));
    if (release_ps == 0) begin
      rst_n = 1'b1;
      #20;
      start_clock();
    end
    wait_core(restart_edge + CORE_RUN_EDGES + 16);
    check_after_reset(entry, done_in_reset, written);
    end_case();
  endtask

  // clk_core stopped with rst_n high, so a request waits in flight until rst_n falls and withdraws it
  task automatic stopped_in_flight_case(input string name);
    entry_t entry;
    bit done_in_reset;
    bit written;
    longint release_ps;
    int fall_edge;
    entry = entries[find_entry(name)];
    begin_case({"stopped_in_flight_", name}, fault_case(entry, 1'b1));
    settle_link();
    stop_clock();
    #20;
    clear_records();
    access_setup_edge = -1;
    release_ps = 0;
    fall_edge = -1;
    fork
      apb_access(entry.write, entry.address, entry.data);
      begin
        wait (access_setup_edge >= 0);
        wait_pclk(access_setup_edge + 20);
        #2;
        rst_n = 1'b0;
        fall_edge = pclk_edge + 1;
        while (access_active && pclk_edge < fall_edge + HOLD_CYCLES) begin
          @(negedge pclk);
        end
        if (access_active) begin
          rst_n = 1'b1;
          release_ps = now_ps();
          start_clock();
        end
      end
    join
    done_in_reset = access_done_edge >= 0 && release_ps == 0;
    written = entry.kind == CONFIG_WRITE && access_done_edge >= 0 && access_error === 1'b0;
    judge_reset_access(entry, done_in_reset, fall_edge + WITHDRAW_EDGES,
                       $sformatf("for all %0d pclk cycles that rst_n was held low with clk_core stopped", HOLD_CYCLES));
    if (release_ps == 0) begin
      rst_n = 1'b1;
      #20;
      start_clock();
    end
    wait_core(restart_edge + CORE_RUN_EDGES + 16);
    check_after_reset(entry, done_in_reset, written);
    end_case();
  endtask

  task automatic test_clock_stop();
    string local_names [6];
    string reset_names [10];
    string in_flight_names [3];
    bit misclassified_local;
    logic [31:0] running_status;
    bring_up();
    running_status = (32'h1 << STATUS_ALIGNED) | (32'h1 << STATUS_CONFIG_VALID);

    // rst_n high: accesses that need the core side wait for it
    local_names = '{"id_read", "ctrl_read", "capture_register_read", "status_write_zero", "error_unlisted_read",
                    "error_id_write"};
    misclassified_local = 1'b0;
    foreach (local_names[i]) begin
      misclassified_local |= local_names[i] == misclassify;
    end
    begin_case("stopped_apb_side", misclassified_local);
    settle_link();
    stop_clock();
    #20;
    foreach (local_names[i]) begin
      stopped_local(entries[find_entry(local_names[i])]);
    end
    start_clock();
    end_case();

    stopped_case("status_read", running_status);
    stopped_case("run_lead_write", 0);
    stopped_case("commit_write", 0);
    stopped_case("clear_write", 0);
    stopped_case("feedback_capture_read", feedback_word(FB_WORD));
    stopped_mid_case("status_read", running_status);
    stopped_mid_case("gain0_write", 0);

    // rst_n low
    reset_names = '{"id_read", "ctrl_read", "status_write_zero", "error_unlisted_read", "status_read",
                    "feedback_capture_read", "run_lead_write", "gain0_write", "commit_write", "release_write"};
    foreach (reset_names[i]) begin
      stopped_reset_case(reset_names[i]);
    end
    in_flight_names = '{"status_read", "fcw1_write", "clear_write"};
    foreach (in_flight_names[i]) begin
      stopped_in_flight_case(in_flight_names[i]);
    end
  endtask
  logic [31:0] value_fcw [4];
  logic [31:0] value_phase [4];
  logic [23:0] value_delay [4];

  task automatic configuration_values(input int seed);
    for (int n = 0; n < 4; n++) begin
      value_fcw[n] = 32'h0400_0000 * 32'(n + 1) + 32'(seed);
      value_phase[n] = 32'h1000_0000 * 32'(n + seed) + 32'h100;
      value_delay[n] = 24'h08_0000 + 24'(4096 * n) + 24'(seed);
    end
  endtask

  task automatic run_configuration(input int seed);
    configuration_values(seed);
    write_control('{32'h0000_000f, 32'h0000_0004, 32'h0000_0040, 32'h0000_0200, 32'h0000_0000, 32'h0000_0000});
    for (int n = 0; n < 4; n++) begin
      apb_write(lane_address(n, 0), value_fcw[n]);
      apb_write(lane_address(n, 4), value_phase[n]);
      apb_write(lane_address(n, 8), {8'd0, value_delay[n]});
      apb_write(lane_address(n, 12), 32'h0000_8000);
    end
  endtask

  // occasion high through clk_div4 cycle k, so that the edge ending it samples it
  task automatic occasion_in(input int cycle);
    wait_core(cycle_start(cycle));
    prs_occasion = 1'b1;
    wait_core(cycle_start(cycle + 1));
    prs_occasion = 1'b0;
  endtask

  // the commit loads on edge 4k + 6 at the lane pins, then the run and the combined output
  task automatic expect_working(input int cycle, input int length, input string what);
    int load_edge;
    int start;
    int rise;
    int fall;
    int dac_first;
    int dac_end;
    int nonzero;
    logic [3:0] want_run;
    logic [31:0] data;
    bit bad;
    load_edge = cycle_start(cycle) + UPDATE_PIN_EDGES;
    start = run_start(cycle, RUN_LEAD_MIN);
    rise = cycle_start(start) + 1;
    fall = cycle_start(start + length + RUN_TAIL_CYCLES) + 1;
    dac_first = cycle_start(start + 3) + LANE_LATENCY + COMBINER_EDGES;
    dac_end = dac_first + 4 * length;
    wait_core(dac_end + 12);

    bad = 1'b0;
    for (int e = cycle_start(cycle); e < load_edge + 24 && !bad; e++) begin
      logic [3:0] want;
      want = (e == load_edge) ? 4'hf : 4'h0;
      if (trace_strobe[e % TRACE] !== want) begin
        fail($sformatf("%s: upd_strobe %b at the lane pins on edge %0d, expected %b (load on edge %0d)", what,
                       trace_strobe[e % TRACE], e, want, load_edge));
        bad = 1'b1;
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (lane_fcw(n) !== value_fcw[n] || lane_phase(n) !== value_phase[n] || lane_delay(n) !== value_delay[n]) begin
        fail($sformatf("%s: lane %0d holds fcw %08h phase %08h delay %06h, expected %08h %08h %06h", what, n,
                       lane_fcw(n), lane_phase(n), lane_delay(n), value_fcw[n], value_phase[n], value_delay[n]));
      end
    end

    bad = 1'b0;
    for (int e = rise - 8; e < fall + 8 && !bad; e++) begin
      want_run = (e >= rise && e < fall) ? 4'hf : 4'h0;
      if (trace_run[e % TRACE] !== want_run) begin
        fail($sformatf("%s: lane run pins %b on edge %0d, expected %b (run from edge %0d to %0d)", what,
                       trace_run[e % TRACE], e, want_run, rise, fall));
        bad = 1'b1;
      end
    end
    bad = 1'b0;
    nonzero = 0;
    for (int e = rise - 8; e < dac_end + 8 && !bad; e++) begin
      if (trace_dac[e % TRACE] !== (e >= dac_first && e < dac_end)) begin
        fail($sformatf("%s: dac_valid %b on edge %0d, expected high from edge %0d to %0d", what, trace_dac[e % TRACE],
                       e, dac_first, dac_end));
        bad = 1'b1;
      end
      if (e >= dac_first && e < dac_end) begin
        if ($isunknown(trace_dac_data[e % TRACE])) begin
          fail($sformatf("%s: dac_data unknown on edge %0d", what, e));
          bad = 1'b1;
        end
        if (trace_dac_data[e % TRACE] != 0) begin
          nonzero++;
        end
      end
    end
    $display("MEASURE %s %s: commit loaded on edge %0d, run on edges %0d to %0d, dac_valid on %0d to %0d, %0d of %0d samples non-zero",
             test_name, what, load_edge, rise, fall, dac_first, dac_end, nonzero, dac_end - dac_first);
    if (nonzero < (dac_end - dac_first) / 2) begin
      fail($sformatf("%s: only %0d of %0d combined samples are non-zero", what, nonzero, dac_end - dac_first));
    end

    apb_read(ADDR_STATUS, data);
    if (data[5:0] !== 6'd0 || data[STATUS_ALIGNED] !== 1'b1 || data[STATUS_CONFIG_VALID] !== 1'b1) begin
      fail($sformatf("%s: STATUS %08h after the run, expected aligned, config_valid and no flag", what, data));
    end
    apb_read(ADDR_COMMIT, data);
    if (data !== {19'd0, 1'b0, SELECT_ALL}) begin
      fail($sformatf("%s: COMMIT reads %08h after the occasion, expected disarmed with select fff", what, data));
    end
  endtask

  // configuration, commit, sync, AXI data and an occasion
  task automatic start_block(input int seed, input string what);
    run_configuration(seed);
    apb_write(ADDR_COMMIT, {20'd0, SELECT_ALL});
    run_block(what);
  endtask

  task automatic run_block(input string what);
    int cycle;
    send_sync();
    wait_ready();
    for (int n = 0; n < 4; n++) begin
      axis_tdata[n] = {16'h0000, 16'(16'h1000 * (n + 1)), 16'h0000, 16'(16'h1000 * (n + 1))};
      axis_tvalid[n] = 1'b1;
    end
    wait_core(core_edge + 400);
    apb_write(ADDR_STATUS, 32'h3f);
    settle_link();
    cycle = cycle_of(core_edge) + 2;
    occasion_in(cycle);
    expect_working(cycle, 64, what);
  endtask

  // accesses of a CPU that drives rst_n from a register on the same APB; one that waits STOP_CYCLES with rst_n low
  // would deadlock such a CPU, and the bench then releases rst_n itself
  bit rule_forced_release;

  task automatic cpu_access(input entry_t entry);
    bit forced;
    clear_records();
    forced = 1'b0;
    access_setup_edge = -1;
    fork
      apb_access(entry.write, entry.address, entry.data);
      begin
        wait (access_setup_edge >= 0);
        while (access_active && pclk_edge < access_setup_edge + STOP_CYCLES) begin
          @(negedge pclk);
        end
        if (access_active && rst_n === 1'b0) begin
          fail($sformatf("%s: waited with apb_pready low for %0d ns with rst_n low, where a CPU that drives rst_n over the same APB would deadlock",
                         entry.label, STOP_CYCLES * PCLK_PERIOD_PS / 1000));
          forced = 1'b1;
          rule_forced_release = 1'b1;
          release_core_reset();
        end
      end
    join
    if (entry.kind == CONFIG_WRITE && access_done_edge >= 0 && access_error === 1'b0) begin
      shadow[entry.address] = stored_value(entry.address, entry.data);
    end
    if (!rule_forced_release) begin
      judge_reset_access(entry, access_done_edge >= 0, access_setup_edge + REFUSE_CYCLES - 1, "with rst_n low");
    end
  endtask

  task automatic test_software_bring_up();
    string names [10];
    bit misclassified;
    entry_t entry;
    int used;
    logic [15:0] addresses [6];
    logic [31:0] values [6];
    power_up();
    load_captures();
    begin_case("first_bring_up", 1'b0);
    start_block(1, "first bring-up");
    end_case();

    // rst_n asserted through another block's register; every kind of access goes on while it is low, and the next
    // configuration is written then
    names = '{"id_read", "status_read", "commit_read", "feedback_capture_read", "ctrl_read", "error_unlisted_read",
              "commit_write", "release_write", "clear_write", "status_write_zero"};
    misclassified = 1'b0;
    foreach (names[i]) begin
      misclassified |= names[i] == misclassify;
    end
    begin_case("cpu_reset", misclassified || finding == "e3");
    rule_forced_release = 1'b0;
    settle_link();
    assert_core_reset();
    wait_pclk(pclk_edge + SEEN_EDGES + 2);
    used = 0;
    foreach (names[i]) begin
      cpu_access(entries[find_entry(names[i])]);
      used++;
    end
    configuration_values(2);
    addresses = '{ADDR_CTRL, ADDR_RUN_LEAD, ADDR_RUN_LENGTH, ADDR_LOOP_WINDOW, ADDR_LOOP_DELAY, ADDR_LOOP_GAIN};
    values = '{32'h0000_000f, 32'h0000_0004, 32'h0000_0040, 32'h0000_0200, 32'h0000_0000, 32'h0000_0000};
    entry = entries[find_entry("run_lead_write")];
    foreach (addresses[i]) begin
      entry.address = addresses[i];
      entry.data = values[i];
      entry.label = $sformatf("write of %04h", addresses[i]);
      cpu_access(entry);
      used++;
    end
    for (int n = 0; n < 4; n++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        entry.address = lane_address(n, offset);
        entry.data = (offset == 0) ? value_fcw[n] : (offset == 4) ? value_phase[n] : (offset == 8) ? {8'd0, value_delay[n]}
                     : 32'h0000_8000;
        entry.label = $sformatf("write of %04h", entry.address);
        cpu_access(entry);
        used++;
      end
    end
    if (rule_forced_release) begin
      $display("MEASURE %s: %0d accesses with rst_n low, one waited until the bench released rst_n", test_name, used);
    end else begin
      $display("MEASURE %s: %0d accesses with rst_n low, none waited", test_name, used);
    end
    wait_core(core_edge + 200);
    if (!rule_forced_release) begin
      release_core_reset();
    end
    end_case();

    // the CPU goes on at once after the release: the commit waits for the core side and is served, and the lanes
    // load the configuration written during the reset
    begin_case("bring_up_after_reset", 1'b0);
    apb_write(ADDR_COMMIT, {20'd0, SELECT_ALL});
    check_copy("when the first commit after the core reset completes");
    run_block("bring-up after the core reset");
    end_case();
  endtask

  // an access in the first pclk cycle after a short rst_n pulse is served; the pulse starts at one of
  // PULSE_POSITIONS offsets from a falling pclk edge, and some of them span a rising edge
  task automatic short_case(input string name, input int position);
    entry_t entry;
    longint offset_ps;
    int cycles;
    logic [31:0] data;
    entry = entries[find_entry(name)];
    begin_case($sformatf("short_%s_%0d", name, position), 1'b0);
    settle_link();
    clear_records();
    offset_ps = 500 + longint'(position) * PCLK_PERIOD_PS / PULSE_POSITIONS;
    @(negedge pclk);
    #(real'(offset_ps) / 1000.0);
    rst_n = 1'b0;
    #(real'(CORE_RESET_MIN_CYCLES * CORE_PERIOD_PS) / 1000.0);
    rst_n = 1'b1;
    apb_access(entry.write, entry.address, entry.data);
    cycles = access_done_edge - access_setup_edge + 1;
    if (access_done_edge < 0) begin
      fail($sformatf("%s: never completed after a %0d ps rst_n pulse %0d ps after a falling pclk edge", entry.label,
                     CORE_RESET_MIN_CYCLES * CORE_PERIOD_PS, offset_ps));
    end else if (access_error !== 1'b0) begin
      fail($sformatf("%s: pslverr %b, data %08h in the first pclk cycle after a %0d ps rst_n pulse %0d ps after a falling pclk edge, where it must be served",
                     entry.label, access_error, access_data, CORE_RESET_MIN_CYCLES * CORE_PERIOD_PS, offset_ps));
    end else begin
      $display("MEASURE %s %s: served in %0d pclk cycles", test_name, case_name, cycles);
      case (entry.kind)
        CORE_READ: begin
          if (access_data[5:0] !== 6'd0 || access_data[STATUS_ALIGNED] !== 1'b0) begin
            fail($sformatf("%s: reads %08h after the core reset, expected no flag and not aligned", entry.label,
                           access_data));
          end
        end
        CAPTURE_READ: begin
          if (access_data !== entry.expected) begin
            fail($sformatf("%s: reads %08h, expected %08h", entry.label, access_data, entry.expected));
          end
        end
        CONFIG_WRITE: begin
          shadow[entry.address] = stored_value(entry.address, entry.data);
          if (core_copy(entry.address) !== shadow[entry.address]) begin
            fail($sformatf("%s: the core side holds %08h when the write completes, expected %08h", entry.label,
                           core_copy(entry.address), shadow[entry.address]));
          end
        end
        default: begin
          settle_link();
          apb_read(ADDR_COMMIT, data);
          if (data !== {19'd0, 1'b1, entry.data[11:0]}) begin
            fail($sformatf("%s: COMMIT reads %08h after it, expected armed with select %03h", entry.label, data,
                           entry.data[11:0]));
          end
        end
      endcase
    end
    settle_link();
    end_case();
  endtask

  task automatic test_short_reset();
    string names [4];
    bring_up();
    names = '{"status_read", "run_lead_write", "commit_write", "feedback_capture_read"};
    for (int position = 0; position < PULSE_POSITIONS; position++) begin
      foreach (names[i]) begin
        short_case(names[i], position);
      end
    end
  endtask
  // run
  initial begin
    errors = 0;
    cases_run = 0;
    div_base = 0;
    release_edge = 0;
    restart_edge = 0;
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
    misclassify = "";
    finding = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("misclassify=%s", misclassify));
    void'($value$plusargs("finding=%s", finding));
    build_table();
    foreach (entries[i]) begin
      $display("TABLE %s: %s, %s during a core reset, %s while clk_core is stopped%s", entries[i].name,
               entries[i].label, outcome_text(listed_outcome(entries[i])),
               listed_waiting(entries[i]) ? "waits" : "completes", entries[i].name == misclassify ? " (moved)" : "");
    end
    if (misclassify != "" && find_entry(misclassify) < 0) begin
      fail($sformatf("bench: no access named '%s'", misclassify));
    end
    if (finding != "" && finding != "e3") begin
      fail($sformatf("bench: no cases listed for finding '%s'", finding));
    end

    // configuration reset values
    for (int offset = 4; offset <= 24; offset += 4) begin
      shadow[16'(offset)] = (offset == ADDR_LOOP_WINDOW) ? 32'd512 : 32'd0;
    end
    for (int n = 0; n < 4; n++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        shadow[lane_address(n, offset)] = (offset == 12) ? 32'h0000_8000 : 32'd0;
      end
    end
    #2;
    case (test_name)
      "table": test_table();
      "clock_stop": test_clock_stop();
      "software_bring_up": test_software_bring_up();
      "short_reset": test_short_reset();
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
    limit_ns = 1.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

