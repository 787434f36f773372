module dfe_ram_in
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [FEEDER_ADDRESS_BITS-1:0] write_address,
  input  logic [FEEDER_WORD_BITS-1:0] write_data,
  input  logic read_enable,
  input  logic [FEEDER_ADDRESS_BITS-1:0] read_address,
  output logic [FEEDER_WORD_BITS-1:0] read_data
);

  localparam int SPARE_BITS = IN_BANK_BITS - FEEDER_WORD_BITS;

  // the spare bits are masked off and never read
  logic [SPARE_BITS-1:0] unused_read_bits;

  // Each clock pin has a gate of its own, opened by exactly that pin's access; the read data holds between reads.
  // Reset clears both enables, so the gates are closed during reset, and scan_en opens them in mode shift.
  logic read_clock;
  logic write_clock;

  dfe_bank_clock_gate read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  dfe_bank_clock_gate write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  fakeregfile_64x64 macro (
    .rclk(read_clock),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out({unused_read_bits, read_data}),
    .wclk(write_clock),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in({{SPARE_BITS{1'b0}}, write_data}),
    .wmask_in({{SPARE_BITS{1'b0}}, {FEEDER_WORD_BITS{1'b1}}})
  );

`ifndef SYNTHESIS
  // every read of a word must come before it is written again, which checks the start delay against frame F + 2.
  // Columns 24 to 31 are read twice, by their own block and by the warm-up of the next one.
  logic [IN_BANK_WORDS-1:0][1:0] unread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      if (read_enable && unread[read_address] != 2'd0) begin
        unread[read_address] <= unread[read_address] - 2'd1;
      end
      if (write_enable) begin
        unread[write_address] <= write_address[FEEDER_COLUMN_BITS-1:0] >= FEEDER_COLUMN_BITS'(FRAME_COLUMNS - WARMUP / 2) ? 2'd2 : 2'd1;
      end
    end
  end

  // A simulation may start from any state, so the check waits for the first reset to clear the counts.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && write_enable) begin
      assert (unread[write_address] == 2'd0);
    end
  end

  // A read and a write of one word in one clock race in the macro. The check stands here and not in the macro's
  // model, because the gated pins rise only with an access, so the model would never see an idle edge of its own.
  always_ff @(posedge clk) begin
    if (checking && rst_n && read_enable && write_enable) begin
      assert (read_address != write_address) else $error("%m: read and write of word %0d in one clock", write_address);
    end
  end
`endif

endmodule
