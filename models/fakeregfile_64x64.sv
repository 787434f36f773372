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

  // a read and a write of one word at one edge is a race in the macro, so it is flagged. rclk and wclk are taken as
  // one clock. The check starts after two clocks without any access, so that the registers of a random start state,
  // which reset clears within two clocks, cannot trip it.
  bit armed;
  int quiet;

  initial begin
    armed = 1'b0;
    quiet = 0;
  end

  always @(posedge wclk) begin
    if (armed && wen_in === 1'b1 && ren_in === 1'b1) begin
      assert (waddr_in !== raddr_in) else $error("%m: read and write of word %0d at one edge", waddr_in);
    end
    if (wen_in === 1'b1 || ren_in === 1'b1) begin
      quiet <= 0;
    end else if (quiet < 2) begin
      quiet <= quiet + 1;
    end
    if (quiet == 2) begin
      armed <= 1'b1;
    end
  end

endmodule
