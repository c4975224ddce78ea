// -----------------------------------------------------------------------------
// rri_gate_tb.sv  R2 clock gate check around the testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rri_gate_tb;

  import rri_pkg::*;

  rri_tb bench ();

  // ---------------------------------------------------------------------------
  // R2 gate rule
  // ---------------------------------------------------------------------------

  // The R2 gate is open exactly in the cycles in which R1 holds a group,
  // recovery cycles included.
  int    checked;
  int    opened;
  int    recovery_opened;
  int    gclk_edges;
  int    edges_seen;
  int    edges_checked;
  bit    edge_due;
  bit    edge_checked;
  int    mismatches;
  string first_mismatch;

  function automatic void mismatch(int cycle, string message);
    mismatches++;
    if (mismatches == 1) first_mismatch = $sformatf("cycle %0d: %s", cycle, message);
    if (mismatches <= 10) $error("GATE MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge bench.dut.u_rename.r2_gclk) gclk_edges++;

  // The testbench steps its model at the falling edge, so the model and the
  // enable are sampled a quarter period after the rising edge, and the
  // verdict waits for the testbench's own running flag of the same cycle.
  always @(posedge bench.core_clk) begin
    logic enable;
    bit   group;
    bit   recovery;
    bit   test_mode;
    int   edges;

    // Quarter point
    #(bench.core_half / 2.0);
    enable    = bench.dut.u_rename.u_r2_gate.en;
    test_mode = bench.scan_en !== 1'b0;
    group     = 1'b0;
    recovery  = 1'b0;
    if (bench.model != null) begin
      for (int k = 0; k < LANES; k++) begin
        if (bench.model.d_lane[k] >= 0) group = 1'b1;
      end
      recovery = bench.model.recovery_branch() >= 0;
    end
    edges      = gclk_edges - edges_seen;
    edges_seen = gclk_edges;

    // Three-quarter point
    #(bench.core_half);

    // Edge that ended the previous cycle
    if (edge_checked) begin
      edges_checked += edges;
      if (edges != int'(edge_due)) begin
        mismatch(bench.cycle, $sformatf("R2 register clocked %0d times at the edge after cycle %0d, in which R1 held %s",
                                        edges, bench.cycle - 1, edge_due ? "a group" : "no group"));
      end
    end
    edge_checked = bench.running;
    edge_due     = group || test_mode;

    // Enable of this cycle
    if (bench.running) begin
      if (enable !== group) begin
        mismatch(bench.cycle, $sformatf("R2 gate enable %b while R1 holds %s (recovery %0b, scan_en %b)",
                                        enable, group ? "a group" : "no group", recovery, bench.scan_en));
      end
      checked++;
      if (group) opened++;
      if (group && recovery) recovery_opened++;
    end
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  // Runs after the testbench's own $finish
  final begin
    $display("gate: R2 gate open in %0d of %0d cycles checked, %0d of them recovery cycles",
             opened, checked, recovery_opened);
    $display("gate: R2 register clocked at %0d edges after checked cycles, %0d edges in the whole run",
             edges_checked, gclk_edges);
    if (mismatches == 0 && (opened == 0 || opened == checked)) begin
      mismatches++;
      first_mismatch = "the gate was never seen both open and closed";
      $error("GATE MISMATCH: %s", first_mismatch);
    end
    if (mismatches == 0 && $test$plusargs("gate_recovery") && recovery_opened == 0) begin
      mismatches++;
      first_mismatch = "the run held no recovery cycle with a group in R1";
      $error("GATE MISMATCH: %s", first_mismatch);
    end
    if (mismatches != 0) begin
      $display("GATE FAIL: %0d mismatches, first at %s", mismatches, first_mismatch);
    end else begin
      $display("GATE PASS");
    end
  end

endmodule
