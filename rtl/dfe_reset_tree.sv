module dfe_reset_tree
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic collector_rst_n,
  output logic reg_rst_n
);

  // port register, which also resets the feeder and the output port registers
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // second stage, one register per destination
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{port_rst_n}};
    collector_rst_n <= port_rst_n;
    reg_rst_n <= port_rst_n;
  end

endmodule
