module update_register_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         reset;
  logic [1:0]   div_count;
  logic         occasion;
  logic         commit_arm;
  logic         disarm;
  logic [11:0]  commit_select;
  logic [127:0] cfg_fcw;
  logic [127:0] cfg_phase;
  logic [95:0]  cfg_delay;
  logic         update_request;
  logic [1:0]   update_carrier;
  logic [31:0]  update_phase;
  logic [23:0]  update_delay;
  logic [127:0] fcw;
  logic [127:0] phase;
  logic [95:0]  delay;
  logic         load;
  logic         armed;
  logic [11:0]  armed_select;
  logic [3:0]   preset_phase_select;
  logic [3:0]   preset_delay_select;
  logic [127:0] preset_phase;
  logic [95:0]  preset_delay;
  logic         preset_strobe;

  logic [428:0] stim [0:16383];
  logic [374:0] expect_mem [0:16383];
  logic [31:0]  meta [0:0];
  logic [374:0] observed;
  string        directory;
  int           errors = 0;
  int           cycles;
  bit           commit_load;
  bit           loop_load;
  bit           fields_open;
  bit           fields_seen = 1'b0;
  int           edge_errors = 0;
  int           load_errors = 0;
  int           scan_errors = 0;
  int           gated_edges = 0;
  int           field_loads = 0;
  logic [351:0] fields_held;

  prstx_update_register dut (.*);

  always #5 clk = !clk;

  // presets always carry the update register's own fields
  always @(posedge clk) begin
    if (preset_strobe && (preset_phase !== phase || preset_delay !== delay)) begin
      $error("preset differs from the update register");
    end
  end

  assign observed = {load, armed, armed_select, preset_strobe, preset_phase_select, preset_delay_select,
                     fcw, phase, delay};

  always @(posedge dut.clk_fields) begin
    fields_seen = 1'b1;
  end

  // each kind of gate fault prints apart from the others and from the value mismatches, so that the first of
  // each shows in the log
  task automatic gate_error(input string message, ref int count);
    errors++;
    count++;
    if (count <= 10) begin
      $display("%s", message);
    end
  endtask

  // one edge with scan_en low, judged against the load terms stated apart from the register
  task automatic functional_edge(input string label, input int k);
    commit_load = occasion && armed && div_count == 2'd0;
    loop_load = update_request && div_count == 2'd0;
    fields_open = commit_load || loop_load || reset;
    fields_seen = 1'b0;
    @(posedge clk);
    #1;
    gated_edges += fields_seen;
    if (fields_seen != fields_open) begin
      gate_error($sformatf("%s %0d: fields gate %s an edge that ends a cycle with commit_load %b, loop_load %b, reset %b, div_count %0d",
                           label, k, fields_seen ? string'("passed") : string'("blocked"), commit_load, loop_load,
                           reset, div_count), edge_errors);
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({directory, "/stim.mem"}, stim);
    $readmemh({directory, "/expect.mem"}, expect_mem);
    $readmemh({directory, "/meta.mem"}, meta);
    cycles = int'(meta[0]);
    for (int k = 0; k < cycles; k++) begin
      {disarm, reset, div_count, occasion, commit_arm, commit_select, update_request, update_carrier, update_phase,
       update_delay, cfg_fcw, cfg_phase, cfg_delay} = stim[k];
      functional_edge("cycle", k);
      if (observed !== expect_mem[k]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: got %h expected %h", k, observed, expect_mem[k]);
        end
      end

      // every field load of the model lands on a gated edge
      if (k > 0 && expect_mem[k][351:0] !== expect_mem[k-1][351:0]) begin
        field_loads++;
        if (!fields_seen) begin
          gate_error($sformatf("cycle %0d: a field load without a gated edge", k), load_errors);
        end
      end
    end

    // shift: scan_en opens the gate on every edge, and with no request nothing loads
    fields_held = {fcw, phase, delay};
    occasion = 1'b0;
    update_request = 1'b0;
    commit_arm = 1'b0;
    disarm = 1'b0;
    scan_en = 1'b1;
    for (int k = 0; k < 8; k++) begin
      div_count = 2'(k);
      fields_seen = 1'b0;
      @(posedge clk);
      #1;
      gated_edges += fields_seen;
      if (!fields_seen) begin
        gate_error($sformatf("shift cycle %0d: fields gate blocked an edge with scan_en 1", k), scan_errors);
      end
      if ({fcw, phase, delay} !== fields_held) begin
        gate_error($sformatf("shift cycle %0d: fields changed with div_count %0d", k, div_count), scan_errors);
      end
    end

    // scan_en low again: a count of 0 alone opens nothing, then one loop update on each lane
    scan_en = 1'b0;
    for (int k = 0; k < 8; k++) begin
      div_count = 2'(k);
      functional_edge("after shift cycle", k);
    end
    for (int k = 0; k < 16; k++) begin
      div_count = 2'(k);
      update_request = k % 4 == 0;
      update_carrier = 2'(k / 4);
      functional_edge("after shift cycle", 8 + k);
    end
    update_request = 1'b0;
    if ({fcw, phase, delay} === fields_held) begin
      gate_error("after shift: no loop update loaded", load_errors);
    end

    if (errors == 0) begin
      $display("BENCH PASS %0d cycles, %0d gated edges, %0d field loads", cycles, gated_edges, field_loads);
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("mismatch");
    end
    $finish;
  end

endmodule
