module update_section (
  input  logic         clk_core_free,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         reset_top,
  input  logic [1:0]   div_count,
  input  logic         occasion,
  input  logic         commit_event,
  input  logic [11:0]  commit_select,
  input  logic         reset_push,
  input  logic [127:0] cfg_fcw,
  input  logic [127:0] cfg_phase,
  input  logic [95:0]  cfg_delay,
  input  logic         request,
  input  logic [1:0]   carrier,
  input  logic [31:0]  request_phase,
  input  logic [23:0]  request_delay,
  output logic         commit_armed,
  output logic [11:0]  commit_armed_select
);

  logic [3:0]  lane_run;
  logic [63:0] lane_gain;

  assign lane_run = '0;
  assign lane_gain = '0;

  // the update register and lane copy section of prstx.sv, cut from the top under test by run.sh, so that its
  // registers and gates are the top's own lines
  `include "update_section_body.svh"

  // loop requests
  assign loop_update_request = request;
  assign loop_update_carrier = carrier;
  assign loop_update_phase = request_phase;
  assign loop_update_delay = request_delay;

endmodule
