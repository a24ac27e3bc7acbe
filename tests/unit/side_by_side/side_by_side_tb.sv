module side_by_side_tb;

  localparam int SEGMENTS = 400;

  logic         clk_core = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         reset_top = 1'b0;
  logic         sync_pulse = 1'b0;
  logic         occasion = 1'b0;
  logic         commit_event = 1'b0;
  logic [11:0]  commit_select = '0;
  logic         reset_push = 1'b0;
  logic [127:0] cfg_fcw = '0;
  logic [127:0] cfg_phase = '0;
  logic [95:0]  cfg_delay = '0;
  logic         request = 1'b0;
  logic [1:0]   carrier = '0;
  logic [31:0]  request_phase = '0;
  logic [23:0]  request_delay = '0;

  logic         clk_core_free;
  logic [1:0]   div_count;
  logic         gated_armed;
  logic [11:0]  gated_select;
  logic         ungated_armed;
  logic [11:0]  ungated_select;

  logic [63:0]  random_state;
  int           seed = 1;
  int           cycles = 0;
  int           compared = 0;
  int           errors = 0;
  int           resets = 0;
  int           syncs_in_reset = 0;
  int           syncs_running = 0;
  int           capture_cycles = 0;
  int           shift_cycles = 0;
  int           shift_bursts = 0;
  int           field_changes = 0;
  int           lane_loads = 0;
  bit           judged = 1'b0;

  always #5 clk_core = !clk_core;

  // divider and clk_core_free from the top's own clock unit, so that syncs re-phase div_count as in the block
  prstx_top_clocks u_clocks (
    .clk_core      (clk_core),
    .pclk          (1'b0),
    .scan_mode     (scan_mode),
    .reset         (reset_top),
    .sync_pulse    (sync_pulse),
    .combiner_open (1'b0),
    .buffers_open  (1'b0),
    .loop_open     (1'b0),
    .clk_core_free (clk_core_free),
    .clk_core_comb (),
    .clk_div4_free (),
    .clk_div4_buf  (),
    .clk_div4_loop (),
    .pclk_muxed    (),
    .div_count     (div_count),
    .gates_open    ()
  );

  update_section gated (
    .clk_core_free       (clk_core_free),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .reset_top           (reset_top),
    .div_count           (div_count),
    .occasion            (occasion),
    .commit_event        (commit_event),
    .commit_select       (commit_select),
    .reset_push          (reset_push),
    .cfg_fcw             (cfg_fcw),
    .cfg_phase           (cfg_phase),
    .cfg_delay           (cfg_delay),
    .request             (request),
    .carrier             (carrier),
    .request_phase       (request_phase),
    .request_delay       (request_delay),
    .commit_armed        (gated_armed),
    .commit_armed_select (gated_select)
  );

  update_section_ungated ungated (
    .clk_core_free       (clk_core_free),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .reset_top           (reset_top),
    .div_count           (div_count),
    .occasion            (occasion),
    .commit_event        (commit_event),
    .commit_select       (commit_select),
    .reset_push          (reset_push),
    .cfg_fcw             (cfg_fcw),
    .cfg_phase           (cfg_phase),
    .cfg_delay           (cfg_delay),
    .request             (request),
    .carrier             (carrier),
    .request_phase       (request_phase),
    .request_delay       (request_delay),
    .commit_armed        (ungated_armed),
    .commit_armed_select (ungated_select)
  );

  prstx_update_gate_check u_gate_check (
    .clk_core_free   (clk_core_free),
    .clk_fields      (gated.u_update.clk_fields),
    .clk_update_copy (gated.clk_update_copy),
    .reset_top       (reset_top),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .div_count       (div_count),
    .occasion        (occasion),
    .armed           (gated_armed),
    .update_request  (request),
    .update_load     (gated.update_load),
    .update_fcw      (gated.update_fcw),
    .update_phase    (gated.update_phase_all),
    .update_delay    (gated.update_delay_all),
    .upd_strobe      (gated.upd_strobe),
    .upd_fcw         (gated.upd_fcw),
    .upd_phase       (gated.upd_phase),
    .upd_delay       (gated.upd_delay)
  );

  // register groups of both sections
  logic [351:0] gated_fields;
  logic [351:0] ungated_fields;
  logic [246:0] gated_control;
  logic [246:0] ungated_control;
  logic [355:0] gated_lanes;
  logic [355:0] ungated_lanes;
  logic [351:0] fields_before;

  assign gated_fields = {gated.update_fcw, gated.update_phase_all, gated.update_delay_all};
  assign ungated_fields = {ungated.update_fcw, ungated.update_phase_all, ungated.update_delay_all};
  assign gated_control = {gated.update_load, gated_armed, gated_select, gated.preset_phase_select,
                          gated.preset_delay_select, gated.preset_strobe, gated.preset_phase, gated.preset_delay};
  assign ungated_control = {ungated.update_load, ungated_armed, ungated_select, ungated.preset_phase_select,
                            ungated.preset_delay_select, ungated.preset_strobe, ungated.preset_phase,
                            ungated.preset_delay};
  assign gated_lanes = {gated.upd_strobe, gated.upd_fcw, gated.upd_phase, gated.upd_delay};
  assign ungated_lanes = {ungated.upd_strobe, ungated.upd_fcw, ungated.upd_phase, ungated.upd_delay};

  task automatic compare(input string group, input logic [355:0] gated_value, input logic [355:0] ungated_value);
    if (gated_value !== ungated_value) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: gated and ungated %s differ: %h against %h", cycles, group, gated_value,
                 ungated_value);
      end
    end
  endtask

  // every register judged on every edge once the first reset has reached both sections
  always @(negedge clk_core) begin
    if (judged) begin
      compared++;
      compare("update fields", 356'(gated_fields), 356'(ungated_fields));
      compare("load, commit and preset registers", 356'(gated_control), 356'(ungated_control));
      compare("lane update outputs", gated_lanes, ungated_lanes);
      field_changes += gated_fields !== fields_before;
      lane_loads += gated.upd_strobe == 4'hf;
    end
    if (reset_top) begin
      judged = 1'b1;
    end
    fields_before = gated_fields;
  end

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  // one clk_core cycle: inputs change a little after the edge, as from the top's own registers
  task automatic next_cycle(input bit reset, input bit sync);
    @(posedge clk_core);
    #1;
    cycles++;
    reset_top = reset;
    sync_pulse = sync;
    syncs_in_reset += sync && reset;
    syncs_running += sync && !reset;
    capture_cycles += scan_mode && !scan_en;
    shift_cycles += scan_en;
    occasion = below(100) < 15;
    commit_event = below(100) < 8;
    commit_select = 12'(next_random());
    reset_push = below(100) < 3;
    request = below(100) < 25;
    carrier = 2'(next_random());
    request_phase = 32'(next_random());
    request_delay = 24'(next_random());
    if (below(100) < 10) begin
      cfg_fcw[32*below(4) +: 32] = 32'(next_random());
      cfg_phase[32*below(4) +: 32] = 32'(next_random());
      cfg_delay[24*below(4) +: 24] = 24'(next_random());
    end
  endtask

  task automatic run(input int count);
    repeat (count) next_cycle(1'b0, 1'b0);
  endtask

  // a reset of some cycles, with a sync on cycle sync_at of it (0 to length - 1), on the cycle after it
  // (length), or none (-1)
  task automatic reset_for(input int length, input int sync_at);
    resets++;
    for (int k = 0; k < length; k++) begin
      next_cycle(1'b1, k == sync_at);
    end
    if (sync_at == length) begin
      next_cycle(1'b0, 1'b1);
    end
  endtask

  // In the RTL a shift burst only opens both gates, since the chains come with synthesis. The gated registers then
  // take every edge and their own hold terms keep them, so both sections must stay equal through the burst and
  // after it.
  task automatic shift_burst(input int length);
    bit mode_before;
    mode_before = scan_mode;
    shift_bursts++;
    scan_mode = 1'b1;
    run(below(4));
    scan_en = 1'b1;
    run(length);
    scan_en = 1'b0;
    run(below(4));
    scan_mode = mode_before;
  endtask

  initial begin
    int lengths[9] = '{1, 2, 3, 4, 5, 7, 12, 33, 70};
    int length;

    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    repeat (4) void'(next_random());

    // first reset, with the sequence's sync inside it
    run(3);
    reset_for(12, 4);
    run(100);

    // re-phases while running, one just after another
    next_cycle(1'b0, 1'b1);
    run(40);
    next_cycle(1'b0, 1'b1);
    run(2);
    next_cycle(1'b0, 1'b1);
    run(40);

    // resets of one cycle, short and long
    reset_for(1, -1);
    run(20);
    reset_for(2, -1);
    run(20);
    reset_for(3, -1);
    run(30);
    reset_for(64, -1);
    run(30);

    // resets that overlap a sync: on the first and last cycle, just before and just after
    reset_for(5, 0);
    run(20);
    reset_for(5, 4);
    run(20);
    next_cycle(1'b0, 1'b1);
    reset_for(3, -1);
    run(20);
    reset_for(3, 3);
    run(20);
    reset_for(1, 0);
    run(20);

    // scan capture while running, with a re-phase and a reset in it
    scan_mode = 1'b1;
    run(40);
    next_cycle(1'b0, 1'b1);
    run(20);
    reset_for(4, 1);
    run(40);
    scan_mode = 1'b0;
    run(40);

    // a shift burst
    shift_burst(24);
    run(40);

    // random segments
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      case (below(8))
        0, 1: run(1 + below(60));
        2: begin
          next_cycle(1'b0, 1'b1);
          run(below(12));
        end
        3: begin
          length = lengths[below(9)];
          reset_for(length, below(length + 2) - 1);
        end
        4: begin
          next_cycle(1'b0, 1'b1);
          reset_for(1 + below(6), -1);
        end
        5: begin
          scan_mode = !scan_mode;
          run(1 + below(40));
        end
        6: shift_burst(4 + below(28));
        default: run(1 + below(8));
      endcase
    end
    scan_mode = 1'b0;
    scan_en = 1'b0;
    run(20);

    if (errors == 0 && compared > 0) begin
      $display("BENCH PASS seed %0d: %0d cycles compared, %0d resets, %0d syncs in reset, %0d syncs running, %0d capture cycles, %0d shift cycles in %0d bursts, %0d field changes, %0d lane loads",
               seed, compared, resets, syncs_in_reset, syncs_running, capture_cycles, shift_cycles, shift_bursts,
               field_changes, lane_loads);
    end else begin
      $display("BENCH FAIL seed %0d: %0d of %0d cycles differ", seed, errors, compared);
    end
    $finish;
  end

endmodule
