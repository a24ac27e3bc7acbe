module prstx_update_gate_check (
  input logic         clk_core_free,
  input logic         clk_fields,
  input logic         clk_update_copy,
  input logic         reset_top,
  input logic         scan_mode,
  input logic         scan_en,
  input logic [1:0]   div_count,
  input logic         occasion,
  input logic         armed,
  input logic         update_request,
  input logic         update_load,
  input logic [127:0] update_fcw,
  input logic [127:0] update_phase,
  input logic [95:0]  update_delay,
  input logic [3:0]   upd_strobe,
  input logic [127:0] upd_fcw,
  input logic [127:0] upd_phase,
  input logic [95:0]  upd_delay
);

  int edge_count = 0;
  bit armed_check = 1'b0;
  bit sampled = 1'b0;
  bit fields_seen = 1'b0;
  bit copy_seen = 1'b0;
  int field_edges = 0;
  int copy_edges = 0;
  int field_changes = 0;
  int copy_loads = 0;
  int capture_edges = 0;
  int shift_edges = 0;
  int errors = 0;

  logic         reset_before;
  logic         scan_mode_before;
  logic         scan_en_before;
  logic         commit_before;
  logic         loop_before;
  logic         load_before;
  logic [351:0] fields_before;
  logic [351:0] copies_before;

  always @(posedge clk_core_free) begin
    edge_count++;
  end

  always @(posedge clk_fields) begin
    fields_seen = 1'b1;
  end

  always @(posedge clk_update_copy) begin
    copy_seen = 1'b1;
  end

  task automatic report(input string message);
    errors++;
    $error("edge %0d: %s", edge_count, message);
  endtask

  // each clk_core_free edge is judged half a cycle later, against what its flops sampled before it
  always @(negedge clk_core_free) begin
    logic [351:0] fields;
    logic [351:0] copies;
    bit fields_open;
    bit copy_open;
    bit strobe_set;
    string modes;

    fields = {update_fcw, update_phase, update_delay};
    copies = {upd_fcw, upd_phase, upd_delay};

    if (armed_check && sampled) begin
      fields_open = commit_before === 1'b1 || loop_before === 1'b1 || reset_before === 1'b1 || scan_en_before === 1'b1;
      copy_open = load_before === 1'b1 || reset_before === 1'b1 || scan_en_before === 1'b1;
      strobe_set = upd_strobe === 4'hf;
      modes = $sformatf("scan_mode %b, scan_en %b", scan_mode_before, scan_en_before);
      capture_edges += scan_mode_before === 1'b1 && scan_en_before !== 1'b1;
      shift_edges += scan_en_before === 1'b1;

      // update register fields
      if (fields !== fields_before) begin
        field_changes++;
        if (commit_before !== 1'b1 && loop_before !== 1'b1 && reset_before !== 1'b1) begin
          report("update fields changed on an edge without a commit, a loop update or a reset");
        end
      end

      // per-lane copies; the lanes load on every cycle of upd_strobe, and a re-phase that holds div_count at 0
      // can set it on two edges in a row
      if (copies !== copies_before && !strobe_set && reset_before !== 1'b1) begin
        report("lane update fields changed on an edge that left upd_strobe low, without a reset");
      end
      if (strobe_set && reset_before !== 1'b1) begin
        copy_loads++;
        if (copies !== fields_before) begin
          report("lane update fields missed the update register's fields on an edge that set upd_strobe");
        end
      end

      // gates pass exactly the edges that their enables open, and every edge with scan_en
      if (fields_seen != fields_open) begin
        report($sformatf("fields gate %s an edge that ends a cycle with commit_load %b, loop_load %b, reset_top %b, %s",
                         fields_seen ? string'("passed") : string'("blocked"), commit_before, loop_before,
                         reset_before, modes));
      end
      if (copy_seen != copy_open) begin
        report($sformatf("copy gate %s an edge that ends a cycle with update_load %b, reset_top %b, %s",
                         copy_seen ? string'("passed") : string'("blocked"), load_before, reset_before, modes));
      end
      field_edges += fields_seen;
      copy_edges += copy_seen;
    end

    // judged from the first reset on
    if (reset_top === 1'b1) begin
      armed_check = 1'b1;
    end
    fields_seen = 1'b0;
    copy_seen = 1'b0;
    sampled = 1'b1;
    reset_before = reset_top;
    scan_mode_before = scan_mode;
    scan_en_before = scan_en;
    commit_before = occasion && armed && div_count == 2'd0;
    loop_before = update_request && div_count == 2'd0;
    load_before = update_load;
    fields_before = fields;
    copies_before = copies;
  end

  final begin
    $display("- update gate check %m: %0d field edges, %0d copy edges, %0d field changes, %0d lane loads, %0d capture and %0d shift edges, %0d errors",
             field_edges, copy_edges, field_changes, copy_loads, capture_edges, shift_edges, errors);
  end

endmodule

// bound by make bench and the simulator's runs only, as the lane clock check is, because the sign-off command
// refuses a bench that reaches inside the design; the side-by-side test instantiates the check itself
`ifndef UPDATE_GATE_CHECK_UNBOUND
bind prstx prstx_update_gate_check u_update_gate_check (
  .clk_core_free   (clk_core_free),
  .clk_fields      (u_update.clk_fields),
  .clk_update_copy (clk_update_copy),
  .reset_top       (reset_top),
  .scan_mode       (scan_mode),
  .scan_en         (scan_en),
  .div_count       (div_count),
  .occasion        (occasion),
  .armed           (commit_armed),
  .update_request  (loop_update_request),
  .update_load     (update_load),
  .update_fcw      (update_fcw),
  .update_phase    (update_phase_all),
  .update_delay    (update_delay_all),
  .upd_strobe      (upd_strobe),
  .upd_fcw         (upd_fcw),
  .upd_phase       (upd_phase),
  .upd_delay       (upd_delay)
);
`endif
