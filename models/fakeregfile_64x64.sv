module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0] raddr_in,
  input  logic ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0] waddr_in,
  input  logic wen_in,
  input  logic [63:0] wmask_in,
  input  logic rclk,
  input  logic wclk
);

  logic [63:0] memory [64];

  // write: masked bits only
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read: one clock of latency, held between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The check of a read and a write of one word at one edge stands in the bank wrappers (dfe_ram_in, dfe_ram_out),
  // which see the ungated clock: with gated pins this model sees an edge only with an access.

endmodule
