module tb_handoff1;

  logic        clk_core = 1'b0;
  logic        clk_div2;
  logic        clk_div4;
  logic [1:0]  div_count = 2'd3;
  logic        reset;
  logic [31:0] in_even;
  logic [31:0] in_odd;
  logic        in_valid;
  logic [31:0] out_data;
  logic        out_valid;

  prstx_lane_handoff1 dut (
    .clk(clk_div2),
    .reset(reset),
    .div_count(div_count),
    .in_even(in_even),
    .in_odd(in_odd),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid)
  );

  localparam int MAX_ROWS = 1 << 17;

  logic [71:0] stim [MAX_ROWS];
  logic [35:0] expect_rows [2 * MAX_ROWS];
  logic [31:0] meta [1];
  string       folder;
  int          count;
  int          edge_index = 0;
  int          div2_cycle = 0;
  int          errors = 0;
  bit          late = 1'b0;
  string       mode = "";

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder given");
    end
    $readmemh({folder, "/meta.mem"}, meta);
    count = meta[0];
    $readmemh({folder, "/stim.mem"}, stim);
    late = $test$plusargs("late_divided");
    if (late) begin
      mode = " with late divided clocks";
    end
    $readmemh({folder, late ? "/expect_late.mem" : "/expect.mem"}, expect_rows);
  end

  // clk_core edge e: clk_div4 rises when e % 4 is 0, clk_div2 when e % 2 is 0, as the divider flops do. With
  // +late_divided the divided clocks change after the clk_core registers, as a zero-delay divider flop makes them.
  logic clk_div2_early = 1'b0;
  logic clk_div4_early = 1'b0;
  logic clk_div2_late = 1'b0;
  logic clk_div4_late = 1'b0;

  assign clk_div2 = late ? clk_div2_late : clk_div2_early;
  assign clk_div4 = late ? clk_div4_late : clk_div4_early;

  initial begin
    forever begin
      #1;
      clk_core = 1'b1;
      clk_div2_early = (edge_index % 2 == 0);
      clk_div4_early = (edge_index % 4 == 0) || (clk_div4_early && edge_index % 4 != 2);
      #1;
      clk_core = 1'b0;
      edge_index++;
    end
  end

  always @(posedge clk_core) begin
    clk_div2_late <= (edge_index % 2 == 0);
    clk_div4_late <= (edge_index % 4 == 0) || (clk_div4_late && edge_index % 4 != 2);
  end

  // divider phase, 0 in the clk_core cycle that starts at a clk_div4 rising edge
  always @(posedge clk_core) begin
    div_count <= div_count + 2'd1;
  end

  always @(posedge clk_div4) begin
    @(negedge clk_core);
    if (div_count != 2'd0) begin
      $fatal(1, "div_count is %0d after a clk_div4 rising edge", div_count);
    end
  end

  // reset is a clk_core register, the pair is launched on clk_div4
  always @(posedge clk_core) begin
    reset <= stim[edge_index / 4][65 + edge_index % 4];
  end

  always @(posedge clk_div4) begin
    in_valid <= stim[edge_index / 4][64];
    in_odd <= stim[edge_index / 4][63:32];
    in_even <= stim[edge_index / 4][31:0];
  end

  // at clk_div2 edge m the outputs still hold those of clk_div2 cycle m - 1
  always @(posedge clk_div2) begin
    if (div2_cycle > 1 && {out_valid, out_data} !== expect_rows[div2_cycle-1][32:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch in clk_div2 cycle %0d: expected %0d %08x, got %0d %08x", div2_cycle - 1,
                 expect_rows[div2_cycle-1][32], expect_rows[div2_cycle-1][31:0], out_valid, out_data);
      end
    end
    if (div2_cycle == 2 * count) begin
      if (errors != 0) begin
        $fatal(1, "FAIL handoff1%s: %0d mismatches in %0d clk_div2 cycles", mode, errors, 2 * count);
      end
      $display("PASS handoff1%s: %0d clk_div2 cycles", mode, 2 * count);
      $finish;
    end
    div2_cycle <= div2_cycle + 1;
  end

endmodule
