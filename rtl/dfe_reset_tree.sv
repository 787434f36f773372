module dfe_reset_tree
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic feeder_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic collector_rst_n,
  output logic reg_rst_n
);

  // port register, which also resets the output port registers
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // The feeder has a port register of its own, with the same timing, so that it can stand near the feeder. From
  // the port register at the south edge the reset reached the enables of the feeder's clock gates 71.3 ps late
  // after global route (run M3).
  always_ff @(posedge clk) begin
    feeder_rst_n <= rst_n;
  end

  // Second stage, one register per destination. Synthesis would merge these equal registers into one flop, which
  // then drives every destination across the die, so the flow keeps them apart (synth_keep_registers).
  for (genvar tile = 0; tile < TILES; tile++) begin : tile_reset
    always_ff @(posedge clk) begin
      tile_rst_n[tile] <= port_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    collector_rst_n <= port_rst_n;
  end

  always_ff @(posedge clk) begin
    reg_rst_n <= port_rst_n;
  end

endmodule
