module dfe_lms
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic clear,
  input  logic sum_enable,
  input  logic count_enable,
  input  logic [4:0] select,
  input  logic [TILE_ENGINES-1:0][COEFS-1:0][1:0] contribution,
  output logic [LMS_BITS-1:0] count_value
);

  localparam int DELTA_BITS = $clog2(TILE_ENGINES + 1) + 1;

  logic sum_clk;
  logic counter_clk;
  logic [COEFS-1:0][LMS_BITS-1:0] counters;

  dfe_clock_gate sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  dfe_clock_gate counter_gate (
    .clk(clk),
    .enable(reset | clear | count_enable),
    .test_enable(test_enable),
    .gated_clk(counter_clk)
  );

  for (genvar k = 0; k < COEFS; k++) begin : coefficient
    logic [TILE_ENGINES:0][DELTA_BITS-1:0] partial_total;
    logic [DELTA_BITS-1:0] delta;
    logic [LMS_BITS:0] sum;
    logic overflow;
    logic [LMS_BITS-1:0] saturated;
    logic [LMS_BITS-1:0] counter;

    // sum over the engines
    assign partial_total[0] = '0;

    for (genvar e = 0; e < TILE_ENGINES; e++) begin : engine
      assign partial_total[e+1] = partial_total[e] + DELTA_BITS'($signed(contribution[e][k]));
    end

    assign sum = {counter[LMS_BITS-1], counter} + (LMS_BITS + 1)'($signed(delta));
    assign overflow = sum[LMS_BITS] != sum[LMS_BITS-1];
    assign saturated = overflow ? {sum[LMS_BITS], {(LMS_BITS-1){~sum[LMS_BITS]}}} : sum[LMS_BITS-1:0];

    always_ff @(posedge sum_clk) begin
      delta <= partial_total[TILE_ENGINES];
    end

    // a clear in the same clock as a count wins
    always_ff @(posedge counter_clk) begin
      if (reset | clear) begin
        counter <= '0;
      end else begin
        counter <= saturated;
      end
    end

    assign counters[k] = counter;
  end

  // read port
  always_ff @(posedge clk) begin
    if (select < 5'(COEFS)) begin
      count_value <= counters[select];
    end else begin
      count_value <= '0;
    end
  end

endmodule
