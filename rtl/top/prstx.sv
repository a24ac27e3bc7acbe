module prstx (
  input  logic [63:0] s0_axis_tdata,
  input  logic        s0_axis_tvalid,
  output logic        s0_axis_tready,
  input  logic [63:0] s1_axis_tdata,
  input  logic        s1_axis_tvalid,
  output logic        s1_axis_tready,
  input  logic [63:0] s2_axis_tdata,
  input  logic        s2_axis_tvalid,
  output logic        s2_axis_tready,
  input  logic [63:0] s3_axis_tdata,
  input  logic        s3_axis_tvalid,
  output logic        s3_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [31:0] fb_data,
  input  logic        fb_valid,
  input  logic        prs_occasion,

  output logic [31:0] dac_data,
  output logic        dac_valid,

  input  logic        clk_core,
  input  logic        sync_in,
  input  logic        rst_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [7:0] COMBINER_HOLD = 8'd255;
  localparam logic [8:0] LANE_DRAIN = 9'd264;

  // clocks, reset and sync
  logic       clk_core_free;
  logic       clk_core_comb;
  logic       clk_div4_free;
  logic       clk_div4_buf;
  logic       clk_div4_loop;
  logic       pclk_muxed;
  logic [1:0] div_count;
  logic       combiner_open;
  logic       buffers_open;
  logic       loop_open;

  logic       reset_top;
  logic       reset_early;
  logic [3:0] lane_rst_n;
  logic       reset_sync;
  logic       sync_error_set;
  logic       sync_error;
  logic       aligned;
  logic       traffic_hold;
  logic       fault_flush;
  logic       lanes_busy;
  logic [3:0] lane_sync;
  logic       top_sync;
  logic       running;

  prstx_top_clocks u_clocks (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .scan_mode     (scan_mode),
    .reset         (reset_top),
    .sync_pulse    (top_sync),
    .combiner_open (combiner_open),
    .buffers_open  (buffers_open),
    .loop_open     (loop_open),
    .clk_core_free (clk_core_free),
    .clk_core_comb (clk_core_comb),
    .clk_div4_free (clk_div4_free),
    .clk_div4_buf  (clk_div4_buf),
    .clk_div4_loop (clk_div4_loop),
    .pclk_muxed    (pclk_muxed),
    .div_count     (div_count),
    .gates_open    ()
  );

  prstx_reset_control u_reset (
    .clk         (clk_core_free),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .reset_top   (reset_top),
    .reset_early (reset_early),
    .lane_rst_n  (lane_rst_n),
    .reset_sync  (reset_sync)
  );

  prstx_sync_control u_sync (
    .clk            (clk_core_free),
    .reset          (reset_top),
    .sync_in        (sync_in),
    .reset_sync     (reset_sync),
    .running        (running),
    .lanes_busy     (lanes_busy),
    .sync_error     (sync_error),
    .sync_error_set (sync_error_set),
    .aligned        (aligned),
    .traffic_hold   (traffic_hold),
    .fault_flush    (fault_flush),
    .lane_sync      (lane_sync),
    .top_sync       (top_sync)
  );

  // apb registers and configuration crossing
  logic [3:0]   held_lane_enable;
  logic [1:0]   held_observe;
  logic         held_loop_enable;
  logic [15:0]  held_run_lead;
  logic [23:0]  held_run_length;
  logic [9:0]   held_window_length;
  logic [10:0]  held_loop_delay;
  logic [15:0]  held_loop_gain;
  logic [127:0] held_fcw;
  logic [127:0] held_phase;
  logic [95:0]  held_delay;
  logic [63:0]  held_gain;
  logic         link_request;
  logic [2:0]   link_operation;
  logic [11:0]  link_value;
  logic [10:0]  link_address;
  logic         link_acknowledge;
  logic         link_fetch;
  logic [31:0]  link_read_data;
  logic         link_read_valid;

  logic [3:0]   cfg_lane_enable;
  logic [1:0]   cfg_observe;
  logic         cfg_loop_enable;
  logic [15:0]  cfg_run_lead;
  logic [23:0]  cfg_run_length;
  logic [9:0]   cfg_window_length;
  logic [10:0]  cfg_loop_delay;
  logic [15:0]  cfg_loop_gain;
  logic [127:0] cfg_fcw;
  logic [127:0] cfg_phase;
  logic [95:0]  cfg_delay;
  logic [63:0]  cfg_gain;
  logic         config_valid;
  logic         commit_event;
  logic [11:0]  commit_select;
  logic         capture_release;
  logic         reset_push;
  logic [3:0]   underflow_set;
  logic         zero_denominator;
  logic         capture_valid;
  logic         commit_armed;
  logic [11:0]  commit_armed_select;
  logic [127:0] loop_phase_state;
  logic [95:0]  loop_delay_state;
  logic [127:0] loop_estimate;
  logic         read_request;
  logic         read_reference;
  logic [8:0]   read_index;
  logic [31:0]  read_data;
  logic         read_done;

  prstx_apb_regs u_apb (
    .pclk               (pclk_muxed),
    .presetn            (presetn),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .held_lane_enable   (held_lane_enable),
    .held_observe       (held_observe),
    .held_loop_enable   (held_loop_enable),
    .held_run_lead      (held_run_lead),
    .held_run_length    (held_run_length),
    .held_window_length (held_window_length),
    .held_loop_delay    (held_loop_delay),
    .held_loop_gain     (held_loop_gain),
    .held_fcw           (held_fcw),
    .held_phase         (held_phase),
    .held_delay         (held_delay),
    .held_gain          (held_gain),
    .link_request       (link_request),
    .link_operation     (link_operation),
    .link_value         (link_value),
    .link_address       (link_address),
    .link_acknowledge   (link_acknowledge),
    .link_fetch         (link_fetch),
    .link_read_data     (link_read_data),
    .link_read_valid    (link_read_valid)
  );

  prstx_config_cdc u_config (
    .clk                  (clk_core_free),
    .reset                (reset_top),
    .held_lane_enable     (held_lane_enable),
    .held_observe         (held_observe),
    .held_loop_enable     (held_loop_enable),
    .held_run_lead        (held_run_lead),
    .held_run_length      (held_run_length),
    .held_window_length   (held_window_length),
    .held_loop_delay      (held_loop_delay),
    .held_loop_gain       (held_loop_gain),
    .held_fcw             (held_fcw),
    .held_phase           (held_phase),
    .held_delay           (held_delay),
    .held_gain            (held_gain),
    .link_request         (link_request),
    .link_operation       (link_operation),
    .link_value           (link_value),
    .link_address         (link_address),
    .link_acknowledge     (link_acknowledge),
    .link_fetch           (link_fetch),
    .link_read_data       (link_read_data),
    .link_read_valid      (link_read_valid),
    .cfg_lane_enable      (cfg_lane_enable),
    .cfg_observe          (cfg_observe),
    .cfg_loop_enable      (cfg_loop_enable),
    .cfg_run_lead         (cfg_run_lead),
    .cfg_run_length       (cfg_run_length),
    .cfg_window_length    (cfg_window_length),
    .cfg_loop_delay       (cfg_loop_delay),
    .cfg_loop_gain        (cfg_loop_gain),
    .cfg_fcw              (cfg_fcw),
    .cfg_phase            (cfg_phase),
    .cfg_delay            (cfg_delay),
    .cfg_gain             (cfg_gain),
    .config_valid         (config_valid),
    .commit_event         (commit_event),
    .commit_select        (commit_select),
    .capture_release      (capture_release),
    .reset_push           (reset_push),
    .underflow_set        (underflow_set),
    .sync_error_set       (sync_error_set),
    .zero_denominator_set (zero_denominator),
    .sync_error           (sync_error),
    .aligned              (aligned),
    .capture_valid        (capture_valid),
    .commit_armed         (commit_armed),
    .commit_armed_select  (commit_armed_select),
    .loop_phase_state     (loop_phase_state),
    .loop_delay_state     (loop_delay_state),
    .loop_estimate        (loop_estimate),
    .read_request         (read_request),
    .read_reference       (read_reference),
    .read_index           (read_index),
    .read_data            (read_data),
    .read_done            (read_done)
  );

  // run control
  logic        occasion;
  logic [3:0]  lane_run;
  logic [3:0]  lane_read;
  logic [63:0] lane_gain;
  logic        start_pending;
  logic        run_active;

  prstx_run_control u_run (
    .clk             (clk_div4_free),
    .reset           (reset_top),
    .prs_occasion    (prs_occasion),
    .hold            (traffic_hold),
    .config_valid    (config_valid),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_run_lead    (cfg_run_lead),
    .cfg_run_length  (cfg_run_length),
    .cfg_gain        (cfg_gain),
    .occasion        (occasion),
    .lane_run        (lane_run),
    .lane_read       (lane_read),
    .lane_gain       (lane_gain),
    .start_pending   (start_pending),
    .active          (run_active)
  );

  // carrier buffers
  logic [255:0] axis_tdata;
  logic [3:0]   axis_tvalid;
  logic [3:0]   axis_tready;
  logic [127:0] sample_data;
  logic [3:0]   sample_valid;
  logic [3:0]   buffer_busy;
  logic [3:0]   tvalid_seen;

  assign axis_tdata = {s3_axis_tdata, s2_axis_tdata, s1_axis_tdata, s0_axis_tdata};
  assign axis_tvalid = {s3_axis_tvalid, s2_axis_tvalid, s1_axis_tvalid, s0_axis_tvalid};
  assign {s3_axis_tready, s2_axis_tready, s1_axis_tready, s0_axis_tready} = axis_tready;

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_buffer
    prstx_carrier_buffer u_buffer (
      .clk          (clk_div4_buf),
      .reset        (reset_top),
      .reset_early  (reset_early),
      .hold         (traffic_hold),
      .axis_tdata   (axis_tdata[64*carrier +: 64]),
      .axis_tvalid  (axis_tvalid[carrier]),
      .axis_tready  (axis_tready[carrier]),
      .read_enable  (lane_read[carrier]),
      .sample_data  (sample_data[32*carrier +: 32]),
      .sample_valid (sample_valid[carrier]),
      .underflow    (underflow_set[carrier]),
      .busy         (buffer_busy[carrier])
    );
  end

  // tvalid wakes the buffer branch from an ungated register, so the wake path is timed on clk_div4
  always_ff @(posedge clk_div4_free) begin
    if (reset_top) begin
      tvalid_seen <= '0;
    end else begin
      tvalid_seen <= axis_tvalid;
    end
  end

  // lane input pin registers
  logic [127:0] lane_in_data;
  logic [3:0]   lane_in_valid;

  always_ff @(posedge clk_div4_buf) begin
    if (reset_top) begin
      lane_in_data <= '0;
      lane_in_valid <= '0;
    end else begin
      lane_in_data <= sample_data;
      lane_in_valid <= sample_valid;
    end
  end

  // update register and per-lane update registers
  logic [127:0] update_fcw;
  logic [127:0] update_phase_all;
  logic [95:0]  update_delay_all;
  logic         update_load;
  logic [3:0]   preset_phase_select;
  logic [3:0]   preset_delay_select;
  logic [127:0] preset_phase;
  logic [95:0]  preset_delay;
  logic         preset_strobe;
  logic         loop_update_request;
  logic [1:0]   loop_update_carrier;
  logic [31:0]  loop_update_phase;
  logic [23:0]  loop_update_delay;

  prstx_update_register u_update (
    .clk                 (clk_core_free),
    .scan_en             (scan_en),
    .reset               (reset_top),
    .div_count           (div_count),
    .occasion            (occasion),
    .commit_arm          (commit_event),
    .disarm              (reset_push),
    .commit_select       (commit_select),
    .cfg_fcw             (cfg_fcw),
    .cfg_phase           (cfg_phase),
    .cfg_delay           (cfg_delay),
    .update_request      (loop_update_request),
    .update_carrier      (loop_update_carrier),
    .update_phase        (loop_update_phase),
    .update_delay        (loop_update_delay),
    .fcw                 (update_fcw),
    .phase               (update_phase_all),
    .delay               (update_delay_all),
    .load                (update_load),
    .armed               (commit_armed),
    .armed_select        (commit_armed_select),
    .preset_phase_select (preset_phase_select),
    .preset_delay_select (preset_delay_select),
    .preset_phase        (preset_phase),
    .preset_delay        (preset_delay),
    .preset_strobe       (preset_strobe)
  );

  logic [3:0]   upd_strobe;
  logic [127:0] upd_fcw;
  logic [127:0] upd_phase;
  logic [95:0]  upd_delay;
  logic [3:0]   run_pin;
  logic [63:0]  gain_pin;

  always_ff @(posedge clk_core_free) begin
    if (reset_top) begin
      upd_strobe <= '0;
      run_pin <= '0;
      gain_pin <= '0;
    end else begin
      upd_strobe <= {4{update_load}};
      run_pin <= lane_run;
      gain_pin <= lane_gain;
    end
  end

  // the lanes read the update fields only with the strobe, so their copies are clocked only on the edge that
  // loads them, and in reset
  logic clk_update_copy;

  prstx_clock_gate u_update_clockgate (
    .clk         (clk_core_free),
    .enable      (update_load || reset_top),
    .test_enable (scan_en),
    .clk_gated   (clk_update_copy)
  );

  always_ff @(posedge clk_update_copy) begin
    if (reset_top) begin
      upd_fcw <= '0;
      upd_phase <= '0;
      upd_delay <= '0;
    end else if (update_load) begin
      upd_fcw <= update_fcw;
      upd_phase <= update_phase_all;
      upd_delay <= update_delay_all;
    end
  end

  // lanes
  logic [127:0] lane_out_data;
  logic [3:0]   lane_out_valid;

  prstx_lane u_lane0 (
    .in_data    (lane_in_data[31:0]),
    .in_valid   (lane_in_valid[0]),
    .run        (run_pin[0]),
    .cfg_gain   (gain_pin[15:0]),
    .upd_strobe (upd_strobe[0]),
    .upd_fcw    (upd_fcw[31:0]),
    .upd_phase  (upd_phase[31:0]),
    .upd_delay  (upd_delay[23:0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .clk_core   (clk_core),
    .sync_in    (lane_sync[0]),
    .rst_n      (lane_rst_n[0]),
    .out_data   (lane_out_data[31:0]),
    .out_valid  (lane_out_valid[0])
  );

  prstx_lane u_lane1 (
    .in_data    (lane_in_data[63:32]),
    .in_valid   (lane_in_valid[1]),
    .run        (run_pin[1]),
    .cfg_gain   (gain_pin[31:16]),
    .upd_strobe (upd_strobe[1]),
    .upd_fcw    (upd_fcw[63:32]),
    .upd_phase  (upd_phase[63:32]),
    .upd_delay  (upd_delay[47:24]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .clk_core   (clk_core),
    .sync_in    (lane_sync[1]),
    .rst_n      (lane_rst_n[1]),
    .out_data   (lane_out_data[63:32]),
    .out_valid  (lane_out_valid[1])
  );

  prstx_lane u_lane2 (
    .in_data    (lane_in_data[95:64]),
    .in_valid   (lane_in_valid[2]),
    .run        (run_pin[2]),
    .cfg_gain   (gain_pin[47:32]),
    .upd_strobe (upd_strobe[2]),
    .upd_fcw    (upd_fcw[95:64]),
    .upd_phase  (upd_phase[95:64]),
    .upd_delay  (upd_delay[71:48]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .clk_core   (clk_core),
    .sync_in    (lane_sync[2]),
    .rst_n      (lane_rst_n[2]),
    .out_data   (lane_out_data[95:64]),
    .out_valid  (lane_out_valid[2])
  );

  prstx_lane u_lane3 (
    .in_data    (lane_in_data[127:96]),
    .in_valid   (lane_in_valid[3]),
    .run        (run_pin[3]),
    .cfg_gain   (gain_pin[63:48]),
    .upd_strobe (upd_strobe[3]),
    .upd_fcw    (upd_fcw[127:96]),
    .upd_phase  (upd_phase[127:96]),
    .upd_delay  (upd_delay[95:72]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .clk_core   (clk_core),
    .sync_in    (lane_sync[3]),
    .rst_n      (lane_rst_n[3]),
    .out_data   (lane_out_data[127:96]),
    .out_valid  (lane_out_valid[3])
  );

  assign scan_out = 8'd0;

  // combiner
  logic combiner_busy;

  prstx_combiner u_combiner (
    .clk        (clk_core_comb),
    .reset      (reset_top),
    .lane_data  (lane_out_data),
    .lane_valid (lane_out_valid & ~{4{fault_flush}}),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid),
    .busy       (combiner_busy)
  );

  // feedback input register
  logic [31:0] feedback_data;
  logic        feedback_valid;
  logic        feedback_held;
  logic        feedback_taken;

  always_ff @(posedge clk_div4_free) begin
    if (reset_top) begin
      feedback_valid <= 1'b0;
    end else begin
      feedback_valid <= fb_valid;
    end
  end

  always_ff @(posedge clk_div4_free) begin
    if (fb_valid) begin
      feedback_data <= fb_data;
    end
  end

  // a sample taken on an edge that saw the hold is dropped here rather than at the pin, to keep the hold off the
  // port's input path
  always_ff @(posedge clk_div4_free) begin
    if (reset_top) begin
      feedback_held <= 1'b1;
    end else begin
      feedback_held <= traffic_hold;
    end
  end

  assign feedback_taken = feedback_valid && !feedback_held;

  // a capture release lasts one clk_core cycle and is held until a clk_div4 edge of the loop branch has taken it
  logic release_pending;
  logic loop_edge_taken;

  always_ff @(posedge clk_core_free) begin
    if (reset_top) begin
      loop_edge_taken <= 1'b0;
    end else if (div_count == 2'd2) begin
      loop_edge_taken <= loop_open;
    end
  end

  always_ff @(posedge clk_core_free) begin
    if (reset_top) begin
      release_pending <= 1'b0;
    end else if (capture_release) begin
      release_pending <= 1'b1;
    end else if (div_count == 2'd3 && loop_edge_taken) begin
      release_pending <= 1'b0;
    end
  end

  // loop
  logic loop_busy;
  logic observed_running;

  assign observed_running = lane_run[cfg_observe];

  prstx_loop u_loop (
    .clk                 (clk_div4_loop),
    .reset               (reset_top),
    .cfg_observe         (cfg_observe),
    .cfg_loop_enable     (cfg_loop_enable),
    .cfg_window_length   (cfg_window_length),
    .cfg_loop_delay      (cfg_loop_delay),
    .cfg_loop_gain       (cfg_loop_gain),
    .lane_running        (observed_running),
    .reference_data      (sample_data[32*cfg_observe +: 32]),
    .reference_valid     (sample_valid[cfg_observe]),
    .feedback_data       (feedback_data),
    .feedback_valid      (feedback_taken),
    .preset_phase_select (preset_phase_select),
    .preset_delay_select (preset_delay_select),
    .preset_phase        (preset_phase),
    .preset_delay        (preset_delay),
    .preset_strobe       (preset_strobe),
    .update_request      (loop_update_request),
    .update_carrier      (loop_update_carrier),
    .update_phase        (loop_update_phase),
    .update_delay        (loop_update_delay),
    .zero_denominator    (zero_denominator),
    .capture_valid       (capture_valid),
    .capture_release     (release_pending),
    .busy                (loop_busy),
    .loop_phase_state    (loop_phase_state),
    .loop_delay_state    (loop_delay_state),
    .loop_estimate       (loop_estimate),
    .read_request        (read_request),
    .read_reference      (read_reference),
    .read_index          (read_index),
    .read_data           (read_data),
    .read_done           (read_done)
  );

  // idle gating requests, taken by the clock unit one clk_core cycle ahead of each clk_div4 rise
  logic [7:0] combiner_hold;

  always_ff @(posedge clk_core_free) begin
    if (reset_top) begin
      combiner_hold <= '0;
    end else if (run_pin != 4'd0) begin
      combiner_hold <= COMBINER_HOLD;
    end else if (combiner_hold != 8'd0) begin
      combiner_hold <= combiner_hold - 8'd1;
    end
  end

  assign combiner_open = (lane_run != 4'd0)
                      || (run_pin != 4'd0)
                      || (combiner_hold != 8'd0)
                      || combiner_busy;

  assign buffers_open = (tvalid_seen != 4'd0)
                     || (buffer_busy != 4'd0)
                     || (lane_in_valid != 4'd0)
                     || start_pending
                     || run_active;

  assign loop_open = loop_busy
                  || read_request
                  || release_pending
                  || commit_armed
                  || preset_strobe
                  || (cfg_loop_enable && run_active);

  // a lane runs until its gates close: one port register, its 255-cycle flush, then up to two clk_div4 periods
  logic [8:0] lane_drain;

  always_ff @(posedge clk_core_free) begin
    if (reset_top) begin
      lane_drain <= '0;
    end else if (run_pin != 4'd0) begin
      lane_drain <= LANE_DRAIN;
    end else if (lane_drain != 9'd0) begin
      lane_drain <= lane_drain - 9'd1;
    end
  end

  assign lanes_busy = (lane_run != 4'd0)
                   || (run_pin != 4'd0)
                   || (lane_drain != 9'd0);
  assign running = lanes_busy
                || (buffer_busy != 4'd0)
                || start_pending
                || run_active
                || loop_busy;

endmodule
