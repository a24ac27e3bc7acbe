module buffer_tb;

  logic        clk = 1'b0;
  logic        reset;
  logic        reset_early;
  logic        hold;
  logic [63:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tready;
  logic        read_enable;
  logic [31:0] sample_data;
  logic        sample_valid;
  logic        underflow;
  logic        busy;

  logic [68:0] stim [0:65535];
  logic [34:0] expect_mem [0:65535];
  logic [31:0] meta [0:0];
  string       directory;
  int          errors = 0;
  int          cycles;

  prstx_carrier_buffer dut (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .hold        (hold),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .read_enable (read_enable),
    .sample_data (sample_data),
    .sample_valid(sample_valid),
    .underflow   (underflow),
    .busy        (busy)
  );

  always #5 clk = !clk;

  // a beat must never be taken on an edge that also sees reset
  always @(posedge clk) begin
    if (reset && axis_tvalid && axis_tready) begin
      $error("beat accepted on a reset edge");
    end
  end

  // a beat that meets the hold is dropped, so the input register stays empty after that edge
  logic drop_due = 1'b0;

  always @(posedge clk) begin
    if (drop_due && dut.in_valid_q) begin
      errors++;
      $display("beat taken on a hold edge");
    end
    drop_due <= hold && !reset && axis_tvalid && axis_tready;
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({directory, "/stim.mem"}, stim);
    $readmemh({directory, "/expect.mem"}, expect_mem);
    $readmemh({directory, "/meta.mem"}, meta);
    cycles = int'(meta[0]);
    {hold, reset, reset_early, axis_tvalid, read_enable, axis_tdata} = '0;
    for (int k = 0; k < cycles; k++) begin
      {hold, reset, reset_early, axis_tvalid, read_enable, axis_tdata} = stim[k];
      @(posedge clk);
      #1;
      if ({axis_tready, sample_valid, underflow, sample_data} !== expect_mem[k]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: got tready %b valid %b underflow %b data %h, expected %h",
                   k, axis_tready, sample_valid, underflow, sample_data, expect_mem[k]);
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS %0d cycles", cycles);
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("mismatch");
    end
    $finish;
  end

endmodule
