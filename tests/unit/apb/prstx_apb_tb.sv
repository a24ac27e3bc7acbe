module prstx_apb_tb;

  localparam int CONFIG_BITS = 500;
  localparam int LINE_BITS = 656;
  localparam int MAX_LINES = 16384;
  localparam int CORE_PERIOD_PS = 941;

  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int PULSE_FLAGS = 3;
  localparam int SET_STATE = 4;
  localparam int SET_CAPTURE_VALID = 5;
  localparam int DISARM = 6;
  localparam int WAIT = 7;
  localparam int CHECK_CONFIG = 8;
  localparam int HOLD_FLAGS = 9;
  localparam int END = 10;
  localparam int SET_ON_CLEAR = 11;

  localparam int RESET_APB = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_BOTH = 3;
  localparam int AFTER_APB = 4;
  localparam int AFTER_CORE = 5;
  localparam int AFTER_BOTH = 6;

  // clocks
  logic clk_core = 1'b0;
  logic clk_div4 = 1'b0;
  logic pclk = 1'b0;
  logic [1:0] div_phase = 2'd0;
  int pclk_ps = 10000;
  int pclk_start_ps = 3217;

  initial begin
    forever begin
      #470 clk_core = 1'b1;
      #471 clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    div_phase <= div_phase + 2'd1;
    if (div_phase[0]) begin
      clk_div4 <= !clk_div4;
    end
  end

  initial begin
    void'($value$plusargs("pclk_ps=%d", pclk_ps));
    void'($value$plusargs("pclk_start_ps=%d", pclk_start_ps));
    #(pclk_start_ps);
    forever begin
      #(pclk_ps / 2) pclk = 1'b1;
      #(pclk_ps - pclk_ps / 2) pclk = 1'b0;
    end
  end

  // resets
  logic presetn = 1'b1;
  logic reset = 1'b1;
  int presetn_ps = 10000;
  int core_reset_cycles = 14;

  // apb
  logic [15:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // link between the two halves
  logic [3:0]   held_lane_enable;
  logic [1:0]   held_observe;
  logic         held_loop_enable;
  logic [15:0]  held_run_lead;
  logic [23:0]  held_run_length;
  logic [9:0]   held_window_length;
  logic [10:0]  held_loop_delay;
  logic [15:0]  held_loop_gain;
  logic [127:0] held_fcw;
  logic [127:0] held_phase;
  logic [95:0]  held_delay;
  logic [63:0]  held_gain;
  logic         link_request;
  logic [2:0]   link_operation;
  logic [11:0]  link_value;
  logic [10:0]  link_address;
  logic         link_acknowledge;
  logic         link_fetch;
  logic [31:0]  link_read_data;
  logic         link_read_valid;

  // core side
  logic [3:0]   cfg_lane_enable;
  logic [1:0]   cfg_observe;
  logic         cfg_loop_enable;
  logic [15:0]  cfg_run_lead;
  logic [23:0]  cfg_run_length;
  logic [9:0]   cfg_window_length;
  logic [10:0]  cfg_loop_delay;
  logic [15:0]  cfg_loop_gain;
  logic [127:0] cfg_fcw;
  logic [127:0] cfg_phase;
  logic [95:0]  cfg_delay;
  logic [63:0]  cfg_gain;
  logic         config_valid;
  logic         commit_event;
  logic [11:0]  commit_select;
  logic         capture_release;
  logic [3:0]   underflow_set = '0;
  logic         sync_error_set = 1'b0;
  logic         zero_denominator_set = 1'b0;
  logic         capture_valid = 1'b0;
  logic         aligned = 1'b1;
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

  prstx_apb_regs u_regs (
    .pclk               (pclk),
    .presetn            (presetn),
    .rst_n              (!reset),
    .scan_mode          (1'b0),
    .apb_paddr          (paddr),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .held_lane_enable   (held_lane_enable),
    .held_observe       (held_observe),
    .held_loop_enable   (held_loop_enable),
    .held_run_lead      (held_run_lead),
    .held_run_length    (held_run_length),
    .held_window_length (held_window_length),
    .held_loop_delay    (held_loop_delay),
    .held_loop_gain     (held_loop_gain),
    .held_fcw           (held_fcw),
    .held_phase         (held_phase),
    .held_delay         (held_delay),
    .held_gain          (held_gain),
    .link_request       (link_request),
    .link_operation     (link_operation),
    .link_value         (link_value),
    .link_address       (link_address),
    .link_acknowledge   (link_acknowledge),
    .link_fetch         (link_fetch),
    .link_read_data     (link_read_data),
    .link_read_valid    (link_read_valid)
  );

  prstx_config_cdc u_cdc (
    .clk                  (clk_core),
    .reset                (reset),
    .held_lane_enable     (held_lane_enable),
    .held_observe         (held_observe),
    .held_loop_enable     (held_loop_enable),
    .held_run_lead        (held_run_lead),
    .held_run_length      (held_run_length),
    .held_window_length   (held_window_length),
    .held_loop_delay      (held_loop_delay),
    .held_loop_gain       (held_loop_gain),
    .held_fcw             (held_fcw),
    .held_phase           (held_phase),
    .held_delay           (held_delay),
    .held_gain            (held_gain),
    .link_request         (link_request),
    .link_operation       (link_operation),
    .link_value           (link_value),
    .link_address         (link_address),
    .link_acknowledge     (link_acknowledge),
    .link_fetch           (link_fetch),
    .link_read_data       (link_read_data),
    .link_read_valid      (link_read_valid),
    .cfg_lane_enable      (cfg_lane_enable),
    .cfg_observe          (cfg_observe),
    .cfg_loop_enable      (cfg_loop_enable),
    .cfg_run_lead         (cfg_run_lead),
    .cfg_run_length       (cfg_run_length),
    .cfg_window_length    (cfg_window_length),
    .cfg_loop_delay       (cfg_loop_delay),
    .cfg_loop_gain        (cfg_loop_gain),
    .cfg_fcw              (cfg_fcw),
    .cfg_phase            (cfg_phase),
    .cfg_delay            (cfg_delay),
    .cfg_gain             (cfg_gain),
    .config_valid         (config_valid),
    .commit_event         (commit_event),
    .commit_select        (commit_select),
    .capture_release      (capture_release),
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
    .read_done            (read_done)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // update register and loop stand-ins
  logic        disarm_request = 1'b0;
  int          commit_count = 0;
  int          release_count = 0;
  logic [11:0] expected_select = '0;
  logic        started = 1'b0;

  always @(posedge clk_core) begin
    if (reset) begin
      commit_armed <= 1'b0;
      commit_armed_select <= '0;
    end else if (commit_event) begin
      commit_armed <= 1'b1;
      commit_armed_select <= commit_select;
    end else if (disarm_request) begin
      commit_armed <= 1'b0;
      commit_armed_select <= '0;
    end
    if (disarm_request) begin
      disarm_request <= 1'b0;
    end
    if (commit_event && started) begin
      commit_count++;
      if (commit_select != expected_select) begin
        fail($sformatf("commit select %03h, expected %03h", commit_select, expected_select));
      end
    end
    if (capture_release && started) begin
      release_count++;
    end
  end

  function automatic logic [31:0] capture_word(input logic reference, input logic [8:0] index);
    logic [31:0] word;
    word = {23'd0, index} * 32'h9E37_79B1 + (reference ? 32'h5A5A_0000 : 32'h0000_A5A5);
    return word ^ (word >> 13);
  endfunction

  logic       responder_busy = 1'b0;
  int         responder_wait = 0;
  logic       held_reference;
  logic [8:0] held_index;
  int         loop_reads = 0;
  logic       request_seen = 1'b0;

  // the stand-in keeps any core reset until its next edge, as the chip's longer reset would reach it
  logic loop_reset = 1'b0;

  always @(posedge clk_core) begin
    if (reset) begin
      loop_reset <= 1'b1;
    end
  end

  // like the loop, the stand-in answers each rise of read_request once
  always @(posedge clk_div4) begin
    loop_reset <= 1'b0;
    request_seen <= read_request && !(reset || loop_reset);
    if (!(reset || loop_reset) && read_request && !request_seen && (read_done || responder_busy)) begin
      fail("read request rose before the last read was answered");
    end
    if (reset || loop_reset) begin
      responder_busy <= 1'b0;
      read_done <= #100 1'b0;
    end else if (read_done) begin
      read_done <= #100 1'b0;
    end else if (responder_busy) begin
      if (!read_request || (read_reference != held_reference) || (read_index != held_index)) begin
        fail("read request changed before read_done");
      end
      if (responder_wait == 0) begin
        responder_busy <= 1'b0;
        read_done <= #100 1'b1;
        read_data <= #100 capture_word(held_reference, held_index);
      end else begin
        responder_wait <= responder_wait - 1;
      end
    end else if (read_request && !request_seen) begin
      responder_busy <= 1'b1;
      responder_wait <= $urandom_range(7, 0);
      held_reference <= read_reference;
      held_index <= read_index;
      loop_reads++;
    end
  end

  // a set pulse that lands on the very cycle in which a status clear acts
  logic [5:0] coincident_mask = '0;

  always @(posedge clk_core) begin
    #100;
    if ((coincident_mask != 6'd0) && u_cdc.clear) begin
      {zero_denominator_set, sync_error_set, underflow_set} = coincident_mask;
      coincident_mask = '0;
      @(posedge clk_core);
      #100;
      {zero_denominator_set, sync_error_set, underflow_set} = '0;
    end
  end

  // pready stays low in reset and while its release synchronizes
  int   since_release = 0;
  logic monitor = 1'b0;

  always @(negedge presetn) begin
    monitor <= 1'b1;
  end

  always @(posedge pclk) begin
    if (!monitor) begin
      since_release <= 0;
    end else if (!presetn) begin
      if (pready) begin
        fail("pready high while presetn is asserted");
      end
      since_release <= 0;
    end else begin
      if ((since_release < 3) && pready) begin
        fail($sformatf("pready high %0d cycles after presetn was released", since_release));
      end
      if (since_release < 1000) begin
        since_release <= since_release + 1;
      end
    end
  end

  // handshake latency, capture reads aside
  realtime request_rise = 0;
  realtime forward_min = 1.0e9;
  realtime forward_max = 0;
  realtime answer_rise = 0;
  realtime backward_min = 1.0e9;
  realtime backward_max = 0;
  logic    quiet = 1'b1;
  logic    timed = 1'b0;

  always @(posedge link_request) begin
    request_rise = $realtime;
    timed = quiet && !((link_operation == 3'd4) && link_address[10]);
  end

  always @(posedge link_acknowledge) begin
    if (timed && link_request) begin
      answer_rise = $realtime;
      if ($realtime - request_rise < forward_min) forward_min = $realtime - request_rise;
      if ($realtime - request_rise > forward_max) forward_max = $realtime - request_rise;
    end
  end

  always @(posedge pclk) begin
    if (timed && link_request && u_regs.acknowledge && (u_regs.state == 2)) begin
      if ($realtime - answer_rise < backward_min) backward_min = $realtime - answer_rise;
      if ($realtime - answer_rise > backward_max) backward_max = $realtime - answer_rise;
    end
  end

  int        access_histogram [2][32];
  int        access_cycles_min [2];
  int        access_cycles_max [2];

  // apb master
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error, output logic aborted,
                            output int cycles);
    int waits;
    aborted = 1'b0;
    read_value = '0;
    error = 1'b0;
    cycles = 0;
    #100;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    cycles = 1;
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    #100;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        read_value = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > 4000) begin
        fail($sformatf("access to %04h never completed (apb state %0d, core state %0d, request %b, acknowledge %b, fetch %b, reset %b)",
                       address, u_regs.state, u_cdc.state, link_request, link_acknowledge, link_fetch, reset));
        aborted = 1'b1;
        break;
      end
    end
  endtask

  task automatic apb_idle();
    #100;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // reset drivers
  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(presetn_ps);
    presetn = 1'b1;
  endtask

  task automatic core_reset_pulse();
    @(posedge clk_core);
    #100;
    reset = 1'b1;
    repeat (core_reset_cycles) @(posedge clk_core);
    #100;
    reset = 1'b0;
  endtask

  logic reset_running = 1'b0;

  task automatic start_reset(input int mode, input int offset);
    reset_running = 1'b1;
    fork
      begin
        #(offset * CORE_PERIOD_PS + 300);
        if ((mode == RESET_BOTH) || (mode == AFTER_BOTH)) begin
          fork
            apb_reset_pulse();
            core_reset_pulse();
          join
        end else if ((mode == RESET_APB) || (mode == AFTER_APB)) begin
          apb_reset_pulse();
        end else begin
          core_reset_pulse();
        end
        reset_running = 1'b0;
      end
    join_none
  endtask

  // script
  logic [LINE_BITS-1:0] script [MAX_LINES];
  logic [CONFIG_BITS-1:0] config_now;

  assign config_now = {cfg_lane_enable, cfg_observe, cfg_loop_enable, cfg_run_lead, cfg_run_length,
                       cfg_window_length, cfg_loop_delay, cfg_loop_gain, cfg_fcw, cfg_phase, cfg_delay,
                       cfg_gain};

  int   event_commit_min = 0;
  int   event_commit_max = 0;
  int   event_release_min = 0;
  int   event_release_max = 0;
  logic event_check = 1'b0;
  int   event_line = 0;

  task automatic check_events();
    if (event_check) begin
      if ((commit_count < event_commit_min) || (commit_count > event_commit_max)) begin
        fail($sformatf("%0d commit events, expected %0d to %0d (line %0d)", commit_count, event_commit_min,
                       event_commit_max, event_line));
      end
      if ((release_count < event_release_min) || (release_count > event_release_max)) begin
        fail($sformatf("%0d release events, expected %0d to %0d", release_count, event_release_min,
                       event_release_max));
      end
    end
    commit_count = 0;
    release_count = 0;
    event_check = 1'b0;
  endtask

  task automatic check_config(input logic [CONFIG_BITS-1:0] expected, input logic expected_valid,
                              input string where);
    if (config_now !== expected) begin
      fail($sformatf("%s: core configuration differs from the model", where));
    end
    if (config_valid !== expected_valid) begin
      fail($sformatf("%s: config_valid %b, expected %b", where, config_valid, expected_valid));
    end
  endtask

  string script_file = "build/apb/cases/script.mem";
  int    operations = 0;
  int    victims = 0;
  int    refused = 0;
  logic  trace = 1'b0;
  int    loop_reads_total = 0;

  initial begin
    logic [LINE_BITS-1:0] line;
    int kind;
    int mode;
    int offset;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [7:0] flags;
    logic [7:0] events;
    logic [CONFIG_BITS-1:0] expected_config;
    logic [31:0] read_value;
    logic error;
    logic aborted;
    int cycles;
    int number;

    access_cycles_min[0] = 1000000;
    access_cycles_min[1] = 1000000;
    access_cycles_max[0] = 0;
    access_cycles_max[1] = 0;
    void'($value$plusargs("script=%s", script_file));
    trace = $test$plusargs("trace");
    void'($value$plusargs("presetn_ps=%d", presetn_ps));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    for (int index = 0; index < MAX_LINES; index++) begin
      script[index] = '0;
    end
    $readmemh(script_file, script);

    // both resets from a random start, at their minimum lengths, once every clock runs
    #20000;
    fork
      apb_reset_pulse();
      core_reset_pulse();
    join
    @(posedge pclk);
    started = 1'b1;

    number = 0;
    forever begin
      line = script[number];
      number++;
      kind = int'(line[647:644]);
      mode = int'(line[651:648]);
      offset = int'(line[643:628]);
      address = line[627:612];
      data = line[611:580];
      expect_value = line[579:548];
      mask = line[547:516];
      flags = line[515:508];
      events = line[507:500];
      expected_config = line[CONFIG_BITS-1:0];
      if (trace) begin
        $display("%0t line %0d kind %0d mode %0d address %04h", $time, number, kind, mode, address);
      end

      if ((kind == WRITE) || (kind == READ) || (kind == CHECK_CONFIG) || (kind == END) || (kind == 0)) begin
        check_events();
      end
      if ((kind != WRITE) && (kind != READ)) begin
        apb_idle();
      end

      case (kind)
        WRITE, READ: begin
          operations++;
          quiet = (mode == 0);
          expected_select = (kind == WRITE) ? data[11:0] : 12'd0;
          event_commit_min = int'(events[1:0]);
          event_commit_max = int'(events[3:2]);
          event_release_min = int'(events[5:4]);
          event_release_max = int'(events[7:6]);
          event_check = flags[2];
          event_line = number;
          if (mode == 0) begin
            apb_access(kind == WRITE, address, data, read_value, error, aborted, cycles);
          end else begin
            victims++;
            start_reset(mode, offset);
            if (mode >= AFTER_APB) begin
              #1;
              wait (!reset_running);
              @(posedge pclk);
            end
            apb_access(kind == WRITE, address, data, read_value, error, aborted, cycles);
            apb_idle();
            wait (!reset_running);
          end
          if (aborted && !flags[3]) begin
            fail($sformatf("access to %04h aborted", address));
          end
          if (!aborted && flags[5] && error) begin
            refused++;
            event_commit_min = 0;
            event_release_min = 0;
            if (read_value != 32'h0) begin
              fail($sformatf("%04h: refused in a core reset with data %08h", address, read_value));
            end
          end else if (!aborted) begin
            if (flags[4] && (error != flags[0])) begin
              fail($sformatf("%s %04h: pslverr %b, expected %b", (kind == WRITE) ? "write" : "read", address,
                             error, flags[0]));
            end
            if ((kind == READ) && flags[1] && ((read_value & mask) != (expect_value & mask))) begin
              fail($sformatf("read %04h: %08h, expected %08h", address, read_value, expect_value));
            end
            if (mode == 0) begin
              check_config(expected_config, 1'b1, $sformatf("after access to %04h", address));
              if (cycles < access_cycles_min[kind - 1]) access_cycles_min[kind - 1] = cycles;
              if (cycles > access_cycles_max[kind - 1]) access_cycles_max[kind - 1] = cycles;
              if (cycles < 32) access_histogram[kind - 1][cycles]++;
            end
          end
        end

        PULSE_FLAGS: begin
          if (mode == AFTER_CORE) begin
            // flags raised with the core reset's release, so the first edge out of reset takes them
            start_reset(mode, offset);
            #1;
            wait (!reset_running);
          end else begin
            @(posedge clk_core);
            #100;
          end
          {zero_denominator_set, sync_error_set, underflow_set} = data[5:0];
          @(posedge clk_core);
          #100;
          {zero_denominator_set, sync_error_set, underflow_set} = '0;
          @(posedge pclk);
        end

        HOLD_FLAGS: begin
          @(posedge clk_div4);
          #100;
          {zero_denominator_set, sync_error_set, underflow_set} = data[5:0];
          @(posedge clk_div4);
          @(posedge pclk);
        end

        SET_STATE: begin
          if (address < 4) begin
            loop_phase_state[32*address +: 32] = data;
          end else if (address < 8) begin
            loop_delay_state[24*(address - 4) +: 24] = data[23:0];
          end else begin
            loop_estimate[32*(address - 8) +: 32] = data;
          end
          @(posedge pclk);
        end

        SET_CAPTURE_VALID: begin
          @(posedge clk_div4);
          #100;
          capture_valid = data[0];
          aligned = data[1];
          @(posedge pclk);
        end

        DISARM: begin
          @(posedge clk_core);
          #100;
          disarm_request = 1'b1;
          @(posedge clk_core);
          @(posedge clk_core);
          @(posedge pclk);
        end

        SET_ON_CLEAR: begin
          coincident_mask = data[5:0];
          @(posedge pclk);
        end

        WAIT: begin
          repeat (int'(data)) @(posedge pclk);
        end

        CHECK_CONFIG: begin
          check_config(expected_config, expect_value[0], $sformatf("check at line %0d", number));
          @(posedge pclk);
        end

        default: begin
          if (kind != END) begin
            fail($sformatf("script line %0d has kind %0d", number, kind));
          end
          $display("operations %0d, accesses meeting a reset %0d (%0d refused in a core reset), loop reads %0d",
                   operations, victims, refused, loop_reads);
          $display("write cycles %0d to %0d, read cycles %0d to %0d (pclk, setup to completion)",
                   access_cycles_min[0], access_cycles_max[0], access_cycles_min[1], access_cycles_max[1]);
          for (int index = 0; index < 32; index++) begin
            if ((access_histogram[0][index] != 0) || (access_histogram[1][index] != 0)) begin
              $display("accesses of %0d cycles: %0d writes, %0d reads", index, access_histogram[0][index],
                       access_histogram[1][index]);
            end
          end
          $display("request to acknowledge %0.1f to %0.1f ns, acknowledge seen by the APB side %0.1f to %0.1f ns later",
                   forward_min / 1000.0, forward_max / 1000.0, backward_min / 1000.0, backward_max / 1000.0);
          if (errors == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL (%0d errors)", errors);
          end
          $finish;
        end
      endcase
    end
  end

  // watchdog
  initial begin
    #(40_000_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
