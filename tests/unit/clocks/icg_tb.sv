`timescale 1ps/1ps
module icg_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic clk_gated;
  int   errors = 0;
  int   pulses = 0;
  time  rise_time;

  prstx_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  always @(posedge clk_gated) begin
    pulses++;
    rise_time = $time;
  end

  // a gated pulse starts and ends with its clock edge
  always @(posedge clk_gated) begin
    if (clk !== 1'b1) begin
      errors++;
      $display("ERROR clk_gated rose at %0t with clk low", $time);
    end
  end

  always @(negedge clk_gated) begin
    #1;
    if (clk !== 1'b0 || $time - 1 - rise_time != 500) begin
      errors++;
      $display("ERROR clk_gated fell at %0t, %0t after its rise", $time - 1, $time - 1 - rise_time);
    end
  end

  // one clk period: low for 500 ps, then a rising edge, then high for 500 ps; enable and
  // test_enable take the given values at the given offsets into the low phase (0 to 499)
  // or into the high phase (500 to 999); the edge must pass exactly when expected
  task automatic cycle(input logic enable_low, input logic test_low, input int change_at,
                       input logic enable_change, input bit expect_pass, input string name);
    automatic int earlier = pulses;
    enable = enable_low;
    test_enable = test_low;
    fork
      begin
        #(change_at);
        enable = enable_change;
      end
      begin
        #500;
        clk = 1'b1;
        #500;
        clk = 1'b0;
      end
    join
    if ((pulses - earlier) != int'(expect_pass)) begin
      errors++;
      $display("ERROR %s: %0d pulses, expected %0d", name, pulses - earlier, expect_pass);
    end
  endtask

  initial begin
    #1000;
    cycle(1'b0, 1'b0, 900, 1'b0, 1'b0, "enable low");
    cycle(1'b1, 1'b0, 900, 1'b1, 1'b1, "enable high in the low phase");
    cycle(1'b1, 1'b0, 501, 1'b0, 1'b1, "enable falls just after the edge");
    cycle(1'b0, 1'b0, 501, 1'b1, 1'b0, "enable rises just after the edge");
    cycle(1'b0, 1'b0, 499, 1'b1, 1'b1, "enable rises just before the edge");
    cycle(1'b1, 1'b0, 499, 1'b0, 1'b0, "enable falls just before the edge");
    cycle(1'b0, 1'b0, 700, 1'b1, 1'b0, "enable pulse in the high phase");
    cycle(1'b1, 1'b0, 700, 1'b0, 1'b1, "enable falls in the high phase");
    cycle(1'b0, 1'b1, 900, 1'b0, 1'b1, "test enable alone");
    cycle(1'b1, 1'b1, 900, 1'b1, 1'b1, "both enables");
    cycle(1'b0, 1'b0, 900, 1'b0, 1'b0, "enable low again");
    $display("FIGURE icg_pulses %0d", pulses);
    if (errors == 0 && pulses == 6)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL errors %0d", errors);
    $finish;
  end

endmodule
