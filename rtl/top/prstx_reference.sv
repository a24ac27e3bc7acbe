module prstx_reference (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] reference_data,
  input  logic        reference_valid,
  input  logic [10:0] loop_delay,
  output logic [7:0]  sample_early,
  output logic [7:0]  sample_prompt,
  output logic [7:0]  sample_late,
  input  logic        capture_sample,
  input  logic        capture_last,
  input  logic [8:0]  capture_index,
  output logic        capture_pending,
  input  logic        readback_request,
  input  logic [5:0]  readback_word,
  output logic        readback_grant,
  output logic [63:0] readback_data
);

  function automatic logic [3:0] quantize(input logic [15:0] value);
    logic signed [16:0] rounded;
    logic signed [4:0]  narrow;
    rounded = $signed({value[15], value}) + 17'sd2048;
    narrow = rounded[16:12];
    if (narrow > 5'sd7) begin
      quantize = 4'd7;
    end else begin
      quantize = narrow[3:0];
    end
  endfunction

  logic [10:0]  position;
  logic [2:0]   slot;
  logic [7:0]   reference_sample;
  logic [63:0]  assembly;
  logic [11:0]  lag_sum;
  logic [10:0]  lag_index;
  logic [7:0]   read_word;
  logic [7:0]   write_word;
  logic [2:0]   read_low;
  logic [4:0]   offset;
  logic [191:0] window;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [63:0]  memory_write_data;
  logic [63:0]  memory_read_data;
  logic         capture_write;
  logic [63:0]  capture_word;
  logic [63:0]  capture_merged;
  logic         capture_complete;
  logic [1:0]   queue_valid;
  logic [5:0]   queue_address [2];
  logic [63:0]  queue_data [2];

  assign slot = position[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
    end else if (position == 11'd1535) begin
      position <= '0;
    end else begin
      position <= position + 11'd1;
    end
  end

  // delay line input
  always_ff @(posedge clk) begin
    if (reset) begin
      reference_sample <= '0;
    end else if (reference_valid) begin
      reference_sample <= {quantize(reference_data[31:16]), quantize(reference_data[15:0])};
    end else begin
      reference_sample <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (slot == 3'(index)) begin
          assembly[index * 8 +: 8] <= reference_sample;
        end
      end
    end
  end

  // word addresses, delay line is 192 words of 8 samples
  always_comb begin
    lag_sum = {1'b0, position} + 12'd1538 - {1'b0, loop_delay};
    if (lag_sum >= 12'd3072) begin
      lag_index = 11'(lag_sum - 12'd3072);
    end else if (lag_sum >= 12'd1536) begin
      lag_index = 11'(lag_sum - 12'd1536);
    end else begin
      lag_index = lag_sum[10:0];
    end
    if (lag_index[10:3] >= 8'd190) begin
      read_word = lag_index[10:3] - 8'd190;
    end else begin
      read_word = lag_index[10:3] + 8'd2;
    end
    if (position[10:3] == 8'd0) begin
      write_word = 8'd191;
    end else begin
      write_word = position[10:3] - 8'd1;
    end
  end

  // memory port: fixed slots for the delay line, then capture writes, then read-back
  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = write_word;
    memory_write_data = assembly;
    capture_write = 1'b0;
    readback_grant = 1'b0;
    if (!reset) begin
      if (slot == 3'd0) begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
      end else if (slot == 3'd4) begin
        memory_enable = 1'b1;
        memory_address = read_word;
      end else if (queue_valid[0]) begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
        memory_address = {2'b11, queue_address[0]};
        memory_write_data = queue_data[0];
        capture_write = 1'b1;
      end else if (readback_request) begin
        memory_enable = 1'b1;
        memory_address = {2'b11, readback_word};
        readback_grant = 1'b1;
      end
    end
  end

  prstx_sram u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  assign readback_data = memory_read_data;

  // three words around the lags, loaded the cycle after the slot 4 read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_low <= '0;
      offset <= '0;
      window <= '0;
    end else begin
      if (slot == 3'd4) begin
        read_low <= lag_index[2:0];
      end
      if (slot == 3'd5) begin
        offset <= {2'b00, read_low};
        window <= {memory_read_data, window[191:64]};
      end else begin
        offset <= offset + 5'd1;
      end
    end
  end

  assign sample_late = window[offset * 8 +: 8];
  assign sample_prompt = window[(offset + 5'd1) * 8 +: 8];
  assign sample_early = window[(offset + 5'd2) * 8 +: 8];

  // prompt capture, eight samples a word
  always_comb begin
    if (capture_index[2:0] == 3'd0) begin
      capture_merged = '0;
    end else begin
      capture_merged = capture_word;
    end
    for (int index = 0; index < 8; index++) begin
      if (capture_index[2:0] == 3'(index)) begin
        capture_merged[index * 8 +: 8] = sample_prompt;
      end
    end
    capture_complete = capture_sample && (capture_index[2:0] == 3'd7 || capture_last);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_word <= '0;
    end else if (capture_sample) begin
      capture_word <= capture_merged;
    end
  end

  // two entries, because a short last word can complete the cycle after a full one
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_address[0] <= '0;
      queue_address[1] <= '0;
      queue_data[0] <= '0;
      queue_data[1] <= '0;
    end else begin
      if (capture_write) begin
        queue_valid[0] <= queue_valid[1];
        queue_address[0] <= queue_address[1];
        queue_data[0] <= queue_data[1];
        queue_valid[1] <= 1'b0;
      end
      if (capture_complete) begin
        if (capture_write ? !queue_valid[1] : !queue_valid[0]) begin
          queue_valid[0] <= 1'b1;
          queue_address[0] <= capture_index[8:3];
          queue_data[0] <= capture_merged;
        end else begin
          queue_valid[1] <= 1'b1;
          queue_address[1] <= capture_index[8:3];
          queue_data[1] <= capture_merged;
        end
      end
    end
  end

  assign capture_pending = |queue_valid;

endmodule
