module prstx_loop_filter (
  input  logic         clk,
  input  logic         reset,
  input  logic         load,
  input  logic [1:0]   load_carrier,
  input  logic [15:0]  phase_error,
  input  logic [15:0]  delay_error,
  input  logic         zero,
  input  logic [15:0]  loop_gain,
  input  logic         commit,
  input  logic         preset_strobe,
  input  logic [3:0]   preset_phase_select,
  input  logic [3:0]   preset_delay_select,
  input  logic [127:0] preset_phase,
  input  logic [95:0]  preset_delay,
  output logic         update_request,
  output logic [1:0]   update_carrier,
  output logic [31:0]  update_phase,
  output logic [23:0]  update_delay,
  output logic         zero_denominator,
  output logic [127:0] loop_phase_state,
  output logic [95:0]  loop_delay_state,
  output logic [127:0] loop_estimate
);

  // a shift of 15 turns the term off
  function automatic logic [31:0] phase_term(input logic [15:0] error, input logic [3:0] shift);
    if (shift == 4'd15) begin
      phase_term = '0;
    end else begin
      phase_term = $signed({error, 16'd0}) >>> shift;
    end
  endfunction

  // round half up
  function automatic logic [23:0] delay_term(input logic [15:0] error, input logic [3:0] shift);
    logic signed [23:0] scaled;
    if (shift == 4'd15) begin
      delay_term = '0;
    end else begin
      scaled = {{2{error[15]}}, error, 6'd0};
      if (shift != 4'd0) begin
        scaled = scaled + (24'sd1 <<< (shift - 4'd1));
      end
      delay_term = scaled >>> shift;
    end
  endfunction

  function automatic logic [23:0] saturate_delay(input logic signed [25:0] value);
    if (value < 0) begin
      saturate_delay = '0;
    end else if (value > 26'sh0ffffff) begin
      saturate_delay = 24'hffffff;
    end else begin
      saturate_delay = value[23:0];
    end
  endfunction

  logic [1:0]         carrier;
  logic               hold_zero;
  logic [15:0]        hold_phase_error;
  logic [15:0]        hold_delay_error;
  logic [31:0]        new_phase;
  logic [23:0]        new_delay;
  logic [31:0]        proportional_phase;
  logic [23:0]        proportional_delay;
  logic [31:0]        current_phase;
  logic [23:0]        current_delay;
  logic [23:0]        integral_delay;

  assign current_phase = loop_phase_state[load_carrier * 32 +: 32];
  assign current_delay = loop_delay_state[load_carrier * 24 +: 24];
  assign integral_delay = delay_term(delay_error, loop_gain[15:12]);

  // integrator and proportional terms
  always_ff @(posedge clk) begin
    if (reset) begin
      carrier <= '0;
      hold_zero <= 1'b0;
      hold_phase_error <= '0;
      hold_delay_error <= '0;
      new_phase <= '0;
      new_delay <= '0;
      proportional_phase <= '0;
      proportional_delay <= '0;
    end else if (load) begin
      carrier <= load_carrier;
      hold_zero <= zero;
      hold_phase_error <= phase_error;
      hold_delay_error <= delay_error;
      new_phase <= current_phase - phase_term(phase_error, loop_gain[7:4]);
      new_delay <= saturate_delay($signed({2'b00, current_delay}) - $signed({{2{integral_delay[23]}}, integral_delay}));
      proportional_phase <= phase_term(phase_error, loop_gain[3:0]);
      proportional_delay <= delay_term(delay_error, loop_gain[11:8]);
    end
  end

  // commit: state, estimate and update request on one edge
  always_ff @(posedge clk) begin
    if (reset) begin
      update_request <= 1'b0;
      update_carrier <= '0;
      update_phase <= '0;
      update_delay <= '0;
      zero_denominator <= 1'b0;
      loop_phase_state <= '0;
      loop_delay_state <= '0;
      loop_estimate <= '0;
    end else begin
      update_request <= commit && !hold_zero;
      zero_denominator <= commit && hold_zero;
      if (commit && !hold_zero) begin
        update_carrier <= carrier;
        update_phase <= new_phase - proportional_phase;
        update_delay <= saturate_delay($signed({2'b00, new_delay}) - $signed({{2{proportional_delay[23]}}, proportional_delay}));
        for (int index = 0; index < 4; index++) begin
          if (carrier == 2'(index)) begin
            loop_phase_state[index * 32 +: 32] <= new_phase;
            loop_delay_state[index * 24 +: 24] <= new_delay;
            loop_estimate[index * 32 +: 32] <= {hold_delay_error, hold_phase_error};
          end
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (preset_strobe && preset_phase_select[index]) begin
          loop_phase_state[index * 32 +: 32] <= preset_phase[index * 32 +: 32];
        end
        if (preset_strobe && preset_delay_select[index]) begin
          loop_delay_state[index * 24 +: 24] <= preset_delay[index * 24 +: 24];
        end
      end
    end
  end

endmodule
