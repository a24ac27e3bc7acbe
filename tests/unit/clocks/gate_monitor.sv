`timescale 1ps/1ps
module gate_monitor #(
  parameter string NAME = "gate"
) (
  input  logic root,
  input  logic gated,
  output int   errors
);

  time root_rise;
  time root_fall;

  initial begin
    errors = 0;
    root_rise = 0;
    root_fall = 0;
  end

  always @(posedge root) root_rise = $time;
  always @(negedge root) root_fall = $time;

  // a gated pulse must start and end with a root pulse, or it is a glitch
  always @(posedge gated) begin
    #1;
    if ($time > 2000 && root_rise != $time - 1) begin
      errors++;
      $display("ERROR %s rose at %0t without its root", NAME, $time - 1);
    end
  end

  always @(negedge gated) begin
    #1;
    if ($time > 2000 && root_fall != $time - 1) begin
      errors++;
      $display("ERROR %s fell at %0t without its root", NAME, $time - 1);
    end
  end

endmodule
