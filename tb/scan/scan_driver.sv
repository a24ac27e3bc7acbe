`timescale 1ns/1ps

module scan_driver #(
  parameter int CHAINS = 8,
  parameter realtime PERIOD = 10ns,
  parameter int MARGIN = 64
) (
  output logic              clk_core,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  int unsigned longest;
  int unsigned load_cycles;
  int unsigned capture_cycle;
  int unsigned total_cycles;
  bit          driven [CHAINS][$];
  logic        seen [CHAINS][$];
  int unsigned state [CHAINS];
  int unsigned failures;
  string       path;

  // xorshift per chain, so that crossed chains show
  function automatic bit next_bit(int chain);
    int unsigned value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  initial begin
    clk_core = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    $readmemh(path, length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $fatal(1, "scan: chain %0d has no length in %s", chain, path);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
    end
    load_cycles = longest + MARGIN;
    capture_cycle = load_cycles;
    total_cycles = 2 * load_cycles + 1;

    // inputs change while the clock is low, outputs are strobed just before each rising edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_en = (cycle != capture_cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain].push_back(next_bit(chain));
        scan_in[chain] = driven[chain][cycle];
      end
      #(PERIOD / 2 - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #1ns;
      clk_core = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
    end

    check();
    $finish;
  end

  // the bit taken at edge k leaves an n-flop chain at the strobe before edge k + n, inverted n times
  task automatic check();
    int unsigned first_known;
    int unsigned mismatches;
    int unsigned unknown_captured;
    int unsigned changed_captured;
    int unsigned first_mismatch;
    bit          polarity;
    logic        expected;

    failures = 0;
    $display("chain  flops  first known  polarity  mismatches  captured unknown  captured changed");
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = length[chain] % 2;
      first_known = total_cycles;
      for (int strobe = 0; strobe < total_cycles; strobe++) begin
        if (!$isunknown(seen[chain][strobe])) begin
          first_known = strobe;
          break;
        end
      end
      mismatches = 0;
      unknown_captured = 0;
      changed_captured = 0;
      first_mismatch = 0;
      for (int strobe = length[chain]; strobe < total_cycles; strobe++) begin
        expected = driven[chain][strobe - length[chain]] ^ polarity;
        if (strobe > capture_cycle && strobe <= capture_cycle + length[chain]) begin
          if ($isunknown(seen[chain][strobe])) begin
            unknown_captured++;
          end
          if (seen[chain][strobe] !== expected) begin
            changed_captured++;
          end
        end else begin
          if (seen[chain][strobe] !== expected) begin
            if (mismatches == 0) begin
              first_mismatch = strobe;
            end
            mismatches++;
          end
        end
      end
      $display("%5d  %5d  %11d  %8s  %10d  %16d  %16d", chain, length[chain], first_known,
        polarity ? "inverted" : "true", mismatches, unknown_captured, changed_captured);

      // a capture that leaves every bit as the shift would have left it never reached the flops
      if (first_known != length[chain] || mismatches != 0 || unknown_captured != 0 || changed_captured == 0) begin
        failures++;
        $error("scan: chain %0d of %0d flops: first known bit at strobe %0d, %0d mismatches from strobe %0d, %0d captured bits unknown, %0d changed",
          chain, length[chain], first_known, mismatches, first_mismatch, unknown_captured, changed_captured);
      end
    end
    $display("shift cycles %0d, capture at cycle %0d", total_cycles - 1, capture_cycle);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
  endtask

endmodule
