module prstx_update_gate_check (
  input logic         clk_core_free,
  input logic         clk_fields,
  input logic         clk_update_copy,
  input logic         reset_top,
  input logic         scan_mode,
  input logic [1:0]   div_count,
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
  bit armed = 1'b0;
  bit sampled = 1'b0;
  bit fields_seen = 1'b0;
  bit copy_seen = 1'b0;
  int field_edges = 0;
  int copy_edges = 0;
  int field_changes = 0;
  int copy_loads = 0;
  int errors = 0;

  logic         reset_before;
  logic         scan_before;
  logic [1:0]   count_before;
  logic         load_before;
  logic [351:0] fields_before;
  logic [3:0]   strobe_before;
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
    bit strobe_rose;

    fields = {update_fcw, update_phase, update_delay};
    copies = {upd_fcw, upd_phase, upd_delay};

    if (armed && sampled) begin
      fields_open = count_before == 2'd0 || reset_before === 1'b1 || scan_before === 1'b1;
      copy_open = load_before === 1'b1 || reset_before === 1'b1 || scan_before === 1'b1;
      strobe_rose = strobe_before === 4'h0 && upd_strobe === 4'hf;

      // update register fields
      if (fields !== fields_before) begin
        field_changes++;
        if (count_before != 2'd0 && reset_before !== 1'b1) begin
          report($sformatf("update fields changed on an edge that ends a cycle with div_count %0d", count_before));
        end
      end

      // per-lane copies
      if (copies !== copies_before && !strobe_rose && reset_before !== 1'b1) begin
        report("lane update fields changed without a rising upd_strobe or a reset");
      end
      if (strobe_rose && reset_before !== 1'b1) begin
        copy_loads++;
        if (copies !== fields_before) begin
          report("lane update fields missed the update register's fields on a rising upd_strobe");
        end
      end

      // gates pass exactly the edges that their enables open
      if (fields_seen != fields_open) begin
        report($sformatf("fields gate %s an edge that ends a cycle with div_count %0d, reset_top %b",
                         fields_seen ? string'("passed") : string'("blocked"), count_before, reset_before));
      end
      if (copy_seen != copy_open) begin
        report($sformatf("copy gate %s an edge that ends a cycle with update_load %b, reset_top %b",
                         copy_seen ? string'("passed") : string'("blocked"), load_before, reset_before));
      end
      field_edges += fields_seen;
      copy_edges += copy_seen;
    end

    // judged from the first reset on
    if (reset_top === 1'b1) begin
      armed = 1'b1;
    end
    fields_seen = 1'b0;
    copy_seen = 1'b0;
    sampled = 1'b1;
    reset_before = reset_top;
    scan_before = scan_mode;
    count_before = div_count;
    load_before = update_load;
    fields_before = fields;
    strobe_before = upd_strobe;
    copies_before = copies;
  end

  final begin
    $display("- update gate check %m: %0d field edges, %0d copy edges, %0d field changes, %0d lane loads, %0d errors",
             field_edges, copy_edges, field_changes, copy_loads, errors);
  end

endmodule

// bound by make bench and the simulator's runs only, as the lane clock check is, because the sign-off command
// refuses a bench that reaches inside the design
bind prstx prstx_update_gate_check u_update_gate_check (
  .clk_core_free   (clk_core_free),
  .clk_fields      (u_update.clk_fields),
  .clk_update_copy (clk_update_copy),
  .reset_top       (reset_top),
  .scan_mode       (scan_mode),
  .div_count       (div_count),
  .update_load     (update_load),
  .update_fcw      (update_fcw),
  .update_phase    (update_phase_all),
  .update_delay    (update_delay_all),
  .upd_strobe      (upd_strobe),
  .upd_fcw         (upd_fcw),
  .upd_phase       (upd_phase),
  .upd_delay       (upd_delay)
);
