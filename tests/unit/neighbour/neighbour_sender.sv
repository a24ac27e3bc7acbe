`timescale 1ns/1ps

// sample s of the stream carries its own number: I holds s mod 256, Q the bits above, both on a grid whose
// points are never zero, so an underflow slot decodes as no sample
package neighbour_pattern_pkg;

  localparam int I_STEP = 128;
  localparam int Q_STEP = 512;
  localparam int TOLERANCE = 16;

  function automatic logic [31:0] sample_word(input int number);
    int i_value;
    int q_value;
    i_value = (number % 256 - 128) * I_STEP + I_STEP / 2;
    q_value = ((number / 256) % 64 - 32) * Q_STEP + Q_STEP / 2;
    return {q_value[15:0], i_value[15:0]};
  endfunction

  // index of the nearest grid point, or -1 when the value is not within the tolerance of one
  function automatic int grid_index(input int value, input int step, input int points, input int tolerance);
    int shifted;
    int remainder;
    shifted = value - step / 2 + points / 2 * step;
    if (shifted < -tolerance) begin
      return -1;
    end
    remainder = (shifted + step) % step;
    if (remainder > tolerance && remainder < step - tolerance) begin
      return -1;
    end
    return (shifted + step / 2) / step;
  endfunction

  function automatic int sample_number(input logic [31:0] word);
    int i_index;
    int q_index;
    i_index = grid_index(int'($signed(word[15:0])), I_STEP, 256, TOLERANCE);
    q_index = grid_index(int'($signed(word[31:16])), Q_STEP, 64, 4 * TOLERANCE);
    if (i_index < 0 || i_index > 255 || q_index < 0 || q_index > 63) begin
      return -1;
    end
    return q_index * 256 + i_index;
  endfunction

endpackage

// AXI4-Stream sender of a neighbouring block, with its own clk_div4 made from clk_core; DELAYED takes tready
// through a unit delay, which only matters with a flop-made clk_div4
module neighbour_sender #(
  parameter bit GATED = 1'b1,
  parameter bit DELAYED = 1'b0,
  parameter int BEATS = 1536,
  parameter int BURST = 48,
  parameter int PAUSE = 8
) (
  input  logic        clk_core,
  input  logic        sync_request,
  input  logic        start,
  output logic        clk_div4,
  output logic        sync_in,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output int          handshakes,
  output logic        done
);

  import neighbour_pattern_pkg::*;

  logic [1:0] count;

  // divider, restarted by the sync that it sends: the edge that samples sync_in is a clk_div4 edge
  always_ff @(posedge clk_core) begin
    sync_in <= sync_request;
    count <= sync_request ? 2'd3 : count + 2'd1;
  end

  if (GATED) begin : g_gated
    logic enable_latch;

    always_latch begin
      if (!clk_core) begin
        enable_latch = count == 2'd3;
      end
    end

    assign clk_div4 = clk_core && enable_latch;
  end else begin : g_flop
    logic divider_flop;

    always_ff @(posedge clk_core) begin
      divider_flop <= count == 2'd3;
    end

    assign clk_div4 = divider_flop;
  end

  logic tready_seen;

  if (DELAYED) begin : g_delayed
    assign #1ps tready_seen = tready;
  end else begin : g_direct
    assign tready_seen = tready;
  end

  function automatic logic [63:0] beat_word(input int beat);
    return {sample_word(2 * beat + 1), sample_word(2 * beat)};
  endfunction

  // numbered beats in bursts, each burst followed by a pause with tvalid low; +repeat_beat sends one beat twice,
  // to show that the bench sees a doubled beat
  int beat;
  int pause_left;
  int repeat_beat;
  bit repeated;
  realtime taken_at [BEATS];

  initial begin
    repeat_beat = -1;
    void'($value$plusargs("repeat_beat=%d", repeat_beat));
  end

  always_ff @(posedge clk_div4) begin
    if (!start) begin
      tvalid <= 1'b0;
      tdata <= '0;
      beat <= 0;
      pause_left <= 0;
      handshakes <= 0;
      repeated <= 1'b0;
    end else if (tvalid) begin
      if (tready_seen) begin
        handshakes <= handshakes + 1;
        taken_at[beat] = $realtime;
        if (beat == repeat_beat && !repeated) begin
          repeated <= 1'b1;
        end else begin
          beat <= beat + 1;
          if (beat + 1 == BEATS || (beat + 1) % BURST == 0) begin
            tvalid <= 1'b0;
            tdata <= '0;
            pause_left <= PAUSE;
          end else begin
            tdata <= beat_word(beat + 1);
          end
        end
      end
    end else if (beat < BEATS) begin
      if (pause_left > 0) begin
        pause_left <= pause_left - 1;
      end else begin
        tvalid <= 1'b1;
        tdata <= beat_word(beat);
      end
    end
  end

  assign done = beat == BEATS;

endmodule
