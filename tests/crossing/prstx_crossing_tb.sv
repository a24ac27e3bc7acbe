`timescale 1ps/1ps

module prstx_crossing_tb;

  `include "apb_state.svh"
  `include "core_state.svh"

  // clocks in ps; WINDOW_PS is how close before an edge a change of a crossing input leaves each flop free to
  // take the old or the new value
  localparam longint CORE_PERIOD_PS = 941;
  localparam longint CORE_HIGH_PS = 470;
  localparam longint PCLK_PERIOD_PS = 10000;
  localparam longint PCLK_HIGH_PS = 5000;
  localparam int WINDOW_PS = 200;

  // figures of the specification
  localparam int RESET_REACH_EDGES = 8;
  localparam int RUN_EDGES = 25;
  localparam int CORE_RESET_MIN_CYCLES = 2;
  localparam int APB_RESET_MIN_CYCLES = 2;
  localparam int LOOP_ANSWER_MIN = 3;
  localparam int LOOP_ANSWER_MAX = 6;

  // bench choices
  localparam int ACCESS_LIMIT_CYCLES = 400;
  localparam int REQUEST_HOLD_LIMIT = 8;

  localparam logic [2:0] OP_CONFIG = 3'd0;
  localparam logic [2:0] OP_COMMIT = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_LOOP_WINDOW = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_DELAY = 16'h0014;
  localparam logic [15:0] ADDR_COMMIT = 16'h001C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0024;
  localparam logic [15:0] ADDR_FB_CAPTURE = 16'h1000;
  localparam logic [15:0] ADDR_REF_CAPTURE = 16'h1800;
  localparam logic [31:0] ID_VALUE = 32'h5052_5354;
  localparam int STATUS_CONFIG_VALID = 9;

  // results
  string test_name;
  int errors = 0;
  int trial = 0;
  string trial_kind = "setup";

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ps, %s trial %0d: %s", $time, trial_kind, trial, message);
  endfunction

  // clk_core on a fixed grid
  logic clk_core = 1'b0;
  longint core_first_ps;
  longint core_grid_next_ps;
  int core_count = -1;
  longint core_edge_ps [int];

  task automatic core_clock();
    longint next;
    next = core_first_ps;
    forever begin
      #(next - $time);
      core_grid_next_ps = next + CORE_PERIOD_PS;
      core_count++;
      core_edge_ps[core_count] = next;
      clk_core = 1'b1;
      #(CORE_HIGH_PS);
      clk_core = 1'b0;
      next += CORE_PERIOD_PS;
    end
  endtask

  // time of the n-th clk_core edge still to come
  function automatic longint core_future_ps(input int n);
    return core_grid_next_ps + longint'(n - 1) * CORE_PERIOD_PS;
  endfunction

  // pclk: the bench may lengthen the low phase before any edge whose low phase has not begun
  logic pclk = 1'b0;
  int pclk_count = -1;
  int pclk_committed = 0;
  longint pclk_edge_ps [int];
  longint pclk_stretch_ps [int];

  task automatic pclk_clock();
    forever begin
      #(pclk_edge_ps[pclk_count + 1] - $time);
      pclk_count++;
      pclk = 1'b1;
      #(PCLK_HIGH_PS);
      pclk = 1'b0;
      pclk_committed = pclk_count + 1;
      pclk_edge_ps[pclk_committed] = pclk_edge_ps[pclk_count] + PCLK_PERIOD_PS
                                     + (pclk_stretch_ps.exists(pclk_committed) ? pclk_stretch_ps[pclk_committed] : 0);
    end
  endtask

  function automatic longint pclk_time(input int edge_number);
    longint time_ps;
    if (edge_number <= pclk_committed) begin
      return pclk_edge_ps[edge_number];
    end
    time_ps = pclk_edge_ps[pclk_committed];
    for (int k = pclk_committed + 1; k <= edge_number; k++) begin
      time_ps += PCLK_PERIOD_PS + (pclk_stretch_ps.exists(k) ? pclk_stretch_ps[k] : 0);
    end
    return time_ps;
  endfunction

  function automatic void stretch_pclk(input int edge_number, input longint stretch_ps);
    if (edge_number <= pclk_committed) begin
      fail($sformatf("bench: pclk edge %0d is already committed", edge_number));
      return;
    end
    pclk_stretch_ps[edge_number] = stretch_ps;
  endfunction

  // resets, driven by the bench at chosen times
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int core_resets = 0;
  int apb_resets = 0;

  // APB bus
  logic [15:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;

  // APB side: the same next-state function evaluated on the crossing inputs of just before and of the edge
  logic [APB_STATE_BITS-1:0] apb_state;
  logic [APB_STATE_BITS-1:0] apb_next_before;
  logic [APB_STATE_BITS-1:0] apb_next_after;

  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [499:0] held;
  logic         link_request;
  logic [2:0]   link_operation;
  logic [11:0]  link_value;
  logic [10:0]  link_address;
  logic         link_acknowledge;
  logic         link_fetch;
  logic [31:0]  link_read_data;
  logic         link_read_valid;

  logic         rst_n_before;
  logic         presetn_before;
  logic [34:0]  core_to_apb;
  logic [34:0]  core_to_apb_before;
  logic [526:0] apb_to_core;
  logic [526:0] apb_to_core_before;

  assign core_to_apb = {link_acknowledge, link_fetch, link_read_valid, link_read_data};
  assign apb_to_core = {link_request, link_operation, link_value, link_address, held};

  // transport delays, so that every change stays visible for one window
  always @(rst_n) rst_n_before <= #(WINDOW_PS) rst_n;
  always @(presetn) presetn_before <= #(WINDOW_PS) presetn;
  always @(core_to_apb) core_to_apb_before <= #(WINDOW_PS) core_to_apb;
  always @(apb_to_core) apb_to_core_before <= #(WINDOW_PS) apb_to_core;

  crossing_apb_next u_apb_before (
    .pclk               (1'b0),
    .presetn            (presetn_before),
    .rst_n              (rst_n_before),
    .scan_mode          (1'b0),
    .apb_paddr          (paddr),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_pwdata         (pwdata),
    .apb_prdata         (),
    .apb_pready         (),
    .apb_pslverr        (),
    .held_lane_enable   (),
    .held_observe       (),
    .held_loop_enable   (),
    .held_run_lead      (),
    .held_run_length    (),
    .held_window_length (),
    .held_loop_delay    (),
    .held_loop_gain     (),
    .held_fcw           (),
    .held_phase         (),
    .held_delay         (),
    .held_gain          (),
    .link_request       (),
    .link_operation     (),
    .link_value         (),
    .link_address       (),
    .link_acknowledge   (core_to_apb_before[34]),
    .link_fetch         (core_to_apb_before[33]),
    .link_read_data     (core_to_apb_before[31:0]),
    .link_read_valid    (core_to_apb_before[32]),
    .state_q            (apb_state),
    .state_d            (apb_next_before)
  );

  crossing_apb_next u_apb_after (
    .pclk               (1'b0),
    .presetn            (presetn),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .apb_paddr          (paddr),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_pwdata         (pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .held_lane_enable   (held[499:496]),
    .held_observe       (held[495:494]),
    .held_loop_enable   (held[493]),
    .held_run_lead      (held[492:477]),
    .held_run_length    (held[476:453]),
    .held_window_length (held[452:443]),
    .held_loop_delay    (held[442:432]),
    .held_loop_gain     (held[431:416]),
    .held_fcw           (held[415:288]),
    .held_phase         (held[287:160]),
    .held_delay         (held[159:64]),
    .held_gain          (held[63:0]),
    .link_request       (link_request),
    .link_operation     (link_operation),
    .link_value         (link_value),
    .link_address       (link_address),
    .link_acknowledge   (link_acknowledge),
    .link_fetch         (link_fetch),
    .link_read_data     (link_read_data),
    .link_read_valid    (link_read_valid),
    .state_q            (apb_state),
    .state_d            (apb_next_after)
  );

  // core side behind the core reset sequence
  logic reset_top;
  logic reset_early;
  logic [3:0] lane_rst_n;
  logic reset_sync;

  prstx_reset_control u_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .reset_top  (reset_top),
    .reset_early(reset_early),
    .lane_rst_n (lane_rst_n),
    .reset_sync (reset_sync)
  );

  logic [CORE_STATE_BITS-1:0] core_state;
  logic [CORE_STATE_BITS-1:0] core_next_before;
  logic [CORE_STATE_BITS-1:0] core_next_after;

  logic [499:0] cfg;
  logic         config_valid;
  logic         commit_event;
  logic [11:0]  commit_select;
  logic         capture_release;
  logic         reset_push;
  logic [3:0]   underflow_set = '0;
  logic         sync_error_set = 1'b0;
  logic         zero_denominator_set = 1'b0;
  logic         aligned = 1'b0;
  logic         capture_valid = 1'b0;
  logic         commit_armed = 1'b0;
  logic [11:0]  commit_armed_select = '0;
  logic [127:0] loop_phase_state = '0;
  logic [95:0]  loop_delay_state = '0;
  logic [127:0] loop_estimate = '0;
  logic         read_request;
  logic         read_reference;
  logic [8:0]   read_index;
  logic [31:0]  read_data = '0;
  logic         read_done = 1'b0;

  crossing_core_next u_core_before (
    .clk                  (1'b0),
    .reset                (reset_top),
    .held_lane_enable     (apb_to_core_before[499:496]),
    .held_observe         (apb_to_core_before[495:494]),
    .held_loop_enable     (apb_to_core_before[493]),
    .held_run_lead        (apb_to_core_before[492:477]),
    .held_run_length      (apb_to_core_before[476:453]),
    .held_window_length   (apb_to_core_before[452:443]),
    .held_loop_delay      (apb_to_core_before[442:432]),
    .held_loop_gain       (apb_to_core_before[431:416]),
    .held_fcw             (apb_to_core_before[415:288]),
    .held_phase           (apb_to_core_before[287:160]),
    .held_delay           (apb_to_core_before[159:64]),
    .held_gain            (apb_to_core_before[63:0]),
    .link_request         (apb_to_core_before[526]),
    .link_operation       (apb_to_core_before[525:523]),
    .link_value           (apb_to_core_before[522:511]),
    .link_address         (apb_to_core_before[510:500]),
    .link_acknowledge     (),
    .link_fetch           (),
    .link_read_data       (),
    .link_read_valid      (),
    .cfg_lane_enable      (),
    .cfg_observe          (),
    .cfg_loop_enable      (),
    .cfg_run_lead         (),
    .cfg_run_length       (),
    .cfg_window_length    (),
    .cfg_loop_delay       (),
    .cfg_loop_gain        (),
    .cfg_fcw              (),
    .cfg_phase            (),
    .cfg_delay            (),
    .cfg_gain             (),
    .config_valid         (),
    .commit_event         (),
    .commit_select        (),
    .capture_release      (),
    .reset_push           (),
    .underflow_set        (underflow_set),
    .sync_error_set       (sync_error_set),
    .zero_denominator_set (zero_denominator_set),
    .sync_error           (),
    .aligned              (aligned),
    .capture_valid        (capture_valid),
    .commit_armed         (commit_armed),
    .commit_armed_select  (commit_armed_select),
    .loop_phase_state     (loop_phase_state),
    .loop_delay_state     (loop_delay_state),
    .loop_estimate        (loop_estimate),
    .read_request         (),
    .read_reference       (),
    .read_index           (),
    .read_data            (read_data),
    .read_done            (read_done),
    .state_q              (core_state),
    .state_d              (core_next_before)
  );

  crossing_core_next u_core_after (
    .clk                  (1'b0),
    .reset                (reset_top),
    .held_lane_enable     (held[499:496]),
    .held_observe         (held[495:494]),
    .held_loop_enable     (held[493]),
    .held_run_lead        (held[492:477]),
    .held_run_length      (held[476:453]),
    .held_window_length   (held[452:443]),
    .held_loop_delay      (held[442:432]),
    .held_loop_gain       (held[431:416]),
    .held_fcw             (held[415:288]),
    .held_phase           (held[287:160]),
    .held_delay           (held[159:64]),
    .held_gain            (held[63:0]),
    .link_request         (link_request),
    .link_operation       (link_operation),
    .link_value           (link_value),
    .link_address         (link_address),
    .link_acknowledge     (link_acknowledge),
    .link_fetch           (link_fetch),
    .link_read_data       (link_read_data),
    .link_read_valid      (link_read_valid),
    .cfg_lane_enable      (cfg[499:496]),
    .cfg_observe          (cfg[495:494]),
    .cfg_loop_enable      (cfg[493]),
    .cfg_run_lead         (cfg[492:477]),
    .cfg_run_length       (cfg[476:453]),
    .cfg_window_length    (cfg[452:443]),
    .cfg_loop_delay       (cfg[442:432]),
    .cfg_loop_gain        (cfg[431:416]),
    .cfg_fcw              (cfg[415:288]),
    .cfg_phase            (cfg[287:160]),
    .cfg_delay            (cfg[159:64]),
    .cfg_gain             (cfg[63:0]),
    .config_valid         (config_valid),
    .commit_event         (commit_event),
    .commit_select        (commit_select),
    .capture_release      (capture_release),
    .reset_push           (reset_push),
    .underflow_set        (underflow_set),
    .sync_error_set       (sync_error_set),
    .zero_denominator_set (zero_denominator_set),
    .sync_error           (),
    .aligned              (aligned),
    .capture_valid        (capture_valid),
    .commit_armed         (commit_armed),
    .commit_armed_select  (commit_armed_select),
    .loop_phase_state     (loop_phase_state),
    .loop_delay_state     (loop_delay_state),
    .loop_estimate        (loop_estimate),
    .read_request         (read_request),
    .read_reference       (read_reference),
    .read_index           (read_index),
    .read_data            (read_data),
    .read_done            (read_done),
    .state_q              (core_state),
    .state_d              (core_next_after)
  );

  // each flop whose two next values differ takes one of them at random
  localparam int APB_WORDS = (APB_STATE_BITS + 31) / 32;
  localparam int CORE_WORDS = (CORE_STATE_BITS + 31) / 32;

  function automatic logic [APB_STATE_BITS-1:0] apb_pick();
    logic [32*APB_WORDS-1:0] bits;
    for (int i = 0; i < APB_WORDS; i++) begin
      bits[32*i +: 32] = $urandom;
    end
    return bits[APB_STATE_BITS-1:0];
  endfunction

  function automatic logic [CORE_STATE_BITS-1:0] core_pick();
    logic [32*CORE_WORDS-1:0] bits;
    for (int i = 0; i < CORE_WORDS; i++) begin
      bits[32*i +: 32] = $urandom;
    end
    return bits[CORE_STATE_BITS-1:0];
  endfunction

  function automatic string flop_list(input logic [1023:0] differ, input int width, input bit core);
    string names;
    int shown;
    names = "";
    shown = 0;
    for (int i = 0; i < width && shown < 6; i++) begin
      if (differ[i]) begin
        names = {names, shown == 0 ? "" : ", ", core ? core_flop_name(i) : apb_flop_name(i)};
        shown++;
      end
    end
    return names;
  endfunction

  int apb_choices = 0;
  int core_choices = 0;
  int apb_mixed = 0;
  int core_mixed = 0;
  bit trace = 1'b0;

  // the edge a trial aims at and what happened there
  int apb_target_edge = -1;
  bit apb_target_met = 1'b0;
  int core_target_edge = -1;
  bit core_target_met = 1'b0;

  // requests raised at the link
  int requests = 0;
  logic [2:0] request_operation = OP_CONFIG;
  logic [11:0] request_value = '0;
  int request_commits = 0;
  int request_releases = 0;

  // access phase sampled on each pclk edge
  bit access_completed = 1'b0;
  logic [31:0] completed_data;
  logic completed_error;

  always @(posedge pclk) begin
    logic [APB_STATE_BITS-1:0] differ;
    logic [APB_STATE_BITS-1:0] taken;

    if (apb_pready && !(psel && penable)) begin
      fail($sformatf("apb_pready high outside an access phase (psel %b, penable %b) on pclk edge %0d", psel, penable,
                     pclk_count));
    end
    if (psel && penable && apb_pready) begin
      access_completed = 1'b1;
      completed_data = apb_prdata;
      completed_error = apb_pslverr;
    end

    differ = apb_next_before ^ apb_next_after;
    taken = apb_next_after;
    if (differ != '0) begin
      apb_choices++;
      taken = apb_next_after ^ (differ & apb_pick());
      if (taken != apb_next_after && taken != apb_next_before) begin
        apb_mixed++;
      end
      if (trace) begin
        $display("TRACE %0t pclk edge %0d chooses among %s", $time, pclk_count, flop_list(1024'(differ),
                 APB_STATE_BITS, 1'b0));
      end
    end
    if (pclk_count == apb_target_edge && core_to_apb_before != core_to_apb) begin
      apb_target_met = 1'b1;
    end
    if (taken[APB_LSB_request] && !apb_state[APB_LSB_request]) begin
      requests++;
      request_operation = 3'(taken >> APB_LSB_operation);
      request_value = 12'(taken >> APB_LSB_value);
      request_commits = 0;
      request_releases = 0;
    end
    apb_state <= taken;
  end

  // core side: every act takes effect in full or not at all
  int acts = 0;
  bit copy_pending = 1'b0;
  logic [499:0] copy_from_after;
  logic [499:0] copy_from_before;

  function automatic logic [CORE_STATE_BITS-1:0] core_field(input logic [CORE_STATE_BITS-1:0] state, input int lsb,
                                                            input int width);
    return (state >> lsb) & ((CORE_STATE_BITS'(1) << width) - 1);
  endfunction

  task automatic check_act(input logic [CORE_STATE_BITS-1:0] previous, input logic [CORE_STATE_BITS-1:0] next);
    logic [25:0] staged;
    logic [2:0] operation;
    logic [11:0] value;
    logic copy;
    logic commit;
    logic release_event;
    logic [5:0] sticky_before;
    logic [5:0] sticky_after;
    logic [5:0] sets;
    logic [5:0] cleared;
    logic [5:0] clearable;
    staged = 26'(core_field(previous, CORE_LSB_command_staged, CORE_WIDTH_command_staged));
    operation = staged[25:23];
    value = staged[22:11];
    copy = next[CORE_LSB_copy];
    commit = next[CORE_LSB_commit_event_q];
    release_event = next[CORE_LSB_capture_release_q];
    sticky_before = 6'(core_field(previous, CORE_LSB_sticky, CORE_WIDTH_sticky));
    sticky_after = 6'(core_field(next, CORE_LSB_sticky, CORE_WIDTH_sticky));
    sets = {zero_denominator_set, sync_error_set, underflow_set};
    cleared = sticky_before & ~sticky_after & ~sets;
    clearable = sticky_before & ~sets & value[5:0];
    if (commit && operation != OP_COMMIT) begin
      fail($sformatf("commit event from a staged operation %0d", operation));
    end
    if (release_event && operation != OP_RELEASE) begin
      fail($sformatf("capture release from a staged operation %0d", operation));
    end
    if (cleared != 0 && operation != OP_CLEAR) begin
      fail($sformatf("sticky flags %b cleared by a staged operation %0d", cleared, operation));
    end
    if (copy && operation == OP_READ) begin
      fail("configuration copy for a read");
    end
    case (operation)
      OP_COMMIT: begin
        if (copy != commit) begin
          fail($sformatf("commit taken in part: copy %b, commit event %b", copy, commit));
        end
      end
      OP_RELEASE: begin
        if (copy != release_event) begin
          fail($sformatf("capture release taken in part: copy %b, release %b", copy, release_event));
        end
      end
      OP_CLEAR: begin
        if (cleared != 0 && cleared != clearable) begin
          fail($sformatf("status clear taken in part: flags %b cleared of %b", cleared, clearable));
        end
        if (clearable != 0 && copy != (cleared == clearable)) begin
          fail($sformatf("status clear taken in part: copy %b, flags %b cleared of %b", copy, cleared, clearable));
        end
      end
      default: begin
      end
    endcase
  endtask

  always @(posedge clk_core) begin
    logic [CORE_STATE_BITS-1:0] differ;
    logic [CORE_STATE_BITS-1:0] taken;

    differ = core_next_before ^ core_next_after;
    taken = core_next_after;
    if (differ != '0) begin
      core_choices++;
      taken = core_next_after ^ (differ & core_pick());
      if (taken != core_next_after && taken != core_next_before) begin
        core_mixed++;
      end
      if (trace) begin
        $display("TRACE %0t clk_core edge %0d chooses among %s", $time, core_count, flop_list(1024'(differ),
                 CORE_STATE_BITS, 1'b1));
      end
    end
    if (core_count == core_target_edge && apb_to_core_before != apb_to_core) begin
      core_target_met = 1'b1;
    end

    if (trace && core_count >= core_target_edge - 6 && core_count <= core_target_edge + 2) begin
      $display("TRACE %0t clk_core edge %0d: reset_top %b, request %b, state %0d to %0d, copy %b", $time,
               core_count, reset_top, core_state[CORE_LSB_u_request_sync_data_out],
               2'(core_state >> CORE_LSB_state), 2'(taken >> CORE_LSB_state), taken[CORE_LSB_copy]);
    end
    if (!reset_top) begin
      check_act(core_state, taken);
      if (taken[CORE_LSB_copy] || (taken[CORE_LSB_read_request_q] && !core_state[CORE_LSB_read_request_q])
          || (taken[CORE_LSB_answer_valid] && !core_state[CORE_LSB_answer_valid])) begin
        acts++;
      end
    end
    copy_pending = !reset_top && core_state[CORE_LSB_copy];
    copy_from_after = held;
    copy_from_before = apb_to_core_before[499:0];
    core_state <= taken;
  end

  // a copy is the configuration of one moment, before or after a change at its edge
  always @(negedge clk_core) begin
    if (copy_pending && cfg !== copy_from_after && cfg !== copy_from_before) begin
      fail($sformatf("configuration copy mixes two configurations on clk_core edge %0d", core_count));
    end
    copy_pending = 1'b0;
  end

  // update register stand-in
  always @(posedge clk_core) begin
    if (reset_top) begin
      commit_armed <= 1'b0;
      commit_armed_select <= '0;
    end else if (commit_event) begin
      commit_armed <= 1'b1;
      commit_armed_select <= commit_select;
    end else if (reset_push) begin
      commit_armed <= 1'b0;
    end
  end

  // loop stand-ins: the state after a core reset is 0, and it moves now and then
  logic [1:0] divider = '0;
  logic clk_div4 = 1'b0;

  always @(posedge clk_core) begin
    divider <= divider + 2'd1;
    clk_div4 <= (divider == 2'd1) ? 1'b1 : (divider == 2'd3) ? 1'b0 : clk_div4;
    if (reset_top) begin
      loop_phase_state <= '0;
      loop_delay_state <= '0;
      loop_estimate <= '0;
      aligned <= 1'b0;
    end else begin
      aligned <= 1'b1;
      if ($urandom_range(63, 0) == 0) begin
        loop_phase_state <= {$urandom, $urandom, $urandom, $urandom};
        loop_delay_state <= {$urandom, $urandom, $urandom};
        loop_estimate <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  function automatic logic [31:0] capture_word(input logic reference, input logic [8:0] index);
    logic [31:0] word;
    word = {23'd0, index} * 32'h9E37_79B1 + (reference ? 32'h5A5A_0000 : 32'h0000_A5A5);
    return word ^ (word >> 13);
  endfunction

  // the loop answers each rise of read_request once, 3 to 6 clk_div4 cycles after it
  logic loop_busy = 1'b0;
  int loop_wait = 0;
  logic loop_request_seen = 1'b0;
  logic loop_reset = 1'b0;
  logic held_reference;
  logic [8:0] held_index;
  int loop_reads = 0;

  always @(posedge clk_core) begin
    if (reset_top) begin
      loop_reset <= 1'b1;
    end
  end

  always @(posedge clk_div4) begin
    loop_reset <= 1'b0;
    loop_request_seen <= read_request && !(reset_top || loop_reset);
    if (reset_top || loop_reset) begin
      loop_busy <= 1'b0;
      read_done <= #100 1'b0;
    end else begin
      if (read_request && !loop_request_seen && (read_done || loop_busy)) begin
        fail("read request rose before the loop answered the last one");
      end
      if (read_done) begin
        read_done <= #100 1'b0;
      end else if (loop_busy) begin
        if (!read_request || read_reference != held_reference || read_index != held_index) begin
          fail("read request changed before the loop answered it");
        end
        if (loop_wait <= 1) begin
          loop_busy <= 1'b0;
          read_done <= #100 1'b1;
          read_data <= #100 capture_word(held_reference, held_index);
        end else begin
          loop_wait <= loop_wait - 1;
        end
      end else if (read_request && !loop_request_seen) begin
        loop_busy <= 1'b1;
        loop_wait <= $urandom_range(LOOP_ANSWER_MAX, LOOP_ANSWER_MIN);
        held_reference <= read_reference;
        held_index <= read_index;
        loop_reads++;
      end
    end
  end

  // the read request falls once the loop has answered it
  int answered_edges = 0;
  bit answered = 1'b0;

  always @(posedge clk_core) begin
    if (reset_top || !read_request) begin
      answered = 1'b0;
      answered_edges = 0;
    end else if (read_done) begin
      answered = 1'b1;
    end
    if (answered) begin
      answered_edges++;
      if (answered_edges == REQUEST_HOLD_LIMIT) begin
        fail($sformatf("read_request still high %0d clk_core edges after the loop answered it", REQUEST_HOLD_LIMIT));
      end
    end
  end

  // the core side's events are charged to the last request raised
  always @(negedge clk_core) begin
    if (commit_event) begin
      request_commits++;
      if (request_operation != OP_COMMIT || commit_select != request_value) begin
        fail($sformatf("commit event with select %03h, the last request being operation %0d with value %03h",
                       commit_select, request_operation, request_value));
      end
      if (request_commits > 2) begin
        fail("a commit took effect more than twice");
      end
    end
    if (capture_release) begin
      request_releases++;
      if (request_operation != OP_RELEASE) begin
        fail($sformatf("capture release, the last request being operation %0d", request_operation));
      end
      if (request_releases > 2) begin
        fail("a capture release took effect more than twice");
      end
    end
  end

  // core readable state as the core side would answer it, one word a clk_core edge
  function automatic logic [31:0] core_word(input logic [15:0] address);
    logic [10:0] word_address;
    logic [1:0] lane;
    logic [5:0] sticky;
    word_address = address[12:2];
    lane = word_address[4:3];
    sticky = 6'(core_field(core_state, CORE_LSB_sticky, CORE_WIDTH_sticky));
    if (address == ADDR_COMMIT) begin
      return {19'd0, commit_armed, commit_armed_select};
    end
    if (address == ADDR_STATUS) begin
      return {21'd0, aligned, config_valid, capture_valid, 2'd0, sticky};
    end
    if (address >= ADDR_FB_CAPTURE && address < ADDR_REF_CAPTURE) begin
      return capture_word(1'b0, address[10:2]);
    end
    if (address >= ADDR_REF_CAPTURE) begin
      return capture_word(1'b1, {2'd0, address[8:2]});
    end
    case (word_address[2:0])
      3'd4: return loop_phase_state[32*lane +: 32];
      3'd5: return {8'd0, loop_delay_state[24*lane +: 24]};
      default: return loop_estimate[32*lane +: 32];
    endcase
  endfunction

  logic [15:0] watched_address;
  bit watching = 1'b0;
  logic [31:0] watched_words [$];

  always @(negedge clk_core) begin
    if (watching) begin
      if (watched_words.size() == 0 || watched_words[$] != core_word(watched_address)) begin
        watched_words.push_back(core_word(watched_address));
      end
    end
  end

  // register model of the APB side
  logic [31:0] shadow [logic [15:0]];

  function automatic logic [31:0] stored_value(input logic [15:0] address, input logic [31:0] data);
    case (address)
      16'h0004: return {25'd0, data[6:0]};
      16'h0008: return {16'd0, data[15:0]};
      16'h000C: return {8'd0, data[23:0]};
      ADDR_LOOP_WINDOW: return (data[9:0] == 0 || data[9:0] > 512) ? 32'd512 : {22'd0, data[9:0]};
      ADDR_LOOP_DELAY: return (data[10:0] > 1535) ? 32'd1535 : {21'd0, data[10:0]};
      16'h0018: return {16'd0, data[15:0]};
      default: begin
        case (address[4:2])
          3'd2: return {8'd0, data[23:0]};
          3'd3: return {16'd0, data[15:0]};
          default: return data;
        endcase
      end
    endcase
  endfunction

  function automatic logic [15:0] lane_address(input int lane, input int offset);
    return 16'h0100 + 16'(32 * lane) + 16'(offset);
  endfunction

  task automatic reset_shadow();
    for (int offset = 4; offset <= 24; offset += 4) begin
      shadow[16'(offset)] = (offset == ADDR_LOOP_WINDOW) ? 32'd512 : 32'd0;
    end
    for (int n = 0; n < 4; n++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        shadow[lane_address(n, offset)] = (offset == 12) ? 32'h0000_8000 : 32'd0;
      end
    end
  endtask

  function automatic logic [499:0] shadow_config();
    logic [499:0] value;
    value[499:493] = ctrl_bits(shadow[16'h0004]);
    value[492:477] = shadow[16'h0008][15:0];
    value[476:453] = shadow[16'h000C][23:0];
    value[452:443] = shadow[16'h0010][9:0];
    value[442:432] = shadow[16'h0014][10:0];
    value[431:416] = shadow[16'h0018][15:0];
    for (int n = 0; n < 4; n++) begin
      value[288 + 32*n +: 32] = shadow[lane_address(n, 0)];
      value[160 + 32*n +: 32] = shadow[lane_address(n, 4)];
      value[64 + 24*n +: 24] = shadow[lane_address(n, 8)][23:0];
      value[16*n +: 16] = shadow[lane_address(n, 12)][15:0];
    end
    return value;
  endfunction

  // CTRL packs lane_enable, observe and loop_enable in the order of the held ports
  function automatic logic [6:0] ctrl_bits(input logic [31:0] data);
    return {data[3:0], data[5:4], data[6]};
  endfunction

  // accesses
  typedef enum int {
    KIND_ID,
    KIND_CONFIG_READ,
    KIND_CONFIG_WRITE,
    KIND_STATE_READ,
    KIND_CAPTURE_READ,
    KIND_COMMIT,
    KIND_RELEASE,
    KIND_CLEAR,
    KIND_LOCAL_WRITE,
    KIND_ERROR
  } kind_t;

  typedef struct {
    kind_t       kind;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  function automatic logic [15:0] config_address();
    int pick;
    pick = $urandom_range(21, 0);
    if (pick < 6) begin
      return 16'(4 + 4 * pick);
    end
    return lane_address((pick - 6) / 4, 4 * ((pick - 6) % 4));
  endfunction

  function automatic access_t make_access(input kind_t kind);
    access_t access;
    access.kind = kind;
    access.write = kind inside {KIND_CONFIG_WRITE, KIND_COMMIT, KIND_RELEASE, KIND_CLEAR, KIND_LOCAL_WRITE}
                   || (kind == KIND_ERROR && $urandom_range(1, 0) == 1);
    access.data = $urandom;
    case (kind)
      KIND_ID: access.address = ADDR_ID;
      KIND_CONFIG_READ, KIND_CONFIG_WRITE: access.address = config_address();
      KIND_STATE_READ: begin
        case ($urandom_range(4, 0))
          0: access.address = ADDR_COMMIT;
          1: access.address = ADDR_STATUS;
          default: access.address = lane_address($urandom_range(3, 0), 16 + 4 * $urandom_range(2, 0));
        endcase
      end
      KIND_CAPTURE_READ: begin
        if ($urandom_range(1, 0) == 1) begin
          access.address = ADDR_REF_CAPTURE + 16'(4 * $urandom_range(127, 0));
        end else begin
          access.address = ADDR_FB_CAPTURE + 16'(4 * $urandom_range(511, 0));
        end
      end
      KIND_COMMIT: begin
        access.address = ADDR_COMMIT;
        access.data = {20'd0, 12'($urandom)};
      end
      KIND_RELEASE: begin
        access.address = ADDR_CAPTURE;
        access.data = 32'h1;
      end
      KIND_CLEAR: begin
        access.address = ADDR_STATUS;
        access.data = {26'd0, 6'($urandom) | 6'h1};
      end
      KIND_LOCAL_WRITE: begin
        access.address = $urandom_range(1, 0) == 1 ? ADDR_STATUS : ADDR_CAPTURE;
        access.data = (access.address == ADDR_STATUS) ? 32'h0000_0700 : 32'hffff_fffe;
      end
      default: access.address = ($urandom_range(1, 0) == 1) ? 16'h0028 : 16'h011C;
    endcase
    return access;
  endfunction

  function automatic kind_t random_kind();
    case ($urandom_range(19, 0))
      0: return KIND_ID;
      1, 2: return KIND_CONFIG_READ;
      3, 4, 5: return KIND_CONFIG_WRITE;
      6, 7, 8: return KIND_STATE_READ;
      9, 10, 11: return KIND_CAPTURE_READ;
      12, 13: return KIND_COMMIT;
      14: return KIND_RELEASE;
      15, 16: return KIND_CLEAR;
      17: return KIND_LOCAL_WRITE;
      default: return KIND_ERROR;
    endcase
  endfunction

  function automatic string kind_name(input access_t access);
    if (access.write) begin
      return $sformatf("write %04h", access.address);
    end
    return $sformatf("read %04h", access.address);
  endfunction

  // a core reset during an access allows a slave error; accesses interrupted by presetn are abandoned
  bit core_reset_touched = 1'b0;
  bit apb_reset_touched = 1'b0;
  int accesses = 0;
  int abandoned = 0;
  int refused = 0;

  always @(negedge rst_n) core_reset_touched = 1'b1;

  always @(negedge presetn) begin
    apb_reset_touched = 1'b1;
    reset_shadow();
  end

  // the APB master runs one access at a time for the trials; every access starts and ends on falling edges of
  // pclk
  access_t master_access;
  string master_where;
  bit master_busy = 1'b0;
  bit master_completed;
  logic [31:0] master_data;
  logic master_error;

  task automatic apb_access(input access_t access, input string where, output bit completed,
                            output logic [31:0] data, output logic error);
    master_access = access;
    master_where = where;
    master_busy = 1'b1;
    wait (!master_busy);
    completed = master_completed;
    data = master_data;
    error = master_error;
  endtask

  initial begin
    forever begin
      wait (master_busy);
      master_run(master_access, master_where, master_completed, master_data, master_error);
      master_busy = 1'b0;
    end
  end

  task automatic master_run(input access_t access, input string where, output bit completed,
                            output logic [31:0] data, output logic error);
    int setup_edge;
    completed = 1'b0;
    data = '0;
    error = 1'b1;
    while (!presetn) begin
      @(negedge pclk);
    end
    core_reset_touched = !rst_n;
    apb_reset_touched = 1'b0;
    watched_words.delete();
    watched_address = access.address;
    watching = access.kind inside {KIND_STATE_READ, KIND_CAPTURE_READ};
    psel = 1'b1;
    penable = 1'b0;
    pwrite = access.write;
    paddr = access.address;
    pwdata = access.data;
    setup_edge = pclk_count + 1;
    access_completed = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (access_completed) begin
        completed = 1'b1;
        data = completed_data;
        error = completed_error;
        break;
      end
      if (apb_reset_touched) begin
        break;
      end
      if (pclk_count - setup_edge > ACCESS_LIMIT_CYCLES) begin
        fail($sformatf("%s, %s: never completed in %0d pclk cycles", where, kind_name(access), ACCESS_LIMIT_CYCLES));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    watching = 1'b0;
    accesses++;
    if (trace) begin
      $display("TRACE %s from pclk edge %0d to %0d: %s, pslverr %b, data %08h", kind_name(access), setup_edge,
               pclk_count, completed ? "completed" : "abandoned", error, data);
    end
    if (apb_reset_touched) begin
      abandoned++;
      completed = 1'b0;
      return;
    end
    if (completed) begin
      judge_access(access, where, data, error);
    end
  endtask

  task automatic judge_access(input access_t access, input string where, input logic [31:0] data,
                              input logic error);
    bit found;
    begin
      case (access.kind)
        KIND_ID: begin
          if (error !== 1'b0 || data !== ID_VALUE) begin
            fail($sformatf("%s, read of ID: pslverr %b, data %08h", where, error, data));
          end
        end
        KIND_CONFIG_READ: begin
          if (error !== 1'b0 || data !== shadow[access.address]) begin
            fail($sformatf("%s, %s: pslverr %b, data %08h, expected %08h", where, kind_name(access), error, data,
                           shadow[access.address]));
          end
        end
        KIND_CONFIG_WRITE: begin
          if (error !== 1'b0) begin
            fail($sformatf("%s, %s: pslverr %b", where, kind_name(access), error));
          end
          shadow[access.address] = stored_value(access.address, access.data);
        end
        KIND_LOCAL_WRITE: begin
          if (error !== 1'b0) begin
            fail($sformatf("%s, %s: pslverr %b", where, kind_name(access), error));
          end
        end
        KIND_ERROR: begin
          if (error !== 1'b1 || data !== 32'h0) begin
            fail($sformatf("%s, %s: pslverr %b, data %08h, expected an error reading 0", where, kind_name(access),
                           error, data));
          end
        end
        KIND_STATE_READ, KIND_CAPTURE_READ: begin
          if (error === 1'b1) begin
            refused++;
            if (!core_reset_touched) begin
              fail($sformatf("%s, %s: slave error with no core reset", where, kind_name(access)));
            end
            if (data !== 32'h0) begin
              fail($sformatf("%s, %s: slave error with data %08h", where, kind_name(access), data));
            end
          end else begin
            found = 1'b0;
            foreach (watched_words[i]) begin
              found |= watched_words[i] === data;
            end
            if (error !== 1'b0 || !found) begin
              fail($sformatf("%s, %s: pslverr %b, data %08h, a word that the register never held during the access (%0d words, last %08h)",
                             where, kind_name(access), error, data, watched_words.size(),
                             watched_words.size() > 0 ? watched_words[$] : 32'hx));
            end
          end
        end
        default: begin
          if (error === 1'b1) begin
            refused++;
            if (!core_reset_touched) begin
              fail($sformatf("%s, %s: slave error with no core reset", where, kind_name(access)));
            end
          end else if (error !== 1'b0) begin
            fail($sformatf("%s, %s: pslverr %b", where, kind_name(access), error));
          end
        end
      endcase
    end
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // every access after the resets is served: a write read back, the copy at the core side, a commit, a
  // state read and a capture read
  int checks_run = 0;

  task automatic check_served(input string where);
    access_t access;
    bit completed;
    logic [31:0] data;
    logic error;
    logic [11:0] select;
    checks_run++;

    access = make_access(KIND_CONFIG_WRITE);
    apb_access(access, where, completed, data, error);
    if (!completed) begin
      return;
    end
    if (cfg !== shadow_config() || config_valid !== 1'b1) begin
      fail($sformatf("%s, %s: the core side holds another configuration (config_valid %b) when the write completes",
                     where, kind_name(access), config_valid));
    end
    access.kind = KIND_CONFIG_READ;
    access.write = 1'b0;
    apb_access(access, where, completed, data, error);

    select = 12'($urandom);
    access = make_access(KIND_COMMIT);
    access.data = {20'd0, select};
    apb_access(access, where, completed, data, error);
    access = make_access(KIND_STATE_READ);
    access.address = ADDR_COMMIT;
    apb_access(access, where, completed, data, error);
    if (completed && data !== {19'd0, 1'b1, select}) begin
      fail($sformatf("%s: COMMIT reads %08h after a commit of %03h", where, data, select));
    end

    access = make_access(KIND_STATE_READ);
    access.address = ADDR_STATUS;
    apb_access(access, where, completed, data, error);
    if (completed && data[STATUS_CONFIG_VALID] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads %08h, config_valid expected", where, data));
    end
    access = make_access(KIND_CAPTURE_READ);
    apb_access(access, where, completed, data, error);

    if (read_request !== 1'b0 || link_request !== 1'b0) begin
      idle_cycles(8);
      if (read_request !== 1'b0) begin
        fail($sformatf("%s: read_request to the loop stays high with no read in flight", where));
      end
    end
  endtask

  // resets
  task automatic apb_reset_at(input longint fall_ps, input int cycles);
    #(fall_ps - $time);
    presetn = 1'b0;
    apb_resets++;
    repeat (cycles) @(posedge pclk);
    #(PCLK_HIGH_PS / 2);
    presetn = 1'b1;
    if (trace) begin
      $display("TRACE presetn low from %0d to %0d ps", fall_ps, $time);
    end
  endtask

  task automatic core_reset_at(input longint fall_ps, input longint length_ps);
    #(fall_ps - $time);
    rst_n = 1'b0;
    core_resets++;
    #(length_ps);
    rst_n = 1'b1;
    if (trace) begin
      $display("TRACE rst_n low from %0d to %0d ps", fall_ps, $time);
    end
  endtask

  // both resets released, then a pause; the checks after a trial wait for the link themselves
  task automatic settle();
    while (!(rst_n && presetn)) begin
      @(negedge pclk);
    end
    idle_cycles(12);
  endtask

  // a random start phase of pclk against clk_core for the next trial
  task automatic shift_phase();
    stretch_pclk(pclk_committed + 1, longint'($urandom_range(int'(CORE_PERIOD_PS) - 1, 0)));
    idle_cycles(2);
  endtask

  function automatic int pclk_edge_after(input longint time_ps);
    int edge_number;
    edge_number = pclk_count + 1;
    while (edge_number > 0 && pclk_time(edge_number - 1) > time_ps) begin
      edge_number--;
    end
    return edge_number;
  endfunction

  // first clk_core edge strictly after a time still to come
  function automatic longint core_edge_after(input longint time_ps);
    longint edge_ps;
    edge_ps = core_future_ps(1);
    while (edge_ps <= time_ps) begin
      edge_ps += CORE_PERIOD_PS;
    end
    return edge_ps;
  endfunction

  function automatic int core_index_at(input longint edge_ps);
    return core_count + 1 + int'((edge_ps - core_future_ps(1)) / CORE_PERIOD_PS);
  endfunction

  // keeps a reset edge away from clk_core edges, so that the edge on which the core side takes it is known
  function automatic longint clear_of_core_edges(input longint time_ps);
    longint phase_ps;
    phase_ps = (time_ps - core_first_ps) % CORE_PERIOD_PS;
    if (phase_ps < WINDOW_PS || phase_ps > CORE_PERIOD_PS - WINDOW_PS) begin
      return time_ps + CORE_PERIOD_PS / 2;
    end
    return time_ps;
  endfunction

  int targets = 0;
  int targets_met = 0;
  int reads_before = 0;
  int reads_after = 0;
  int reads_refused = 0;
  int staged_taken = 0;
  int staged_dropped = 0;

  // F3: a core reset whose clear of the answer falls just before a pclk edge that takes or judges the answer
  task automatic read_reset_trial();
    access_t access;
    bit completed;
    bit finished;
    logic [31:0] data;
    logic error;
    int answer_edge;
    int target;
    longint acknowledge_ps;
    longint base_ps;
    longint offset_ps;
    longint edge_ps;
    longint fall_ps;
    longint length_ps;
    trial_kind = "read_reset";
    case ($urandom_range(7, 0))
      0, 1, 2: access = make_access(KIND_STATE_READ);
      3, 4, 5: access = make_access(KIND_CAPTURE_READ);
      6: access = make_access(KIND_COMMIT);
      default: access = make_access(KIND_CONFIG_WRITE);
    endcase
    apb_target_edge = -1;
    apb_target_met = 1'b0;
    finished = 1'b0;
    fork
      begin
        apb_access(access, "read_reset", completed, data, error);
        finished = 1'b1;
      end
      begin
        while (link_acknowledge !== 1'b1 && !finished) begin
          @(negedge clk_core);
        end
        if (!finished) begin
          // A is the first pclk edge after the acknowledge rises; a read takes its answer on A + 1 and A + 2
          // and judges it on A + 3, a write completes on A + 3
          acknowledge_ps = core_edge_ps[core_count];
          answer_edge = pclk_edge_after(acknowledge_ps);
          target = answer_edge + (access.write ? $urandom_range(2, 1) : $urandom_range(3, 1));
          base_ps = pclk_time(target);
          offset_ps = longint'($urandom_range(WINDOW_PS - 20, 20));
          edge_ps = core_edge_after(base_ps - offset_ps - 1);
          stretch_pclk(target, edge_ps + offset_ps - base_ps);
          apb_target_edge = target;
          fall_ps = edge_ps - RESET_REACH_EDGES * CORE_PERIOD_PS - longint'($urandom_range(700, 300));
          if ($urandom_range(1, 0) == 1) begin
            length_ps = CORE_RESET_MIN_CYCLES * CORE_PERIOD_PS + longint'($urandom_range(900, 0));
          end else begin
            length_ps = PCLK_PERIOD_PS * longint'($urandom_range(30, 3));
          end
          targets++;
          core_reset_at(fall_ps, length_ps);
        end
      end
    join
    if (apb_target_met) begin
      targets_met++;
    end
    if (completed && !access.write) begin
      if (error) begin
        reads_refused++;
      end else if (watched_words.size() > 1 && data !== watched_words[0]) begin
        reads_after++;
      end else begin
        reads_before++;
      end
    end
    settle();
    check_served("after a core reset at a read's answer");
  endtask

  // F4: a request raised just before a short core reset is staged on r + 25, and an APB reset lands on the
  // edges that take, judge and copy it
  task automatic withdraw_trial(input bit copy_edge);
    access_t access;
    bit completed;
    logic [31:0] data;
    logic error;
    int request_edge;
    int target_edge;
    int apb_edge;
    longint request_ps;
    longint fall_ps;
    longint rise_ps;
    longint edge_ps;
    longint target_ps;
    int choice;
    trial_kind = "withdraw";
    case ($urandom_range(7, 0))
      0, 1, 2, 3: access = make_access(copy_edge ? KIND_RELEASE : KIND_CAPTURE_READ);
      4: access = make_access(KIND_COMMIT);
      5: access = make_access(KIND_CLEAR);
      6: access = make_access(KIND_CONFIG_WRITE);
      default: access = make_access(copy_edge ? KIND_CONFIG_WRITE : KIND_STATE_READ);
    endcase
    if (access.kind == KIND_CLEAR) begin
      fork
        begin
          wait (reset_top === 1'b1);
          wait (reset_top === 1'b0);
          @(posedge clk_core);
          #100;
          {zero_denominator_set, sync_error_set, underflow_set} = 6'h3f;
          @(posedge clk_core);
          #100;
          {zero_denominator_set, sync_error_set, underflow_set} = 6'h00;
        end
      join_none
    end

    // the access is decoded on edge P, and rst_n pulses inside the pclk cycle before it, so that the APB side
    // sees the reset on two edges only and keeps the request
    request_edge = pclk_count + 2;
    request_ps = pclk_time(request_edge);
    fall_ps = request_ps - longint'($urandom_range(9500, 6000));
    rise_ps = fall_ps + CORE_RESET_MIN_CYCLES * CORE_PERIOD_PS + longint'($urandom_range(600, 0));
    fall_ps = clear_of_core_edges(fall_ps);
    rise_ps = clear_of_core_edges(rise_ps);

    // r is the first clk_core edge after the rise; the command is taken on r + 24 and r + 25, judged on r + 26
    // and copied on r + 27
    choice = $urandom_range(5, 0);
    target_edge = copy_edge ? RUN_EDGES + 2 : (choice < 4) ? RUN_EDGES + 1 : (choice == 4) ? RUN_EDGES : RUN_EDGES - 1;
    edge_ps = core_edge_after(rise_ps) + longint'(target_edge) * CORE_PERIOD_PS;
    target_ps = edge_ps - longint'($urandom_range(WINDOW_PS - 20, 20));
    apb_edge = request_edge + 1;
    while (pclk_time(apb_edge + 1) <= target_ps) begin
      apb_edge++;
    end
    stretch_pclk(apb_edge, target_ps - pclk_time(apb_edge));
    core_target_edge = core_index_at(edge_ps);
    core_target_met = 1'b0;
    targets++;
    if (trace) begin
      $display("TRACE withdraw trial %0d: %s, decoded on pclk edge %0d, rst_n from %0d to %0d ps, presetn lands on pclk edge %0d at %0d ps, %0d ps before r + %0d (clk_core edge %0d)",
               trial, kind_name(access), request_edge, fall_ps, rise_ps, apb_edge, target_ps, edge_ps - target_ps,
               target_edge, core_target_edge);
    end

    fork
      core_reset_at(fall_ps, rise_ps - fall_ps);
      begin
        idle_cycles(1);
        apb_access(access, "withdraw", completed, data, error);
      end
      apb_reset_at(target_ps - longint'($urandom_range(4000, 600)), APB_RESET_MIN_CYCLES + $urandom_range(2, 0));
      begin
        int acts_before;
        while (core_count < core_target_edge - 3) begin
          @(negedge clk_core);
        end
        acts_before = acts;
        while (core_count < core_target_edge + 1) begin
          @(negedge clk_core);
        end
        if (acts != acts_before) begin
          staged_taken++;
        end else begin
          staged_dropped++;
        end
      end
    join
    if (core_target_met) begin
      targets_met++;
    end
    settle();
    check_served("after an APB reset on a staged request");
  endtask

  // random traffic with resets at random times
  task automatic random_trial();
    access_t access;
    bit completed;
    logic [31:0] data;
    logic error;
    int count;
    trial_kind = "random";
    count = $urandom_range(6, 2);
    fork
      begin
        for (int i = 0; i < count; i++) begin
          access = make_access(random_kind());
          apb_access(access, "random", completed, data, error);
          idle_cycles($urandom_range(2, 0));
        end
      end
      begin
        longint start_ps;
        start_ps = $time + longint'($urandom_range(60000, 0));
        case ($urandom_range(3, 0))
          0: core_reset_at(start_ps, CORE_RESET_MIN_CYCLES * CORE_PERIOD_PS + longint'($urandom_range(3000, 0)));
          1: core_reset_at(start_ps, longint'($urandom_range(300000, 20000)));
          2: apb_reset_at(start_ps, APB_RESET_MIN_CYCLES + $urandom_range(3, 0));
          default: begin
            fork
              core_reset_at(start_ps, longint'($urandom_range(40000, 2000)));
              apb_reset_at(start_ps + longint'($urandom_range(20000, 0)), APB_RESET_MIN_CYCLES + $urandom_range(3, 0));
            join
          end
        endcase
      end
    join
    settle();
    check_served("after random resets");
  endtask

  // run
  initial begin
    int trials;
    trials = 100;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trials=%d", trials));
    trace = $test$plusargs("trace");
    for (int i = 0; i < APB_STATE_BITS; i++) begin
      apb_state[i] = 1'($urandom);
    end
    for (int i = 0; i < CORE_STATE_BITS; i++) begin
      core_state[i] = 1'($urandom);
    end
    reset_shadow();
    core_first_ps = 300 + longint'($urandom_range(940, 0));
    core_grid_next_ps = core_first_ps;
    pclk_edge_ps[0] = 2000 + longint'($urandom_range(9999, 0));
    pclk_committed = 0;
    fork
      core_clock();
      pclk_clock();
    join_none

    // both resets from a random start state
    #(40000);
    rst_n = 1'b1;
    #(3000);
    presetn = 1'b1;
    settle();
    check_served("after power-up");

    for (trial = 1; trial <= trials; trial++) begin
      shift_phase();
      case (test_name)
        "read_reset": begin
          if (trial % 4 == 0) begin
            random_trial();
          end else begin
            read_reset_trial();
          end
        end
        "withdraw", "withdraw_copy": begin
          if (trial % 4 == 0) begin
            random_trial();
          end else begin
            withdraw_trial(test_name == "withdraw_copy");
          end
        end
        default: begin
          fail($sformatf("unknown test '%s'", test_name));
          break;
        end
      endcase
    end

    $display("%0d trials, %0d accesses (%0d abandoned by presetn, %0d refused in a core reset), %0d requests, %0d loop reads",
             trials, accesses, abandoned, refused, requests, loop_reads);
    $display("%0d core resets, %0d APB resets, %0d checks of service after them", core_resets, apb_resets, checks_run);
    $display("choices: %0d pclk edges (%0d mixed), %0d clk_core edges (%0d mixed)", apb_choices, apb_mixed,
             core_choices, core_mixed);
    $display("targets: %0d, of which %0d met a change at their edge", targets, targets_met);
    if (test_name == "read_reset") begin
      $display("reads at a core reset: %0d with the word from before it, %0d with a word from after it, %0d slave errors",
               reads_before, reads_after, reads_refused);
    end else begin
      $display("requests staged on r + 25 that met an APB reset: %0d taken, %0d dropped", staged_taken, staged_dropped);
    end
    if (targets > 0 && targets_met * 2 < targets) begin
      fail("bench: fewer than half of the targets met a change at their edge");
    end
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
