// -----------------------------------------------------------------------------
// rri_clock_gate.sv  Integrated clock gate with test enable
// -----------------------------------------------------------------------------

module rri_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The kit cell is instantiated so that simulation sees its latch timing
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
