module dfe_output_rotator
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic capture_enable,
  input  logic bank_enable,
  input  logic [ENGINES-1:0][COLLECTOR_SLOT_BITS-1:0] decisions,
  input  logic [COLLECTOR_WORD_INDEX_BITS-1:0] word,
  output logic [ENGINES-1:0][COLLECTOR_SLOT_BITS-1:0] bank_data
);

  // input registers
  logic capture_clk;
  logic [ENGINES-1:0][COLLECTOR_SLOT_BITS-1:0] captured;

  dfe_clock_gate capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= decisions;
  end

  // engine e writes word w of its row into bank (13 e + w) mod E
  logic [COLLECTOR_WORD_INDEX_BITS:0][ENGINES-1:0][COLLECTOR_SLOT_BITS-1:0] stage;

  for (genvar e = 0; e < ENGINES; e++) begin : spread
    assign stage[0][(COLLECTOR_ROW_WORDS * e) % ENGINES] = captured[e];
  end

  for (genvar i = 0; i < COLLECTOR_WORD_INDEX_BITS; i++) begin : shift
    for (genvar b = 0; b < ENGINES; b++) begin : bank
      localparam int SOURCE = (b + ENGINES - ((1 << i) % ENGINES)) % ENGINES;
      assign stage[i+1][b] = word[i] ? stage[i][SOURCE] : stage[i][b];
    end
  end

  // output registers at the bank inputs
  logic bank_clk;

  dfe_clock_gate bank_gate (
    .clk(clk),
    .enable(bank_enable),
    .test_enable(test_enable),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_data <= stage[COLLECTOR_WORD_INDEX_BITS];
  end

endmodule
