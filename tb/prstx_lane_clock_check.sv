module prstx_lane_clock_check (
  input logic clk_core_free,
  input logic clk_core_gated,
  input logic clk_div2_gated,
  input logic clk_div4_gated,
  input logic reset,
  input logic run
);

  // edges after the run port register takes a rise or a fall, or after the reset register falls
  localparam int START_FIRST = 3;
  localparam int START_LAST = 6;
  localparam int FLUSH_LAST_OPEN = 257;
  localparam int FLUSH_STOPPED = 262;
  localparam int RESET_OPEN = 1;
  localparam int RESET_STOPPED = 6;

  int edge_count;
  bit armed;
  bit reset_before;
  bit run_before;
  int quiet_from;
  int quiet_to;
  int open_from;
  int open_to;
  int start_judged_from;
  bit core_before;
  bit core_seen;
  bit div2_seen;
  bit div4_seen;
  bit period_known;
  int period_edges;
  int period_mids;
  int starts;
  int stops;
  int periods;
  int errors;

  // the gated branches rise on clk_core_free edges only, so each edge is looked at half a cycle later
  always @(posedge clk_core_free) begin
    edge_count++;
  end

  always @(posedge clk_core_gated) begin
    core_seen = 1'b1;
  end

  always @(posedge clk_div2_gated) begin
    div2_seen = 1'b1;
  end

  always @(posedge clk_div4_gated) begin
    div4_seen = 1'b1;
  end

  task automatic report(input string message);
    errors++;
    $error("edge %0d: %s", edge_count, message);
  endtask

  always @(negedge clk_core_free) begin
    bit core;
    bit div2;
    bit div4;

    core = core_seen;
    div2 = div2_seen;
    div4 = div4_seen;
    core_seen = 1'b0;
    div2_seen = 1'b0;
    div4_seen = 1'b0;

    // reset: gates forced open, judged from the release on
    if (reset !== 1'b0) begin
      period_known = 1'b0;
      reset_before = 1'b1;
    end
    else begin
      if (reset_before) begin
        armed = 1'b1;
        run_before = 1'b0;
        quiet_from = edge_count + RESET_STOPPED;
        quiet_to = -1;
        open_from = -1;
        open_to = -1;
        start_judged_from = edge_count + RESET_OPEN + 1;
      end
      reset_before = 1'b0;

      if (armed) begin
        // run and stop
        if (run === 1'b1 && !run_before) begin
          starts++;
          quiet_to = edge_count + START_FIRST - 1;
          open_from = edge_count + START_LAST;
        end
        if (run !== 1'b1 && run_before) begin
          stops++;
          open_to = edge_count + FLUSH_LAST_OPEN;
          quiet_from = edge_count + FLUSH_STOPPED;
          quiet_to = -1;
        end
        run_before = run === 1'b1;

        // stopped lane: no edge on any gated branch
        if (edge_count >= quiet_from && (quiet_to < 0 || edge_count <= quiet_to) && (core || div2 || div4)) begin
          report($sformatf("stopped lane passed a gated edge (clk_core %0b, clk_div2 %0b, clk_div4 %0b)",
                           core, div2, div4));
        end

        // running or flushing lane: every clk_core edge passed
        if (open_from >= 0 && edge_count >= open_from && (run_before || edge_count <= open_to) && !core) begin
          report("running or flushing lane blocked a clk_core edge");
        end

        // branches start together on a clk_div4 edge
        if (edge_count >= start_judged_from && core && !core_before && !div4) begin
          report("branches started between clk_div4 edges");
        end
        core_before = core;

        // whole clk_div4 periods of 4 clk_core and 2 clk_div2 edges, longer only by a sync hold
        if (div4) begin
          if (!div2 || !core) begin
            report("clk_div4 edge without the clk_div2 and clk_core edges");
          end
          if (period_known && (period_edges < 4 || period_mids != 1)) begin
            report($sformatf("clk_div4 period of %0d clk_core edges with %0d clk_div2 edges between its ends",
                             period_edges, period_mids));
          end
          if (period_known) begin
            periods++;
          end
          period_known = 1'b1;
          period_edges = 1;
          period_mids = 0;
        end
        else if (period_known && core) begin
          period_edges++;
          period_mids += div2;
        end
        else if (period_known) begin
          if (period_edges < 4 || period_mids != 1 || div2) begin
            report($sformatf("branches stopped after %0d clk_core and %0d clk_div2 edges of a clk_div4 period",
                             period_edges, period_mids));
          end
          period_known = 1'b0;
        end
      end
    end
  end

  final begin
    $display("- lane clock check %m: %0d starts, %0d stops and %0d clk_div4 periods judged, %0d errors",
             starts, stops, periods, errors);
  end

endmodule

// the bind stays out of the design descriptions' bench files, because the sign-off command refuses a bench that
// reaches inside the design, so only make bench and the simulator's runs add this file
bind prstx_lane prstx_lane_clock_check u_clock_check (
  .clk_core_free  (clk_core_free),
  .clk_core_gated (clk_core_gated),
  .clk_div2_gated (clk_div2_gated),
  .clk_div4_gated (clk_div4_gated),
  .reset          (reset),
  .run            (run_q)
);
