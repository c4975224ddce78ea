// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift patterns through the scan chains of a netlist
// -----------------------------------------------------------------------------

module scan_shift_tb;

  localparam int CHAINS = 12;

  // Chain lengths and inversions from the netlist trace
  `include "scan_chains.svh"

  localparam int      LONGEST = max_length();
  localparam int      PHASE   = LONGEST + 4 * CHAINS + 8;
  localparam int      CYCLES  = 3 * PHASE + LONGEST;
  localparam realtime PERIOD  = 10ns;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // ---------------------------------------------------------------------------
  // Netlist in shift mode
  // ---------------------------------------------------------------------------

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clock pins come from one source in phase, as the tester drives them.
  // Functional inputs stay open because the scan flops ignore D while
  // scan_en is high.
  rri u_dut (
    .core_clk   (shift_clk),
    .reg_clk    (shift_clk),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Walking one, walking zero, then an LFSR of its own for each chain. The
  // lone bit stands at a different cycle on each chain, so crossed chains of
  // equal length still fail.
  bit stream [CHAINS][CYCLES];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        int offset = cycle % PHASE;
        if (cycle < PHASE) begin
          stream[chain][cycle] = offset == LONGEST / 2 + 4 * chain;
        end else if (cycle < 2 * PHASE) begin
          stream[chain][cycle] = offset != LONGEST / 2 + 4 * chain;
        end else begin
          stream[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int errors;

  initial begin
    make_patterns();
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Inputs change and outputs are read in the low phase, away from both edges
      #(PERIOD / 2);
      shift_clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD / 8);

      // An unknown output fails the compare in four states, and in two states
      // it starts as a random value that no pattern follows
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            report_mismatch(chain, cycle, scan_out[chain]);
          end
        end
      end
      #(PERIOD / 8);
      shift_clk = 1'b1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d checked %0d mismatches %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], checked[chain], mismatches[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

  task automatic report_mismatch(int chain, int cycle, logic seen);
    mismatches[chain]++;
    errors++;
    if (mismatches[chain] <= 5) begin
      $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen,
               stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain]);
    end
  endtask

endmodule
