module dfe_ram_out
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [COLLECTOR_ADDRESS_BITS-1:0] read_address,
  output logic [COLLECTOR_WORD_BITS-1:0] read_data,
  input  logic write_enable,
  input  logic [COLLECTOR_ADDRESS_BITS-1:0] write_address,
  input  logic [COLLECTOR_SLOTS-1:0] write_slot,
  input  logic [COLLECTOR_SLOT_BITS-1:0] write_data
);

  localparam int SPARE_BITS = OUT_BANK_BITS - COLLECTOR_WORD_BITS;

  // the slot is chosen by the mask, so the data is the same in every slot
  logic [OUT_BANK_BITS-1:0] macro_write_data;
  logic [OUT_BANK_BITS-1:0] macro_write_mask;
  logic [OUT_BANK_BITS-1:0] macro_read_data;
  logic [SPARE_BITS-1:0] unused_read_bits;

  assign macro_write_data = {{SPARE_BITS{1'b0}}, {COLLECTOR_SLOTS{write_data}}};

  always_comb begin
    macro_write_mask = '0;
    for (int slot = 0; slot < COLLECTOR_SLOTS; slot++) begin
      macro_write_mask[slot*COLLECTOR_SLOT_BITS +: COLLECTOR_SLOT_BITS] = {COLLECTOR_SLOT_BITS{write_slot[slot]}};
    end
  end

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

  fakeregfile_32x46 macro (
    .rdata_out(macro_read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .wdata_in(macro_write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in(macro_write_mask),
    .rclk(read_clock),
    .wclk(write_clock)
  );

  assign read_data = macro_read_data[COLLECTOR_WORD_BITS-1:0];
  assign unused_read_bits = macro_read_data[OUT_BANK_BITS-1:COLLECTOR_WORD_BITS];

`ifndef SYNTHESIS
  // every slot must be read between two writes, which checks the margin between frame F and F+2
  logic [OUT_BANK_WORDS-1:0][COLLECTOR_SLOTS-1:0] unread;

  always_ff @(posedge clk) begin
    if (reset) begin
      unread <= '0;
    end else begin
      if (read_enable) begin
        unread[read_address] <= '0;
      end
      if (write_enable) begin
        unread[write_address] <= unread[write_address] | write_slot;
      end
    end
  end

  // A simulation may start from any state, so the check waits for the first reset to clear the flags.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !reset && write_enable) begin
      assert ((unread[write_address] & write_slot) == '0);
    end
  end

  // A read and a write of one word in one clock race in the macro. The check stands here and not in the macro's
  // model, because the gated pins rise only with an access, so the model would never see an idle edge of its own.
  always_ff @(posedge clk) begin
    if (checking && !reset && read_enable && write_enable) begin
      assert (read_address != write_address) else $error("%m: read and write of word %0d in one clock", write_address);
    end
  end
`endif

endmodule
