module prstx_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_select,
  output logic clk_out
);

  logic func_select;

  // the kit has no mux cell, so an and-or cell with a static select serves; the
  // select must never change while either clock runs
  INVx2_ASAP7_75t_R u_select (
    .A (test_select),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_select),
    .Y  (clk_out)
  );

endmodule
