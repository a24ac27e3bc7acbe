module prstx_config_cdc (
  input  logic         clk,
  input  logic         reset,

  input  logic [3:0]   held_lane_enable,
  input  logic [1:0]   held_observe,
  input  logic         held_loop_enable,
  input  logic [15:0]  held_run_lead,
  input  logic [23:0]  held_run_length,
  input  logic [9:0]   held_window_length,
  input  logic [10:0]  held_loop_delay,
  input  logic [15:0]  held_loop_gain,
  input  logic [127:0] held_fcw,
  input  logic [127:0] held_phase,
  input  logic [95:0]  held_delay,
  input  logic [63:0]  held_gain,

  input  logic         link_request,
  input  logic [2:0]   link_operation,
  input  logic [11:0]  link_value,
  input  logic [10:0]  link_address,
  output logic         link_acknowledge,
  output logic         link_fetch,
  output logic [31:0]  link_read_data,
  output logic         link_read_valid,

  output logic [3:0]   cfg_lane_enable,
  output logic [1:0]   cfg_observe,
  output logic         cfg_loop_enable,
  output logic [15:0]  cfg_run_lead,
  output logic [23:0]  cfg_run_length,
  output logic [9:0]   cfg_window_length,
  output logic [10:0]  cfg_loop_delay,
  output logic [15:0]  cfg_loop_gain,
  output logic [127:0] cfg_fcw,
  output logic [127:0] cfg_phase,
  output logic [95:0]  cfg_delay,
  output logic [63:0]  cfg_gain,
  output logic         config_valid,
  output logic         commit_event,
  output logic [11:0]  commit_select,
  output logic         capture_release,
  output logic         reset_push,

  input  logic [3:0]   underflow_set,
  input  logic         sync_error_set,
  input  logic         zero_denominator_set,
  output logic         sync_error,
  input  logic         aligned,
  input  logic         capture_valid,
  input  logic         commit_armed,
  input  logic [11:0]  commit_armed_select,
  input  logic [127:0] loop_phase_state,
  input  logic [95:0]  loop_delay_state,
  input  logic [127:0] loop_estimate,

  output logic         read_request,
  output logic         read_reference,
  output logic [8:0]   read_index,
  input  logic [31:0]  read_data,
  input  logic         read_done
);

  localparam logic [2:0] OP_CONFIG = 3'd0;
  localparam logic [2:0] OP_COMMIT = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  localparam logic [9:0]  WINDOW_MAX = 10'd512;
  localparam logic [15:0] GAIN_UNITY = 16'h8000;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    LOOP_READ,
    ACKED
  } state_t;

  // request synchronizer
  logic request;

  prstx_sync2 u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (link_request),
    .data_out (request)
  );

  // request decode
  logic [25:0] command;
  logic [25:0] command_sample;
  logic [25:0] command_staged;
  logic [2:0]  operation;
  logic [11:0] value;
  logic [10:0] address;
  logic        command_stable;
  logic        capture_read;

  assign command = {link_operation, link_value, link_address};
  assign command_stable = (command_sample == command_staged);
  assign operation = command_staged[25:23];
  assign value = command_staged[22:11];
  assign address = command_staged[10:0];
  assign capture_read = address[10];

  // core state read
  logic [1:0]  read_lane;
  logic [31:0] state_word;
  logic [31:0] status_word;
  logic [5:0]  sticky;

  assign read_lane = address[4:3];
  assign status_word = {21'd0, aligned, config_valid, capture_valid, 2'd0, sticky};

  always_comb begin
    state_word = '0;
    if (address == 11'd7) begin
      state_word = {19'd0, commit_armed, commit_armed_select};
    end else if (address == 11'd8) begin
      state_word = status_word;
    end else begin
      case (address[2:0])
        3'd4: state_word = loop_phase_state[32*read_lane +: 32];
        3'd5: state_word = {8'd0, loop_delay_state[24*read_lane +: 24]};
        3'd6: state_word = loop_estimate[32*read_lane +: 32];
        default: state_word = '0;
      endcase
    end
  end

  // handshake
  state_t      state;
  logic        acknowledge;
  logic        abandoned;
  logic [31:0] answer;
  logic        answer_valid;
  logic        read_request_q;
  logic        read_reference_q;
  logic [8:0]  read_index_q;
  logic        commit_event_q;
  logic [11:0] commit_select_q;
  logic        capture_release_q;
  logic        fetch;

  logic act;
  logic copy;
  logic clear;

  assign act = (state == CHECK) && request && command_stable;
  assign clear = act && (operation == OP_CLEAR);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      command_staged <= '0;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      answer <= '0;
      answer_valid <= 1'b0;
      read_request_q <= 1'b0;
      read_reference_q <= 1'b0;
      read_index_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            command_staged <= command;
            state <= CHECK;
          end
        end

        // act only on a command whose two takes agree, so a request that an APB reset withdraws is never
        // half taken
        CHECK: begin
          if (!request) begin
            state <= IDLE;
          end else if (!command_stable) begin
            acknowledge <= 1'b1;
            state <= ACKED;
          end else if ((operation == OP_READ) && capture_read) begin
            // the loop answers only a rise, so a new request waits until read_done has ended and
            // the loop has seen the request low
            if (!read_done) begin
              read_request_q <= 1'b1;
              read_reference_q <= address[9];
              read_index_q <= address[9] ? {2'd0, address[6:0]} : address[8:0];
              abandoned <= 1'b0;
              state <= LOOP_READ;
            end
          end else begin
            if (operation == OP_READ) begin
              answer <= state_word;
              answer_valid <= 1'b1;
            end
            acknowledge <= 1'b1;
            state <= ACKED;
          end
        end

        // a request withdrawn by an APB reset is still finished with the loop, but never acknowledged
        LOOP_READ: begin
          if (!request) begin
            abandoned <= 1'b1;
          end
          if (read_done) begin
            read_request_q <= 1'b0;
            answer <= read_data;
            if (abandoned || !request) begin
              state <= IDLE;
            end else begin
              answer_valid <= 1'b1;
              acknowledge <= 1'b1;
              state <= ACKED;
            end
          end
        end

        ACKED: begin
          if (!request) begin
            acknowledge <= 1'b0;
            answer_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The command is taken on the edge before the request is staged and again on the staging edge, and CHECK
  // compares the two takes, so that no flop there samples a field that an APB reset may change at its edge.
  // The first take keeps to the crossing's one-period bound, since the fields change with the request.
  always_ff @(posedge clk) begin
    if (reset || !((state == CHECK) || ((state == IDLE) && request))) begin
      command_sample <= command;
    end
  end

  // events, and the copy one cycle later to keep the compare off the wide enable
  always_ff @(posedge clk) begin
    if (reset) begin
      copy <= 1'b0;
      commit_event_q <= 1'b0;
      commit_select_q <= '0;
      capture_release_q <= 1'b0;
    end else begin
      copy <= act && (operation != OP_READ);
      commit_event_q <= act && (operation == OP_COMMIT);
      capture_release_q <= act && (operation == OP_RELEASE);
      if (act && (operation == OP_COMMIT)) begin
        commit_select_q <= value;
      end
    end
  end

  // sticky status, a set wins over a clear in the same cycle
  logic [5:0] sticky_set;
  logic [5:0] sticky_clear;

  assign sticky_set = {zero_denominator_set, sync_error_set, underflow_set};
  assign sticky_clear = clear ? value[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_lane_enable <= '0;
      cfg_observe <= '0;
      cfg_loop_enable <= 1'b0;
      cfg_run_lead <= '0;
      cfg_run_length <= '0;
      cfg_window_length <= WINDOW_MAX;
      cfg_loop_delay <= '0;
      cfg_loop_gain <= '0;
      cfg_fcw <= '0;
      cfg_phase <= '0;
      cfg_delay <= '0;
      cfg_gain <= {4{GAIN_UNITY}};
    end else if (copy) begin
      cfg_lane_enable <= held_lane_enable;
      cfg_observe <= held_observe;
      cfg_loop_enable <= held_loop_enable;
      cfg_run_lead <= held_run_lead;
      cfg_run_length <= held_run_length;
      cfg_window_length <= held_window_length;
      cfg_loop_delay <= held_loop_delay;
      cfg_loop_gain <= held_loop_gain;
      cfg_fcw <= held_fcw;
      cfg_phase <= held_phase;
      cfg_delay <= held_delay;
      cfg_gain <= held_gain;
    end
  end

  // a core reset loses the copy, so ask the APB side for a fresh one
  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
      fetch <= 1'b0;
    end else begin
      if (copy) begin
        config_valid <= 1'b1;
      end
      fetch <= !config_valid && !copy && !act;
    end
  end

  // outputs
  assign link_acknowledge = acknowledge;
  assign link_fetch = fetch;
  assign link_read_data = answer;
  assign link_read_valid = answer_valid;

  assign commit_event = commit_event_q;
  assign commit_select = commit_select_q;
  assign capture_release = capture_release_q;

  // the APB side's first push after its reset carries the reset values with operation and address 0; no
  // access sends a configuration copy from word 0, because that word is read-only
  assign reset_push = copy && (operation == OP_CONFIG) && (address == 11'd0);

  assign sync_error = sticky[4];

  assign read_request = read_request_q;
  assign read_reference = read_reference_q;
  assign read_index = read_index_q;

endmodule
