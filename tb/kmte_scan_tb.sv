// ============================================================================
// kmte_scan_tb.sv : scan shift flush through every chain
// ============================================================================

`timescale 1ns / 1ps

module kmte_scan_tb;

  // ==========================================================================
  // Shift settings
  // ==========================================================================

  localparam int          CHAINS      = `KMTE_SCAN_CHAINS;
  localparam int          PERIOD      = 10;
  localparam int          LONGEST_RUN = 8;
  localparam int          RUN_BITS    = LONGEST_RUN * (LONGEST_RUN + 1);
  localparam logic [15:0] MARKER      = 16'hE4B1;
  localparam int          PATTERN     = RUN_BITS + $bits(MARKER);

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Only the clock, reset and scan pins are driven. Every other input floats,
  // which the shift ignores because scan_en selects SI at every scan flop.
  `KMTE_SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Runs of ones and zeros from one to LONGEST_RUN bits, then the marker,
  // then zeros until the end of the shift
  logic [PATTERN-1:0] pattern;

  function automatic logic stream_bit(int cycle);
    return (cycle < PATTERN) ? pattern[cycle] : 1'b0;
  endfunction

  initial begin
    int position;
    position = 0;
    for (int run = 1; run <= LONGEST_RUN; run++) begin
      for (int value = 1; value >= 0; value--) begin
        for (int index = 0; index < run; index++) begin
          pattern[position] = value[0];
          position++;
        end
      end
    end
    for (int index = $bits(MARKER) - 1; index >= 0; index--) begin
      pattern[position] = MARKER[index];
      position++;
    end
  end

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int cycles;
  int expected_length   [CHAINS];
  int expected_inverted [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4 * PATTERN;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_arg;
      string inverted_arg;
      length_arg   = $sformatf("length_%0d=%%d", chain);
      inverted_arg = $sformatf("inverted_%0d=%%d", chain);
      if (!$value$plusargs(length_arg, expected_length[chain])) begin
        expected_length[chain] = -1;
      end
      if (!$value$plusargs(inverted_arg, expected_inverted[chain])) begin
        expected_inverted[chain] = -1;
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes early in the low phase and scan_out is read just before
  // the rising edge, so the lockup latches have settled in both cases.
  logic [CHAINS-1:0] observed [];

  initial begin
    #1;
    observed = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{stream_bit(cycle)}};
      #(PERIOD / 2 - 2);
      observed[cycle] = scan_out;
      #(PERIOD / 2 + 2);
    end
    judge();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The measured length is the first offset at which the whole pattern
  // appears, in either polarity. From the expected length on, every bit must
  // be the stream that went in, inverted when the chain inverts.
  function automatic int find_pattern(int chain, output int inverted);
    for (int offset = 0; offset + PATTERN <= cycles; offset++) begin
      logic polarity;
      logic matched;
      polarity = observed[offset][chain] ^ pattern[0];
      matched  = 1'b1;
      for (int index = 0; index < PATTERN && matched; index++) begin
        if (observed[offset + index][chain] !== (pattern[index] ^ polarity)) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        inverted = int'(polarity);
        return offset;
      end
    end
    inverted = -1;
    return -1;
  endfunction

  task automatic judge();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured_length;
      int measured_inverted;
      int length;
      int mismatches;
      int unknowns;
      int first_bad;
      logic expected;
      logic pass;

      measured_length = find_pattern(chain, measured_inverted);
      length          = expected_length[chain];
      mismatches      = 0;
      unknowns        = 0;
      first_bad       = -1;
      if (length >= 0 && length + PATTERN <= cycles && expected_inverted[chain] >= 0) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          expected = stream_bit(cycle - length) ^ expected_inverted[chain][0];
          if ($isunknown(observed[cycle][chain])) begin
            unknowns++;
          end
          if (observed[cycle][chain] !== expected) begin
            mismatches++;
            if (first_bad < 0) begin
              first_bad = cycle;
            end
          end
        end
      end

      pass = length >= 0 && length + PATTERN <= cycles && expected_inverted[chain] >= 0 &&
             measured_length == length && measured_inverted == expected_inverted[chain] &&
             mismatches == 0 && unknowns == 0;
      if (!pass) begin
        failures++;
      end
      $display("chain %0d  expected %s  measured %s  mismatches %0d%s  unknown %0d  %s",
               chain,
               (length < 0) ? "none" :
                 $sformatf("%0d flops, inverting %0d", length, expected_inverted[chain]),
               (measured_length < 0) ? "no pattern" :
                 $sformatf("%0d flops, inverting %0d", measured_length, measured_inverted),
               mismatches, (first_bad < 0) ? "" : $sformatf(" from cycle %0d", first_bad),
               unknowns, pass ? "PASS" : "FAIL");
    end

    if (failures == 0) begin
      $display("SCAN PASS  %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end else begin
      $fatal(1, "SCAN FAIL  %0d of %0d chains", failures, CHAINS);
    end
  endtask

endmodule
