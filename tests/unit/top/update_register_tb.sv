module update_register_tb;

  logic         clk = 1'b0;
  logic         reset;
  logic [1:0]   div_count;
  logic         occasion;
  logic         commit_arm;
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

  logic [427:0] stim [0:16383];
  logic [374:0] expect_mem [0:16383];
  logic [31:0]  meta [0:0];
  logic [374:0] observed;
  string        directory;
  int           errors = 0;
  int           cycles;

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

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({directory, "/stim.mem"}, stim);
    $readmemh({directory, "/expect.mem"}, expect_mem);
    $readmemh({directory, "/meta.mem"}, meta);
    cycles = int'(meta[0]);
    for (int k = 0; k < cycles; k++) begin
      {reset, div_count, occasion, commit_arm, commit_select, update_request, update_carrier, update_phase,
       update_delay, cfg_fcw, cfg_phase, cfg_delay} = stim[k];
      @(posedge clk);
      #1;
      if (observed !== expect_mem[k]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: got %h expected %h", k, observed, expect_mem[k]);
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS %0d cycles", cycles);
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("mismatch");
    end
    $finish;
  end

endmodule
