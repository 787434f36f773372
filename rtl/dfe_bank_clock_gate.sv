// The clock gate of one bank clock pin (Architecture, section Bank clocks). It is a wrapper of its own, apart from
// the register gates of dfe_clock_gate, because the top's clock stage treats it apart: the tree's bank tap drives the
// gate's clock pin, and a buffer chain of the clock stage runs from the gate's output to the macro pin, so that a
// strong buffer drives the pin. The gate opens in exactly the clocks whose access enable was high at the rising
// edge, and the test enable opens it in every clock.
module dfe_bank_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
