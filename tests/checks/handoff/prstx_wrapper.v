module prstx_wrapper (
  s0_axis_tdata, s0_axis_tvalid, s0_axis_tready,
  s1_axis_tdata, s1_axis_tvalid, s1_axis_tready,
  s2_axis_tdata, s2_axis_tvalid, s2_axis_tready,
  s3_axis_tdata, s3_axis_tvalid, s3_axis_tready,
  pclk, presetn, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
  fb_data, fb_valid, prs_occasion,
  dac_data, dac_valid,
  clk_core, sync_in, rst_n,
  scan_mode, scan_en, scan_in, scan_out
);
  input [63:0] s0_axis_tdata;
  input s0_axis_tvalid;
  output s0_axis_tready;
  input [63:0] s1_axis_tdata;
  input s1_axis_tvalid;
  output s1_axis_tready;
  input [63:0] s2_axis_tdata;
  input s2_axis_tvalid;
  output s2_axis_tready;
  input [63:0] s3_axis_tdata;
  input s3_axis_tvalid;
  output s3_axis_tready;
  input pclk;
  input presetn;
  input [15:0] apb_paddr;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input [31:0] fb_data;
  input fb_valid;
  input prs_occasion;
  output [31:0] dac_data;
  output dac_valid;
  input clk_core;
  input sync_in;
  input rst_n;
  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  prstx u_prstx (
    .s0_axis_tdata(s0_axis_tdata), .s0_axis_tvalid(s0_axis_tvalid), .s0_axis_tready(s0_axis_tready),
    .s1_axis_tdata(s1_axis_tdata), .s1_axis_tvalid(s1_axis_tvalid), .s1_axis_tready(s1_axis_tready),
    .s2_axis_tdata(s2_axis_tdata), .s2_axis_tvalid(s2_axis_tvalid), .s2_axis_tready(s2_axis_tready),
    .s3_axis_tdata(s3_axis_tdata), .s3_axis_tvalid(s3_axis_tvalid), .s3_axis_tready(s3_axis_tready),
    .pclk(pclk), .presetn(presetn), .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .fb_data(fb_data), .fb_valid(fb_valid), .prs_occasion(prs_occasion),
    .dac_data(dac_data), .dac_valid(dac_valid),
    .clk_core(clk_core), .sync_in(sync_in), .rst_n(rst_n),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
