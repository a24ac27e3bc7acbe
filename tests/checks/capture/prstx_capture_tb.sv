`timescale 1ns/1ps

module prstx_capture_tb;

  localparam int CHAINS = 8;
  localparam int FAULTS = 4;
  localparam int MAX_LOAD = 4096;
  localparam realtime PERIOD = 10ns;

  logic              clk_core;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] out_good;
  wire  [CHAINS-1:0] out_faulty [FAULTS];
  logic [CHAINS-1:0] pattern_open [MAX_LOAD];
  logic [CHAINS-1:0] pattern_closed [MAX_LOAD];
  string             fault_names [FAULTS] = '{"fields_0", "copies_0", "fields_1", "copies_1"};
  int                differ [FAULTS];
  int                load;
  string             open_path;
  string             closed_path;

  prstx_capture_dut u_good (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (out_good)
  );

  prstx_capture_dut u_fields_low (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (out_faulty[0])
  );

  prstx_capture_dut u_copies_low (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (out_faulty[1])
  );

  prstx_capture_dut u_fields_high (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (out_faulty[2])
  );

  prstx_capture_dut u_copies_high (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (out_faulty[3])
  );

  // stuck enables, one gate in each faulty copy
  initial begin
    force u_fields_low.u_prstx.\u_update.u_fields_clockgate.u_icg .ENA = 1'b0;
    force u_copies_low.u_prstx.\u_update_clockgate.u_icg .ENA = 1'b0;
    force u_fields_high.u_prstx.\u_update.u_fields_clockgate.u_icg .ENA = 1'b1;
    force u_copies_high.u_prstx.\u_update_clockgate.u_icg .ENA = 1'b1;
  end

  task automatic pulse();
    #1ns;
    clk_core = 1'b1;
    #(PERIOD / 2);
    clk_core = 1'b0;
  endtask

  task automatic compare(string capture, int strobe);
    for (int fault = 0; fault < FAULTS; fault++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (out_faulty[fault][chain] !== out_good[chain]) begin
          differ[fault]++;
          $display("differs %s %s chain %0d strobe %0d good %b faulty %b", fault_names[fault], capture, chain, strobe,
            out_good[chain], out_faulty[fault][chain]);
        end
      end
    end
  endtask

  // gate latches are open while the clock is low, so this is the enable that the next edge sees
  task automatic show_gates(string capture);
    $display("gate u_update.u_fields_clockgate.u_icg %s ENA=%b SE=%b stuck0=%b stuck1=%b", capture,
      u_good.u_prstx.\u_update.u_fields_clockgate.u_icg .ENA, u_good.u_prstx.\u_update.u_fields_clockgate.u_icg .SE,
      u_fields_low.u_prstx.\u_update.u_fields_clockgate.u_icg .ENA,
      u_fields_high.u_prstx.\u_update.u_fields_clockgate.u_icg .ENA);
    $display("gate u_update_clockgate.u_icg %s ENA=%b SE=%b stuck0=%b stuck1=%b", capture,
      u_good.u_prstx.\u_update_clockgate.u_icg .ENA, u_good.u_prstx.\u_update_clockgate.u_icg .SE,
      u_copies_low.u_prstx.\u_update_clockgate.u_icg .ENA,
      u_copies_high.u_prstx.\u_update_clockgate.u_icg .ENA);
  endtask

  task automatic capture_edge(string capture);
    scan_en = 1'b0;
    scan_in = '0;
    #(PERIOD / 2 - 1ns);
    show_gates(capture);
    compare(capture, -1);
    pulse();
    scan_en = 1'b1;
  endtask

  initial begin
    clk_core = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    differ = '{default: 0};

    if (!$value$plusargs("open=%s", open_path) || !$value$plusargs("closed=%s", closed_path)
        || !$value$plusargs("load=%d", load)) begin
      $fatal(1, "capture: no +open=FILE, +closed=FILE or +load=N");
    end
    if (load < 1 || load > MAX_LOAD) begin
      $fatal(1, "capture: load of %0d cycles", load);
    end
    $readmemb(open_path, pattern_open, 0, load - 1);
    $readmemb(closed_path, pattern_closed, 0, load - 1);

    // inputs change while the clock is low, outputs are strobed just before each rising edge
    for (int cycle = 0; cycle < load; cycle++) begin
      scan_in = pattern_open[cycle];
      #(PERIOD / 2 - 1ns);
      pulse();
    end
    capture_edge("open");

    // the closed pattern goes in while the open capture comes out
    for (int strobe = 0; strobe < load; strobe++) begin
      scan_in = pattern_closed[strobe];
      #(PERIOD / 2 - 1ns);
      compare("open", strobe);
      pulse();
    end
    capture_edge("closed");

    for (int strobe = 0; strobe < load; strobe++) begin
      #(PERIOD / 2 - 1ns);
      compare("closed", strobe);
      pulse();
    end

    for (int fault = 0; fault < FAULTS; fault++) begin
      $display("%s: %0d bits differ", fault_names[fault], differ[fault]);
    end
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
