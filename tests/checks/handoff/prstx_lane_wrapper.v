module prstx_lane_wrapper (
  in_data, in_valid,
  run, cfg_gain, upd_strobe, upd_fcw, upd_phase, upd_delay,
  clk_core, sync_in, rst_n,
  scan_mode, scan_en, scan_in, scan_out,
  out_data, out_valid
);
  input [31:0] in_data;
  input in_valid;
  input run;
  input [15:0] cfg_gain;
  input upd_strobe;
  input [31:0] upd_fcw;
  input [31:0] upd_phase;
  input [23:0] upd_delay;
  input clk_core;
  input sync_in;
  input rst_n;
  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  output [31:0] out_data;
  output out_valid;

  prstx_lane u_prstx_lane (
    .in_data(in_data), .in_valid(in_valid),
    .run(run), .cfg_gain(cfg_gain), .upd_strobe(upd_strobe), .upd_fcw(upd_fcw), .upd_phase(upd_phase),
    .upd_delay(upd_delay),
    .clk_core(clk_core), .sync_in(sync_in), .rst_n(rst_n),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .out_data(out_data), .out_valid(out_valid)
  );
endmodule
