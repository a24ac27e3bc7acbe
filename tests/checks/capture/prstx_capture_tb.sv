`timescale 1ns/1ps

module prstx_capture_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LOAD = 4096;
  localparam realtime PERIOD = 10ns;

  logic              clk_core;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] out_good;
  wire  [CHAINS-1:0] out_fields;
  wire  [CHAINS-1:0] out_copies;
  logic [CHAINS-1:0] pattern [MAX_LOAD];
  int                load;
  int                fields_differ;
  int                copies_differ;
  string             path;

  prstx_capture_dut u_good (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (out_good)
  );

  prstx_capture_dut u_fields_stuck (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (out_fields)
  );

  prstx_capture_dut u_copies_stuck (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (out_copies)
  );

  // stuck-at-0 enables, one gate in each faulty copy
  initial begin
    force u_fields_stuck.u_prstx.\u_update.u_fields_clockgate.u_icg .ENA = 1'b0;
    force u_copies_stuck.u_prstx.\u_update_clockgate.u_icg .ENA = 1'b0;
  end

  task automatic pulse();
    #1ns;
    clk_core = 1'b1;
    #(PERIOD / 2);
    clk_core = 1'b0;
  endtask

  task automatic compare(int strobe);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_fields[chain] !== out_good[chain]) begin
        fields_differ++;
        $display("differs fields chain %0d strobe %0d good %b faulty %b", chain, strobe, out_good[chain], out_fields[chain]);
      end
      if (out_copies[chain] !== out_good[chain]) begin
        copies_differ++;
        $display("differs copies chain %0d strobe %0d good %b faulty %b", chain, strobe, out_good[chain], out_copies[chain]);
      end
    end
  endtask

  initial begin
    clk_core = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    fields_differ = 0;
    copies_differ = 0;

    if (!$value$plusargs("pattern=%s", path) || !$value$plusargs("load=%d", load)) begin
      $fatal(1, "capture: no +pattern=FILE or +load=N");
    end
    if (load < 1 || load > MAX_LOAD) begin
      $fatal(1, "capture: load of %0d cycles", load);
    end
    $readmemb(path, pattern, 0, load - 1);

    // inputs change while the clock is low, outputs are strobed just before each rising edge
    for (int cycle = 0; cycle < load; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2 - 1ns);
      pulse();
    end

    // one capture edge, with the gate latches open while the clock is low
    scan_en = 1'b0;
    scan_in = '0;
    #(PERIOD / 2 - 1ns);
    $display("gate u_update.u_fields_clockgate.u_icg ENA=%b SE=%b stuck=%b",
      u_good.u_prstx.\u_update.u_fields_clockgate.u_icg .ENA, u_good.u_prstx.\u_update.u_fields_clockgate.u_icg .SE,
      u_fields_stuck.u_prstx.\u_update.u_fields_clockgate.u_icg .ENA);
    $display("gate u_update_clockgate.u_icg ENA=%b SE=%b stuck=%b",
      u_good.u_prstx.\u_update_clockgate.u_icg .ENA, u_good.u_prstx.\u_update_clockgate.u_icg .SE,
      u_copies_stuck.u_prstx.\u_update_clockgate.u_icg .ENA);
    compare(-1);
    pulse();

    scan_en = 1'b1;
    for (int strobe = 0; strobe < load; strobe++) begin
      #(PERIOD / 2 - 1ns);
      compare(strobe);
      pulse();
    end

    $display("fields stuck: %0d bits differ, copies stuck: %0d bits differ", fields_differ, copies_differ);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
