module prstx_correlator (
  input  logic               clk,
  input  logic               reset,
  input  logic [31:0]        feedback_data,
  input  logic               accept,
  input  logic [7:0]         sample_early,
  input  logic [7:0]         sample_prompt,
  input  logic [7:0]         sample_late,
  input  logic               accumulate,
  input  logic               restart,
  output logic signed [29:0] early_real,
  output logic signed [29:0] early_imag,
  output logic signed [29:0] prompt_real,
  output logic signed [29:0] prompt_imag,
  output logic signed [29:0] late_real,
  output logic signed [29:0] late_imag,
  input  logic               capture_sample,
  input  logic               capture_last,
  input  logic [8:0]         capture_index,
  output logic               capture_pending,
  input  logic               readback_request,
  input  logic [7:0]         readback_word,
  output logic               readback_grant,
  output logic [63:0]        readback_data
);

  // feedback times the conjugate of the reference
  function automatic logic [41:0] multiply(input logic [31:0] feedback, input logic [7:0] sample);
    logic signed [15:0] feedback_i;
    logic signed [15:0] feedback_q;
    logic signed [3:0]  sample_i;
    logic signed [3:0]  sample_q;
    logic signed [20:0] real_part;
    logic signed [20:0] imag_part;
    feedback_i = feedback[15:0];
    feedback_q = feedback[31:16];
    sample_i = sample[3:0];
    sample_q = sample[7:4];
    real_part = 21'(feedback_i * sample_i) + 21'(feedback_q * sample_q);
    imag_part = 21'(feedback_q * sample_i) - 21'(feedback_i * sample_q);
    multiply = {imag_part, real_part};
  endfunction

  logic [41:0]        product_early;
  logic [41:0]        product_prompt;
  logic [41:0]        product_late;
  logic               memory_enable;
  logic [7:0]         memory_address;
  logic [31:0]        capture_low;
  logic               pending;
  logic [7:0]         pending_address;
  logic [63:0]        pending_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_early <= '0;
      product_prompt <= '0;
      product_late <= '0;
    end else if (accept) begin
      product_early <= multiply(feedback_data, sample_early);
      product_prompt <= multiply(feedback_data, sample_prompt);
      product_late <= multiply(feedback_data, sample_late);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      early_real <= '0;
      early_imag <= '0;
      prompt_real <= '0;
      prompt_imag <= '0;
      late_real <= '0;
      late_imag <= '0;
    end else if (accumulate && restart) begin
      early_real <= 30'($signed(product_early[20:0]));
      early_imag <= 30'($signed(product_early[41:21]));
      prompt_real <= 30'($signed(product_prompt[20:0]));
      prompt_imag <= 30'($signed(product_prompt[41:21]));
      late_real <= 30'($signed(product_late[20:0]));
      late_imag <= 30'($signed(product_late[41:21]));
    end else if (accumulate) begin
      early_real <= early_real + 30'($signed(product_early[20:0]));
      early_imag <= early_imag + 30'($signed(product_early[41:21]));
      prompt_real <= prompt_real + 30'($signed(product_prompt[20:0]));
      prompt_imag <= prompt_imag + 30'($signed(product_prompt[41:21]));
      late_real <= late_real + 30'($signed(product_late[20:0]));
      late_imag <= late_imag + 30'($signed(product_late[41:21]));
    end
  end

  // feedback capture, two samples a word
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_low <= '0;
      pending <= 1'b0;
      pending_address <= '0;
      pending_data <= '0;
    end else begin
      pending <= 1'b0;
      if (capture_sample) begin
        if (capture_index[0]) begin
          pending <= 1'b1;
          pending_address <= capture_index[8:1];
          pending_data <= {feedback_data, capture_low};
        end else if (capture_last) begin
          pending <= 1'b1;
          pending_address <= capture_index[8:1];
          pending_data <= {32'd0, feedback_data};
        end else begin
          capture_low <= feedback_data;
        end
      end
    end
  end

  // the capture write never waits, so read-back takes the next cycle without one
  assign readback_grant = readback_request && !pending;
  assign memory_enable = pending || readback_grant;
  assign memory_address = pending ? pending_address : readback_word;
  assign capture_pending = pending;

  prstx_sram u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (pending),
    .address    (memory_address),
    .write_data (pending_data),
    .read_data  (readback_data)
  );

endmodule
