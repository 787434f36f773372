module dfe_output_aligner
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic test_enable,
  input  logic data_valid,
  input  logic [COLLECTOR_BANK_BITS-1:0] data_first_bank,
  input  logic [2:0] data_carry,
  input  logic [2:0] data_row_end,
  input  logic [ENGINES-1:0][COLLECTOR_WORD_BITS-1:0] bank_data,
  output logic out_valid,
  output logic [OUT_BITS-1:0] out_data
);

  localparam int GROUP = COLLECTOR_GROUP_WORDS;
  localparam int RAW_SLOTS = GROUP * COLLECTOR_SLOTS;
  localparam int CARRY_SLOTS = COLLECTOR_SLOTS - 1;
  localparam int ALIGNED_SLOTS = SYMBOLS_PER_WORD + CARRY_SLOTS;
  localparam int PAD = GROUP - 1;

  // gather words first_bank to first_bank + 5, largest shift first so that each stage keeps fewer banks
  logic [COLLECTOR_BANK_BITS:0][ENGINES-1:0][COLLECTOR_WORD_BITS-1:0] stage;

  assign stage[0] = bank_data;

  for (genvar i = 0; i < COLLECTOR_BANK_BITS; i++) begin : shift
    localparam int BIT = COLLECTOR_BANK_BITS - 1 - i;
    for (genvar b = 0; b < ENGINES; b++) begin : bank
      localparam int SOURCE = (b + (1 << BIT)) % ENGINES;
      assign stage[i+1][b] = data_first_bank[BIT] ? stage[i][SOURCE] : stage[i][b];
    end
  end

  logic gather_clk;
  logic [GROUP-1:0][COLLECTOR_WORD_BITS-1:0] gathered;
  logic gather_valid;
  logic [2:0] gather_carry;
  logic [2:0] gather_row_end;

  dfe_clock_gate gather_gate (
    .clk(clk),
    .enable(data_valid),
    .test_enable(test_enable),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gathered <= stage[COLLECTOR_BANK_BITS][GROUP-1:0];
    gather_carry <= data_carry;
    gather_row_end <= data_row_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= data_valid;
    end
  end

  // slots of the group, padded below so that every shifted index exists
  logic [PAD+RAW_SLOTS-1:0][COLLECTOR_SLOT_BITS-1:0] padded;

  assign padded[PAD-1:0] = '0;

  for (genvar m = 0; m < GROUP; m++) begin : slots
    for (genvar s = 0; s < COLLECTOR_SLOTS; s++) begin : slot
      assign padded[PAD + COLLECTOR_SLOTS*m + s] = gathered[m][COLLECTOR_SLOT_BITS*s +: COLLECTOR_SLOT_BITS];
    end
  end

  // the carried slots come first, then the group without the empty slot at its row end
  logic [5:0] empty_slot;
  logic [CARRY_SLOTS-1:0][COLLECTOR_SLOT_BITS-1:0] carried;
  logic [ALIGNED_SLOTS-1:0][COLLECTOR_SLOT_BITS-1:0] aligned;

  assign empty_slot = (gather_row_end < 3'(GROUP)) ? 6'(COLLECTOR_SLOTS * gather_row_end + CARRY_SLOTS) : 6'(RAW_SLOTS + 1);

  for (genvar p = 0; p < ALIGNED_SLOTS; p++) begin : aligned_slot
    logic past_empty;
    logic [2:0] offset;
    logic [COLLECTOR_SLOT_BITS-1:0] shifted;

    assign past_empty = 6'(p) >= 6'(gather_carry) + empty_slot;
    assign offset = gather_carry + 3'd1 - 3'(past_empty);

    always_comb begin
      shifted = '0;
      for (int k = 0; k < GROUP; k++) begin
        if (offset == 3'(k)) begin
          shifted = padded[PAD + p + 1 - k];
        end
      end
    end

    if (p < CARRY_SLOTS) begin : carry_slot
      assign aligned[p] = (3'(p) < gather_carry) ? carried[p] : shifted;
    end else begin : group_slot
      assign aligned[p] = shifted;
    end
  end

  // output registers
  logic output_clk;

  dfe_clock_gate output_gate (
    .clk(clk),
    .enable(gather_valid),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  // lane l of the port carries symbol s at bits 50l + 2s
  logic [OUT_BITS-1:0] lane_order;

  for (genvar l = 0; l < LANES; l++) begin : lane
    for (genvar s = 0; s < SYMBOLS_PER_WORD; s++) begin : symbol
      assign lane_order[(SYMBOLS_PER_WORD*l + s)*DECISION_BITS +: DECISION_BITS] = aligned[s][DECISION_BITS*l +: DECISION_BITS];
    end
  end

  always_ff @(posedge output_clk) begin
    carried <= aligned[ALIGNED_SLOTS-1:SYMBOLS_PER_WORD];
    out_data <= lane_order;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= gather_valid;
    end
  end

endmodule
