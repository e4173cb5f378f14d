// Clock gate wrapper
module clock_gate (
  input  logic clk,
  // The cell model's latch lists its enable, which Verilator's style check reports as an
  // asynchronous use. The wrapper stays out of line, so the report falls on this port only.
  /* verilator lint_off SYNCASYNCNET */
  input  logic enable,
  /* verilator lint_on SYNCASYNCNET */
  input  logic test_enable,
  output logic gclk
);
  /* verilator no_inline_module */

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
