`timescale 1ns/1ps

module prstx_lane_scan_tb;

  logic       clk_core;
  logic       scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_driver u_driver (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // functional inputs idle, reset released
  prstx_lane u_lane (
    .clk_core   (clk_core),
    .rst_n      (1'b1),
    .sync_in    (1'b0),
    .run        (1'b0),
    .in_data    (32'd0),
    .in_valid   (1'b0),
    .cfg_gain   (16'd0),
    .upd_strobe (1'b0),
    .upd_fcw    (32'd0),
    .upd_phase  (32'd0),
    .upd_delay  (24'd0),
    .out_data   (),
    .out_valid  (),
    .scan_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
