module tb_loop;

  localparam int INPUT_BITS = 356;
  localparam int OUTPUT_BITS = 448;
  localparam int MAX_CYCLES = 200000;

  logic                   clk;
  logic [INPUT_BITS-1:0]  stimulus [MAX_CYCLES];
  logic [OUTPUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUTPUT_BITS-1:0] observed;
  logic [31:0]            cycles [1];
  string                  directory;
  int                     mismatches = 0;
  int                     stranded = 0;

  logic         reset;
  logic [1:0]   cfg_observe;
  logic         cfg_loop_enable;
  logic [9:0]   cfg_window_length;
  logic [10:0]  cfg_loop_delay;
  logic [15:0]  cfg_loop_gain;
  logic         lane_running;
  logic [31:0]  reference_data;
  logic         reference_valid;
  logic [31:0]  feedback_data;
  logic         feedback_valid;
  logic [3:0]   preset_phase_select;
  logic [3:0]   preset_delay_select;
  logic [127:0] preset_phase;
  logic [95:0]  preset_delay;
  logic         preset_strobe;
  logic         capture_release;
  logic         read_request;
  logic         read_reference;
  logic [8:0]   read_index;
  logic         update_request;
  logic [1:0]   update_carrier;
  logic [31:0]  update_phase;
  logic [23:0]  update_delay;
  logic         zero_denominator;
  logic         capture_valid;
  logic         busy;
  logic [127:0] loop_phase_state;
  logic [95:0]  loop_delay_state;
  logic [127:0] loop_estimate;
  logic [31:0]  read_data;
  logic         read_done;
  logic [1:0]   spare;
  logic         check;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  prstx_loop dut (.*);

  assign observed = {update_request, update_carrier, update_phase, update_delay, zero_denominator,
                     capture_valid, busy, loop_phase_state, loop_delay_state, loop_estimate, read_data,
                     read_done, 1'b0};

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "no +case given");
    end
    $readmemh({directory, "/stimulus.mem"}, stimulus);
    $readmemh({directory, "/expected.mem"}, expected);
    $readmemh({directory, "/cycles.mem"}, cycles);
    for (int cycle = 0; cycle < int'(cycles[0]); cycle++) begin
      {spare, check, reset, cfg_observe, cfg_loop_enable, cfg_window_length, cfg_loop_delay, cfg_loop_gain,
       lane_running, reference_data, reference_valid, feedback_data, feedback_valid, preset_phase_select,
       preset_delay_select, preset_phase, preset_delay, preset_strobe, capture_release, read_request,
       read_reference, read_index} = stimulus[cycle];
      #3;
      if (check && observed !== expected[cycle]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d", cycle);
          $display("  expected %h", expected[cycle]);
          $display("  observed %h", observed);
        end
      end
      // the top closes the branch when busy is low, which would freeze a one-cycle output high
      if (check && !busy && (read_done || update_request || zero_denominator)) begin
        stranded++;
        if (stranded <= 10) begin
          $display("STRANDED cycle %0d: one-cycle output high with busy low", cycle);
        end
      end
      @(posedge clk);
      #1;
    end
    if (stranded != 0) begin
      $display("FAIL %0d cycles with a one-cycle output high and busy low", stranded);
      $fatal(1, "stranded output");
    end
    if (mismatches != 0) begin
      $display("FAIL %0d mismatching cycles of %0d", mismatches, cycles[0]);
      $fatal(1, "mismatch");
    end
    $display("PASS %0d cycles", cycles[0]);
    $finish;
  end

endmodule
