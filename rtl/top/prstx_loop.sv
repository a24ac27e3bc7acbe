module prstx_loop (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   cfg_observe,
  input  logic         cfg_loop_enable,
  input  logic [9:0]   cfg_window_length,
  input  logic [10:0]  cfg_loop_delay,
  input  logic [15:0]  cfg_loop_gain,
  input  logic         lane_running,
  input  logic [31:0]  reference_data,
  input  logic         reference_valid,
  input  logic [31:0]  feedback_data,
  input  logic         feedback_valid,
  input  logic [3:0]   preset_phase_select,
  input  logic [3:0]   preset_delay_select,
  input  logic [127:0] preset_phase,
  input  logic [95:0]  preset_delay,
  input  logic         preset_strobe,
  output logic         update_request,
  output logic [1:0]   update_carrier,
  output logic [31:0]  update_phase,
  output logic [23:0]  update_delay,
  output logic         zero_denominator,
  output logic         capture_valid,
  input  logic         capture_release,
  output logic         busy,
  output logic [127:0] loop_phase_state,
  output logic [95:0]  loop_delay_state,
  output logic [127:0] loop_estimate,
  input  logic         read_request,
  input  logic         read_reference,
  input  logic [8:0]   read_index,
  output logic [31:0]  read_data,
  output logic         read_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] WINDOW = 2'd2;

  // the next window opens loop_delay + 48 cycles after the last sample
  localparam logic [10:0] SETTLE = 11'd46;

  logic [1:0]         state;
  logic [10:0]        wait_count;
  logic [8:0]         sample_count;
  logic [1:0]         window_carrier;
  logic               window_capture;
  logic [1:0]         previous_observe;
  logic [9:0]         previous_length;
  logic [10:0]        previous_delay;
  logic [10:0]        loop_delay;
  logic [9:0]         window_last;
  logic               run_enabled;
  logic               restart;
  logic               accept;
  logic               first;
  logic               last;
  logic               capture_sample;
  logic [3:0]         cancel;
  logic               capture_closing;
  logic               capture_done;

  logic               products_valid;
  logic               products_first;
  logic               products_last;
  logic [1:0]         products_carrier;
  logic               closing_valid;
  logic [1:0]         closing_carrier;
  logic               held_valid;
  logic [1:0]         held_carrier;
  logic [4:0]         estimator_valid;
  logic [1:0]         estimator_carrier [5];
  logic               filtered_valid;
  logic [1:0]         filtered_carrier;
  logic               filter_load;
  logic               filter_commit;

  logic [7:0]         sample_early;
  logic [7:0]         sample_prompt;
  logic [7:0]         sample_late;
  logic signed [29:0] early_real;
  logic signed [29:0] early_imag;
  logic signed [29:0] prompt_real;
  logic signed [29:0] prompt_imag;
  logic signed [29:0] late_real;
  logic signed [29:0] late_imag;
  logic [15:0]        phase_error;
  logic [15:0]        delay_error;
  logic               zero;

  logic               reference_pending;
  logic               feedback_pending;
  logic               read_request_seen;
  logic               read_take;
  logic               read_pending;
  logic               read_pending_reference;
  logic [8:0]         read_pending_index;
  logic               reference_grant;
  logic               feedback_grant;
  logic               read_issue;
  logic               read_issued;
  logic               read_issued_reference;
  logic               read_issued_half;
  logic [63:0]        reference_read_data;
  logic [63:0]        feedback_read_data;
  logic [63:0]        read_word;

  // configuration
  assign loop_delay = (cfg_loop_delay > 11'd1535) ? 11'd1535 : cfg_loop_delay;
  assign window_last = (cfg_window_length == 10'd0 || cfg_window_length > 10'd512) ? 10'd511
                                                                                     : cfg_window_length - 10'd1;
  assign run_enabled = cfg_loop_enable && lane_running;

  // a preset of a carrier, or clearing the enable, drops that carrier's work in flight
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      cancel[index] = !cfg_loop_enable
                      || (preset_strobe && (preset_phase_select[index] || preset_delay_select[index]));
    end
  end

  assign restart = cfg_observe != previous_observe
                   || cfg_window_length != previous_length
                   || cfg_loop_delay != previous_delay
                   || cancel[cfg_observe];

  assign accept = state == WINDOW && feedback_valid && run_enabled && !restart;
  assign first = accept && sample_count == 9'd0;
  assign last = accept && {1'b0, sample_count} == window_last;
  assign capture_sample = accept && (first ? !capture_valid : window_capture);

  // window sequence
  // the gain shifts start a deep path into the filter, so they are taken on this clock first
  logic [15:0] loop_gain;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_gain <= '0;
    end else begin
      loop_gain <= cfg_loop_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      wait_count <= '0;
      sample_count <= '0;
      window_carrier <= '0;
      window_capture <= 1'b0;
      previous_observe <= '0;
      previous_length <= '0;
      previous_delay <= '0;
    end else begin
      previous_observe <= cfg_observe;
      previous_length <= cfg_window_length;
      previous_delay <= cfg_loop_delay;
      if (first) begin
        window_capture <= !capture_valid;
      end
      if (!run_enabled) begin
        state <= IDLE;
      end else if (restart || state == IDLE) begin
        state <= WAIT;
        wait_count <= loop_delay + SETTLE;
      end else if (state == WAIT) begin
        if (wait_count == 11'd0) begin
          state <= WINDOW;
          sample_count <= '0;
          window_carrier <= cfg_observe;
        end else begin
          wait_count <= wait_count - 11'd1;
        end
      end else if (last) begin
        state <= WAIT;
        wait_count <= loop_delay + SETTLE;
      end else if (accept) begin
        sample_count <= sample_count + 9'd1;
      end
    end
  end

  // work in flight, one token a stage
  assign filter_load = estimator_valid[4] && !cancel[estimator_carrier[4]];
  assign filter_commit = filtered_valid && !cancel[filtered_carrier];

  always_ff @(posedge clk) begin
    if (reset) begin
      products_valid <= 1'b0;
      products_first <= 1'b0;
      products_last <= 1'b0;
      products_carrier <= '0;
      closing_valid <= 1'b0;
      closing_carrier <= '0;
      held_valid <= 1'b0;
      held_carrier <= '0;
      estimator_valid <= '0;
      for (int index = 0; index < 5; index++) begin
        estimator_carrier[index] <= '0;
      end
      filtered_valid <= 1'b0;
      filtered_carrier <= '0;
    end else begin
      products_valid <= accept;
      products_first <= first;
      products_last <= last;
      products_carrier <= window_carrier;
      closing_valid <= products_valid && products_last && !cancel[products_carrier];
      closing_carrier <= products_carrier;
      held_valid <= closing_valid && !cancel[closing_carrier];
      held_carrier <= closing_carrier;
      estimator_valid[0] <= held_valid && !cancel[held_carrier];
      estimator_carrier[0] <= held_carrier;
      for (int index = 1; index < 5; index++) begin
        estimator_valid[index] <= estimator_valid[index - 1] && !cancel[estimator_carrier[index - 1]];
        estimator_carrier[index] <= estimator_carrier[index - 1];
      end
      filtered_valid <= filter_load;
      filtered_carrier <= estimator_carrier[4];
    end
  end

  // captures
  assign capture_done = capture_closing && !feedback_pending && !reference_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_closing <= 1'b0;
    end else begin
      capture_valid <= (capture_valid && !capture_release) || capture_done;
      if (capture_sample && last) begin
        capture_closing <= 1'b1;
      end else if (capture_done) begin
        capture_closing <= 1'b0;
      end
    end
  end

  // read-back, one read for each rise of read_request, which the crossing holds until after read_done
  assign read_take = read_request && !read_request_seen && !read_pending;
  assign read_issue = read_pending && (read_pending_reference ? reference_grant : feedback_grant);
  assign read_word = read_issued_reference ? reference_read_data : feedback_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request_seen <= 1'b0;
      read_pending <= 1'b0;
      read_pending_reference <= 1'b0;
      read_pending_index <= '0;
      read_issued <= 1'b0;
      read_issued_reference <= 1'b0;
      read_issued_half <= 1'b0;
      read_data <= '0;
      read_done <= 1'b0;
    end else begin
      read_request_seen <= read_request;
      if (read_issue) begin
        read_pending <= 1'b0;
      end else if (read_take) begin
        read_pending <= 1'b1;
        read_pending_reference <= read_reference;
        read_pending_index <= read_index;
      end
      read_issued <= read_issue;
      if (read_issue) begin
        read_issued_reference <= read_pending_reference;
        read_issued_half <= read_pending_index[0];
      end
      if (read_issued) begin
        read_data <= read_issued_half ? read_word[63:32] : read_word[31:0];
      end
      read_done <= read_issued;
    end
  end

  // the top stops this branch when busy is low, so busy also covers the edge that ends a
  // one-cycle output and the edge that sees read_request fall
  assign busy = state != IDLE
                || products_valid
                || closing_valid
                || held_valid
                || estimator_valid != '0
                || filtered_valid
                || capture_closing
                || feedback_pending
                || reference_pending
                || read_request_seen
                || read_pending
                || read_issued
                || read_done
                || update_request
                || zero_denominator;

  prstx_reference u_reference (
    .clk              (clk),
    .reset            (reset),
    .reference_data   (reference_data),
    .reference_valid  (reference_valid),
    .loop_delay       (loop_delay),
    .sample_early     (sample_early),
    .sample_prompt    (sample_prompt),
    .sample_late      (sample_late),
    .capture_sample   (capture_sample),
    .capture_last     (last),
    .capture_index    (sample_count),
    .capture_pending  (reference_pending),
    .readback_request (read_pending && read_pending_reference),
    .readback_word    (read_pending_index[6:1]),
    .readback_grant   (reference_grant),
    .readback_data    (reference_read_data)
  );

  prstx_correlator u_correlator (
    .clk              (clk),
    .reset            (reset),
    .feedback_data    (feedback_data),
    .accept           (accept),
    .sample_early     (sample_early),
    .sample_prompt    (sample_prompt),
    .sample_late      (sample_late),
    .accumulate       (products_valid),
    .restart          (products_first),
    .early_real       (early_real),
    .early_imag       (early_imag),
    .prompt_real      (prompt_real),
    .prompt_imag      (prompt_imag),
    .late_real        (late_real),
    .late_imag        (late_imag),
    .capture_sample   (capture_sample),
    .capture_last     (last),
    .capture_index    (sample_count),
    .capture_pending  (feedback_pending),
    .readback_request (read_pending && !read_pending_reference),
    .readback_word    (read_pending_index[8:1]),
    .readback_grant   (feedback_grant),
    .readback_data    (feedback_read_data)
  );

  prstx_estimator u_estimator (
    .clk              (clk),
    .reset            (reset),
    .load             (closing_valid),
    .early_real       (early_real),
    .early_imag       (early_imag),
    .prompt_real      (prompt_real),
    .prompt_imag      (prompt_imag),
    .late_real        (late_real),
    .late_imag        (late_imag),
    .phase_error      (phase_error),
    .delay_error      (delay_error),
    .zero_denominator (zero)
  );

  prstx_loop_filter u_filter (
    .clk                 (clk),
    .reset               (reset),
    .load                (filter_load),
    .load_carrier        (estimator_carrier[4]),
    .phase_error         (phase_error),
    .delay_error         (delay_error),
    .zero                (zero),
    .loop_gain           (loop_gain),
    .commit              (filter_commit),
    .preset_strobe       (preset_strobe),
    .preset_phase_select (preset_phase_select),
    .preset_delay_select (preset_delay_select),
    .preset_phase        (preset_phase),
    .preset_delay        (preset_delay),
    .update_request      (update_request),
    .update_carrier      (update_carrier),
    .update_phase        (update_phase),
    .update_delay        (update_delay),
    .zero_denominator    (zero_denominator),
    .loop_phase_state    (loop_phase_state),
    .loop_delay_state    (loop_delay_state),
    .loop_estimate       (loop_estimate)
  );

endmodule
