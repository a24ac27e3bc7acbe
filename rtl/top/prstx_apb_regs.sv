module prstx_apb_regs (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [3:0]   held_lane_enable,
  output logic [1:0]   held_observe,
  output logic         held_loop_enable,
  output logic [15:0]  held_run_lead,
  output logic [23:0]  held_run_length,
  output logic [9:0]   held_window_length,
  output logic [10:0]  held_loop_delay,
  output logic [15:0]  held_loop_gain,
  output logic [127:0] held_fcw,
  output logic [127:0] held_phase,
  output logic [95:0]  held_delay,
  output logic [63:0]  held_gain,

  output logic         link_request,
  output logic [2:0]   link_operation,
  output logic [11:0]  link_value,
  output logic [10:0]  link_address,
  input  logic         link_acknowledge,
  input  logic         link_fetch,
  input  logic [31:0]  link_read_data,
  input  logic         link_read_valid
);

  localparam logic [2:0] OP_CONFIG = 3'd0;
  localparam logic [2:0] OP_COMMIT = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  localparam logic [31:0] ID_VALUE = 32'h5052_5354;
  localparam logic [9:0]  WINDOW_MAX = 10'd512;
  localparam logic [10:0] LOOP_DELAY_MAX = 11'd1535;
  localparam logic [15:0] GAIN_UNITY = 16'h8000;

  typedef enum logic [2:0] {
    IDLE,
    RESPOND,
    REQUEST,
    CHECK,
    RETRY,
    HOLD
  } state_t;

  // reset release and crossings
  logic reset_released_sync;
  logic reset_released;
  logic reset;
  logic acknowledge;
  logic fetch;
  logic core_released;
  logic core_running;
  logic core_reset;
  logic [2:0] core_reset_edges;
  logic core_reset_long;

  // presetn clears both stages at once, so pready drops as soon as it is asserted
  prstx_sync2 u_reset_sync (
    .clk      (pclk),
    .reset    (!presetn),
    .data_in  (1'b1),
    .data_out (reset_released_sync)
  );

  prstx_sync2 u_acknowledge_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .data_in  (link_acknowledge),
    .data_out (acknowledge)
  );

  prstx_sync2 u_fetch_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .data_in  (link_fetch),
    .data_out (fetch)
  );

  // The core reset as the APB side sees it, so that no access waits on a core side in reset. rst_n clears the
  // first pair at once, as it clears the core side's reset synchronizer, and the second pair takes that clear
  // onto pclk before any state flop reads it.
  prstx_sync2 u_core_reset_sync (
    .clk      (pclk),
    .reset    (!rst_n),
    .data_in  (1'b1),
    .data_out (core_released)
  );

  prstx_sync2 u_core_reset_seen (
    .clk      (pclk),
    .reset    (1'b0),
    .data_in  (core_released),
    .data_out (core_running)
  );

  assign reset_released = reset_released_sync || scan_mode;
  assign core_reset = !core_running;
  assign reset = !reset_released;

  // configuration registers
  logic [3:0]  lane_enable;
  logic [1:0]  observe;
  logic        loop_enable;
  logic [15:0] run_lead;
  logic [23:0] run_length;
  logic [9:0]  window_length;
  logic [10:0] loop_delay;
  logic [15:0] loop_gain;
  logic [31:0] fcw [4];
  logic [31:0] phase [4];
  logic [23:0] delay [4];
  logic [15:0] gain [4];

  // address decode
  logic        aligned;
  logic        control_range;
  logic        lane_range;
  logic        feedback_range;
  logic        reference_range;
  logic [3:0]  control_offset;
  logic [1:0]  lane;
  logic [2:0]  lane_offset;

  assign aligned = (apb_paddr[1:0] == 2'b00);
  assign control_range = aligned && (apb_paddr[15:6] == 10'h000);
  assign lane_range = aligned && (apb_paddr[15:7] == 9'h002);
  assign feedback_range = aligned && (apb_paddr[15:11] == 5'h02);
  assign reference_range = aligned && (apb_paddr[15:9] == 7'h0C);
  assign control_offset = apb_paddr[5:2];
  assign lane = apb_paddr[6:5];
  assign lane_offset = apb_paddr[4:2];

  logic is_id;
  logic is_config;
  logic is_commit;
  logic is_status;
  logic is_capture;
  logic is_lane_config;
  logic is_lane_state;
  logic mapped;
  logic core_read;
  logic core_action;
  logic read_only;

  assign is_id = control_range && (control_offset == 4'd0);
  assign is_config = control_range && (control_offset >= 4'd1) && (control_offset <= 4'd6);
  assign is_commit = control_range && (control_offset == 4'd7);
  assign is_status = control_range && (control_offset == 4'd8);
  assign is_capture = control_range && (control_offset == 4'd9);
  assign is_lane_config = lane_range && (lane_offset <= 3'd3);
  assign is_lane_state = lane_range && (lane_offset >= 3'd4) && (lane_offset <= 3'd6);

  assign mapped = is_id || is_config || is_commit || is_status || is_capture || is_lane_config || is_lane_state
                  || feedback_range || reference_range;
  assign core_read = is_commit || is_status || is_lane_state || feedback_range || reference_range;
  assign read_only = is_id || is_lane_state || feedback_range || reference_range;
  assign core_action = apb_pwrite ? (is_commit || (is_capture && apb_pwdata[0]) || (is_status && (apb_pwdata[5:0] != 6'd0))
                                     || is_config || is_lane_config)
                                  : core_read;

  // local read data
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_config) begin
      case (control_offset)
        4'd1: local_data = {25'd0, loop_enable, observe, lane_enable};
        4'd2: local_data = {16'd0, run_lead};
        4'd3: local_data = {8'd0, run_length};
        4'd4: local_data = {22'd0, window_length};
        4'd5: local_data = {21'd0, loop_delay};
        4'd6: local_data = {16'd0, loop_gain};
        default: local_data = '0;
      endcase
    end else if (is_lane_config) begin
      case (lane_offset)
        3'd0: local_data = fcw[lane];
        3'd1: local_data = phase[lane];
        3'd2: local_data = {8'd0, delay[lane]};
        3'd3: local_data = {16'd0, gain[lane]};
        default: local_data = '0;
      endcase
    end
  end

  // written values after range limits
  logic [9:0]  window_written;
  logic [10:0] loop_delay_written;

  assign window_written = ((apb_pwdata[9:0] == 10'd0) || (apb_pwdata[9:0] > WINDOW_MAX)) ? WINDOW_MAX : apb_pwdata[9:0];
  assign loop_delay_written = (apb_pwdata[10:0] > LOOP_DELAY_MAX) ? LOOP_DELAY_MAX : apb_pwdata[10:0];

  // access sequencing
  state_t      state;
  logic        push_pending;
  logic        serving_access;
  logic        ready;
  logic        slave_error;
  logic [31:0] read_data;
  logic        read_valid;
  logic [31:0] read_second;
  logic        read_valid_second;
  logic        push_deferred;
  logic        reset_values_pending;
  logic        reset_push_pending;
  logic        load_reset_values;
  logic [2:0]  hold_edges;
  logic        request;
  logic [2:0]  operation;
  logic [11:0] value;
  logic [10:0] word_address;

  logic idle_free;
  logic start_push;
  logic start_access;
  logic access_error;
  logic config_write;

  // the core side withdraws its acknowledge within four clk_core cycles of seeing the request
  // fall, well inside one pclk period, so a low acknowledge here is final
  assign idle_free = (state == IDLE) && !acknowledge;
  assign start_push = idle_free && (push_pending || fetch) && !(core_reset && push_deferred);

  assign start_access = (state == IDLE) && (!acknowledge || core_reset) && !start_push && apb_psel;
  assign access_error = !mapped || (apb_pwrite && read_only);

  // A request in flight is withdrawn once the core reset has been seen on five edges. A pulse of rst_n shorter
  // than a pclk period is seen on three at most, and the core side answers the request after it.
  always_ff @(posedge pclk) begin
    if (reset || !core_reset) begin
      core_reset_edges <= '0;
    end else if (!core_reset_long) begin
      core_reset_edges <= core_reset_edges + 3'd1;
    end
  end

  assign core_reset_long = (core_reset_edges == 3'd5);

  // The configuration takes its reset values on the edge that raises the push of them, not in the APB reset, so
  // that a copy which the core side makes of a request from before the reset never meets a changing word.
  assign load_reset_values = start_push && reset_values_pending;
  assign config_write = start_access && apb_pwrite && !access_error && (is_config || is_lane_config);

  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      push_pending <= 1'b1;
      serving_access <= 1'b0;
      ready <= 1'b0;
      slave_error <= 1'b0;
      read_data <= '0;
      read_valid <= 1'b0;
      read_second <= '0;
      read_valid_second <= 1'b0;
      push_deferred <= 1'b0;
      reset_values_pending <= 1'b1;
      reset_push_pending <= 1'b1;
      hold_edges <= '0;
      request <= 1'b0;
      operation <= OP_CONFIG;
      value <= '0;
      word_address <= '0;
    end else begin
      if (!core_reset) begin
        push_deferred <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_push) begin
            // a push withdrawn in a core reset keeps the reset push's address field when it is raised again
            if (reset_push_pending) begin
              word_address <= '0;
            end
            reset_values_pending <= 1'b0;
            push_pending <= 1'b0;
            serving_access <= 1'b0;
            request <= 1'b1;
            operation <= OP_CONFIG;
            state <= REQUEST;
          end else if (start_access) begin
            serving_access <= 1'b1;
            word_address <= apb_paddr[12:2];
            slave_error <= 1'b0;
            read_data <= '0;
            if (access_error) begin
              slave_error <= 1'b1;
              ready <= 1'b1;
              state <= RESPOND;
            end else if (core_reset && core_action) begin
              hold_edges <= '0;
              state <= HOLD;
            end else if (!apb_pwrite && core_read) begin
              request <= 1'b1;
              operation <= OP_READ;
              state <= REQUEST;
            end else if (!apb_pwrite) begin
              read_data <= local_data;
              ready <= 1'b1;
              state <= RESPOND;
            end else if (is_commit) begin
              request <= 1'b1;
              operation <= OP_COMMIT;
              value <= apb_pwdata[11:0];
              state <= REQUEST;
            end else if (is_capture && apb_pwdata[0]) begin
              request <= 1'b1;
              operation <= OP_RELEASE;
              state <= REQUEST;
            end else if (is_status && (apb_pwdata[5:0] != 6'd0)) begin
              request <= 1'b1;
              operation <= OP_CLEAR;
              value <= {6'd0, apb_pwdata[5:0]};
              state <= REQUEST;
            end else if (is_capture || is_status) begin
              ready <= 1'b1;
              state <= RESPOND;
            end else begin
              request <= 1'b1;
              operation <= OP_CONFIG;
              state <= REQUEST;
            end
          end
        end

        // a request that meets a core reset is withdrawn: a push or a configuration write is pushed again
        // after the reset, and every other access is refused
        REQUEST: begin
          if (core_reset_long) begin
            request <= 1'b0;
            read_data <= '0;
            if (!serving_access || (operation == OP_CONFIG)) begin
              push_pending <= 1'b1;
              push_deferred <= 1'b1;
            end
            if (serving_access) begin
              slave_error <= (operation != OP_CONFIG);
              ready <= 1'b1;
              state <= RESPOND;
            end else begin
              state <= IDLE;
            end
          end else if (acknowledge) begin
            if (operation == OP_READ) begin
              read_second <= link_read_data;
              read_valid_second <= link_read_valid;
              state <= CHECK;
            end else begin
              request <= 1'b0;
              if (serving_access) begin
                ready <= 1'b1;
                state <= RESPOND;
              end else begin
                reset_push_pending <= 1'b0;
                state <= IDLE;
              end
            end
          end else if (operation == OP_READ) begin
            read_data <= link_read_data;
            read_valid <= link_read_valid;
          end
        end

        // The answer is taken on the edge before the acknowledge is seen and on the edge that sees it. Both
        // takes must be valid and equal, else a core reset met the answer and the read is asked again. The
        // decision reads registers alone, since several flops take it.
        CHECK: begin
          request <= 1'b0;
          if (read_valid && read_valid_second && (read_second == read_data)) begin
            ready <= 1'b1;
            state <= RESPOND;
          end else begin
            state <= RETRY;
          end
        end

        RETRY: begin
          if (core_reset_long) begin
            slave_error <= 1'b1;
            read_data <= '0;
            ready <= 1'b1;
            state <= RESPOND;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        // An access that needs the core side waits here while the core reset is seen, and is decoded again once
        // it has ended. The synchronizers show a released reset for up to four more edges, so an access is
        // refused only on the fifth edge: a configuration write then goes to the core side with the push after the
        // reset, and every other access completes with a slave error.
        HOLD: begin
          hold_edges <= hold_edges + 3'd1;
          if (!core_reset) begin
            state <= IDLE;
          end else if (hold_edges == 3'd4) begin
            if (apb_pwrite && (is_config || is_lane_config)) begin
              push_pending <= 1'b1;
              push_deferred <= 1'b1;
            end else begin
              slave_error <= 1'b1;
            end
            ready <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (apb_psel && apb_penable) begin
            ready <= 1'b0;
            serving_access <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // configuration writes
  always_ff @(posedge pclk) begin
    if (load_reset_values) begin
      lane_enable <= '0;
      observe <= '0;
      loop_enable <= 1'b0;
      run_lead <= '0;
      run_length <= '0;
      window_length <= WINDOW_MAX;
      loop_delay <= '0;
      loop_gain <= '0;
    end else if (config_write && is_config) begin
      case (control_offset)
        4'd1: begin
          lane_enable <= apb_pwdata[3:0];
          observe <= apb_pwdata[5:4];
          loop_enable <= apb_pwdata[6];
        end
        4'd2: run_lead <= apb_pwdata[15:0];
        4'd3: run_length <= apb_pwdata[23:0];
        4'd4: window_length <= window_written;
        4'd5: loop_delay <= loop_delay_written;
        4'd6: loop_gain <= apb_pwdata[15:0];
        default: begin
        end
      endcase
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic lane_write;

    assign lane_write = config_write && is_lane_config && (lane == index);

    always_ff @(posedge pclk) begin
      if (load_reset_values) begin
        fcw[index] <= '0;
        phase[index] <= '0;
        delay[index] <= '0;
        gain[index] <= GAIN_UNITY;
      end else if (lane_write) begin
        case (lane_offset)
          3'd0: fcw[index] <= apb_pwdata;
          3'd1: phase[index] <= apb_pwdata;
          3'd2: delay[index] <= apb_pwdata[23:0];
          3'd3: gain[index] <= apb_pwdata[15:0];
          default: begin
          end
        endcase
      end
    end

    assign held_fcw[32*index +: 32] = fcw[index];
    assign held_phase[32*index +: 32] = phase[index];
    assign held_delay[24*index +: 24] = delay[index];
    assign held_gain[16*index +: 16] = gain[index];
  end

  // outputs
  assign held_lane_enable = lane_enable;
  assign held_observe = observe;
  assign held_loop_enable = loop_enable;
  assign held_run_lead = run_lead;
  assign held_run_length = run_length;
  assign held_window_length = window_length;
  assign held_loop_delay = loop_delay;
  assign held_loop_gain = loop_gain;

  assign link_request = request;
  assign link_operation = operation;
  assign link_value = value;
  assign link_address = word_address;

  assign apb_pready = ready && reset_released;
  assign apb_pslverr = slave_error && apb_pready;
  assign apb_prdata = read_data;

endmodule
