// -----------------------------------------------------------------------------
// rri_sram_rf.sv  64x64 register-file macro wrapper
// -----------------------------------------------------------------------------

module rri_sram_rf (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic read_gclk;
  logic write_gclk;

  // The macro's Liberty charges both clock pins on every edge, so each port's
  // clock stops in the cycles without an access
  rri_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rd_en),
    .test_en (test_en),
    .gclk    (read_gclk)
  );

  rri_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (test_en),
    .gclk    (write_gclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_gclk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_gclk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
