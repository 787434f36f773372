// the kit's model ORs a write into the word, so this one writes only the bits that wmask_in selects
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0] raddr_in,
  input  logic ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0] waddr_in,
  input  logic wen_in,
  input  logic [45:0] wmask_in,
  input  logic rclk,
  input  logic wclk
);

  logic [45:0] memory [32];

  // an unknown enable or address corrupts the whole array
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < 32; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The check of a read and a write of one word at one edge stands in the bank wrappers (dfe_ram_in, dfe_ram_out),
  // which see the ungated clock: with gated pins this model sees an edge only with an access.

endmodule
