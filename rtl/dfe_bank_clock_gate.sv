// Kept apart from dfe_clock_gate, because the top's clock stage finds the bank gates by this wrapper and drives
// each macro pin from the gate through a buffer of its own.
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
