// -----------------------------------------------------------------------------
// rri_sram_ckpt.sv  32x46 checkpoint macro wrapper
// -----------------------------------------------------------------------------

module rri_sram_ckpt (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic gclk;

  // The macro's Liberty charges its clock pin on every edge, so the clock
  // stops in the cycles without an access
  rri_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_32x46 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
