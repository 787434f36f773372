module dfe_gate_check
  import dfe_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic in_start
);

  timeunit 1ns;
  timeprecision 1ps;

  // position 79 leaves the error stage at the end of clock t0+83
  localparam int ERROR_STAGE = 4;
  localparam int WINDOW = BLOCK - 1 + ERROR_STAGE;

  logic [TILE_ENGINES-1:0] gate_enable;

  for (genvar e = 0; e < TILE_ENGINES; e++) begin : probe
    assign gate_enable[e] = engine[e].core.clock_gate.enable;
  end

  bit known;
  bit reset_low;
  int window_left;
  logic [TILE_ENGINES-1:0] expected;

  assign expected = {TILE_ENGINES{in_start || window_left > 0}};

  // Every input of the tile changes at the rising edge, so the falling edge
  // sees the enables that the next rising edge latches.
  always @(negedge clk) begin
    if (known && gate_enable != expected) begin
      $error("engine gate enables %b, expected %b (in_start %b, %0d clocks of the window left)",
             gate_enable, expected, in_start, window_left);
    end

    // reset acts at the edge after the clock in which rst_n is low
    if (reset_low) begin
      known <= 1;
      window_left <= 0;
    end else if (in_start) begin
      window_left <= WINDOW;
    end else if (window_left > 0) begin
      window_left <= window_left - 1;
    end
    reset_low <= rst_n == 1'b0;
  end

endmodule

bind dfe_tile dfe_gate_check engine_gate_check (
  .clk(clk),
  .rst_n(rst_n),
  .in_start(in_start)
);
