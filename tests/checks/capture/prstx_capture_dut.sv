`timescale 1ns/1ps

module prstx_capture_dut (
  input  logic       clk_core,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output wire  [7:0] scan_out
);

  // scan mode with every functional input quiet, as in the shift bench
  prstx u_prstx (
    .s0_axis_tdata  (64'd0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (),
    .s1_axis_tdata  (64'd0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (),
    .s2_axis_tdata  (64'd0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tready (),
    .s3_axis_tdata  (64'd0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tready (),
    .pclk           (1'b0),
    .presetn        (1'b1),
    .apb_paddr      (16'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .fb_data        (32'd0),
    .fb_valid       (1'b0),
    .prs_occasion   (1'b0),
    .dac_data       (),
    .dac_valid      (),
    .clk_core       (clk_core),
    .sync_in        (1'b0),
    .rst_n          (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
