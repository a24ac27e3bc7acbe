module prstx_carrier_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        hold,
  input  logic [63:0] axis_tdata,
  input  logic        axis_tvalid,
  output logic        axis_tready,
  input  logic        read_enable,
  output logic [31:0] sample_data,
  output logic        sample_valid,
  output logic        underflow,
  output logic        busy
);

  localparam logic [23:0] OWED_MAX = 24'hFFFFFF;

  logic        tready_q;
  logic        in_valid_q;
  logic [63:0] in_word_q;
  logic [8:0]  write_pointer;
  logic [8:0]  fetch_pointer;
  logic [9:0]  stored;
  logic        arrive_q;
  logic        arrive_bank_q;
  logic [63:0] head_word_q;
  logic [63:0] next_word_q;
  logic [1:0]  queue_count;
  logic        head_offset_q;
  logic [23:0] owed;
  logic [31:0] sample_q;
  logic        sample_valid_q;
  logic        underflow_q;

  logic        accept;
  logic        write_now;
  logic        fetch_now;
  logic [9:0]  stored_next;
  logic        tready_next;
  logic [63:0] ram_read_data [2];
  logic [63:0] arrive_word;

  // input register; hold, which comes from clk_core_free late in the cycle, only drops a beat that meets a
  // tready raised before it and reaches no arithmetic
  assign accept = axis_tvalid && tready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_word_q <= axis_tdata;
    end
  end

  // sram access
  assign write_now = in_valid_q;
  assign fetch_now = (stored != 10'd0)
                  && ({1'b0, queue_count} + {2'b0, arrive_q} <= 3'd1)
                  && !(write_now && (write_pointer[0] == fetch_pointer[0]));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_fetch;
    logic [7:0] bank_address;

    assign bank_write = write_now && (write_pointer[0] == bank);
    assign bank_fetch = fetch_now && (fetch_pointer[0] == bank);
    assign bank_address = bank_write ? write_pointer[8:1] : fetch_pointer[8:1];

    prstx_sram u_sram (
      .clk        (clk),
      .enable     (bank_write || bank_fetch),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (in_word_q),
      .read_data  (ram_read_data[bank])
    );
  end

  assign arrive_word = arrive_bank_q ? ram_read_data[1] : ram_read_data[0];

  // pointers and word count
  assign stored_next = stored + {9'd0, write_now} - {9'd0, fetch_now};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      stored <= '0;
      arrive_q <= 1'b0;
      arrive_bank_q <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (fetch_now) begin
        fetch_pointer <= fetch_pointer + 9'd1;
      end
      stored <= stored_next;
      arrive_q <= fetch_now;
      arrive_bank_q <= fetch_pointer[0];
    end
  end

  // tready counts the beat in the input register and the one that may be taken on this edge
  assign tready_next = axis_tvalid
                    && (stored_next + {9'd0, accept} < 10'd512);

  always_ff @(posedge clk) begin
    if (reset || reset_early || hold) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
    end
  end

  assign axis_tready = tready_q;

  // head after arrival and owed-sample discard
  logic        head_valid;
  logic        head_offset;
  logic [63:0] head_word;
  logic        second_valid;
  logic [63:0] second_word;
  logic [23:0] owed_after_skip;

  always_comb begin
    head_word = head_word_q;
    head_offset = head_offset_q;
    head_valid = 1'b0;
    second_word = next_word_q;
    second_valid = 1'b0;
    owed_after_skip = owed;
    case (queue_count)
      2'd0: begin
        head_word = arrive_word;
        head_offset = 1'b0;
        if (arrive_q) begin
          if (owed >= 24'd2) begin
            owed_after_skip = owed - 24'd2;
          end else if (owed == 24'd1) begin
            owed_after_skip = 24'd0;
            head_offset = 1'b1;
            head_valid = 1'b1;
          end else begin
            head_valid = 1'b1;
          end
        end
      end
      2'd1: begin
        head_valid = 1'b1;
        second_word = arrive_word;
        second_valid = arrive_q;
      end
      default: begin
        head_valid = 1'b1;
        second_valid = 1'b1;
      end
    endcase
  end

  // lane slot
  logic        take;
  logic        empty_read;
  logic [31:0] slot_sample;

  assign take = read_enable && head_valid;
  assign empty_read = read_enable && !head_valid;
  assign slot_sample = head_offset ? head_word[63:32] : head_word[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      head_offset_q <= 1'b0;
      owed <= '0;
    end else begin
      if (take && head_offset) begin
        queue_count <= {1'b0, second_valid};
        head_offset_q <= 1'b0;
      end else begin
        queue_count <= {1'b0, head_valid} + {1'b0, second_valid};
        head_offset_q <= head_offset || take;
      end
      if (empty_read && owed_after_skip != OWED_MAX) begin
        owed <= owed_after_skip + 24'd1;
      end else begin
        owed <= owed_after_skip;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && head_offset) begin
      head_word_q <= second_word;
    end else if (queue_count == 2'd0 && head_valid) begin
      head_word_q <= arrive_word;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_count == 2'd1 && arrive_q && !(take && head_offset)) begin
      next_word_q <= arrive_word;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_q <= '0;
      sample_valid_q <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      sample_q <= take ? slot_sample : 32'd0;
      sample_valid_q <= read_enable;
      underflow_q <= empty_read;
    end
  end

  assign sample_data = sample_q;
  assign sample_valid = sample_valid_q;
  assign underflow = underflow_q;

  // anything that changes on the next edge keeps the branch clocked
  assign busy = tready_q
             || in_valid_q
             || arrive_q
             || fetch_now
             || read_enable
             || sample_valid_q
             || underflow_q;

endmodule
