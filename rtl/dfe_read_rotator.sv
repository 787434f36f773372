module dfe_read_rotator
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [ENGINES-1:0][FEEDER_WORD_BITS-1:0] bank_read_data,
  input  logic select_a,
  input  logic active_a,
  input  logic [1:0] rotate_a_low,
  input  logic [FEEDER_BANK_BITS-5:0] rotate_a_high,
  input  logic active_b,
  input  logic [1:0] rotate_b,
  input  logic zero_b,
  output logic [ENGINES-1:0][FEEDER_ENGINE_BITS-1:0] engine_sample
);

  localparam int HIGH_CHOICES = (ENGINES + 15) / 16;

  // symbol time and the steps of 16 banks in one four-way select: pick[2m + t] takes symbol time t from bank i + 16m
  logic [2*HIGH_CHOICES-1:0] high_pick;

  for (genvar m = 0; m < HIGH_CHOICES; m++) begin : high_decode
    assign high_pick[2*m] = ~select_a & rotate_a_high == (FEEDER_BANK_BITS - 4)'(m);
    assign high_pick[2*m+1] = select_a & rotate_a_high == (FEEDER_BANK_BITS - 4)'(m);
  end

  logic [ENGINES-1:0][FEEDER_ENGINE_BITS-1:0] picked;

  for (genvar i = 0; i < ENGINES; i++) begin : pick
    logic [2*HIGH_CHOICES:0][FEEDER_ENGINE_BITS-1:0] partial;

    assign partial[0] = '0;

    for (genvar v = 0; v < 2 * HIGH_CHOICES; v++) begin : choice
      assign partial[v+1] = partial[v] | ({FEEDER_ENGINE_BITS{high_pick[v]}} & bank_read_data[(i + 16 * (v / 2)) % ENGINES][(v % 2)*FEEDER_ENGINE_BITS +: FEEDER_ENGINE_BITS]);
    end

    assign picked[i] = partial[2*HIGH_CHOICES];
  end

  // steps of one bank, at the banks
  logic [3:0] low_pick;
  logic [ENGINES-1:0][FEEDER_ENGINE_BITS-1:0] first_sample;

  for (genvar v = 0; v < 4; v++) begin : low_decode
    assign low_pick[v] = rotate_a_low == 2'(v);
  end

  dfe_rotate_stage #(
    .COUNT(ENGINES),
    .WIDTH(FEEDER_ENGINE_BITS),
    .STEP(1)
  ) first_stage (
    .data_in(picked),
    .pick(low_pick),
    .data_out(first_sample)
  );

  logic middle_clk;
  logic [ENGINES-1:0][FEEDER_ENGINE_BITS-1:0] middle_sample;

  dfe_clock_gate middle_gate (
    .clk(clk),
    .enable(active_a),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_sample <= first_sample;
  end

  // steps of four banks, towards the tiles
  logic [3:0] last_pick;
  logic [ENGINES-1:0][FEEDER_ENGINE_BITS-1:0] last_sample;

  for (genvar v = 0; v < 4; v++) begin : last_decode
    assign last_pick[v] = rotate_b == 2'(v);
  end

  dfe_rotate_stage #(
    .COUNT(ENGINES),
    .WIDTH(FEEDER_ENGINE_BITS),
    .STEP(4)
  ) last_stage (
    .data_in(middle_sample),
    .pick(last_pick),
    .data_out(last_sample)
  );

  // engine 0 warms up on zero samples in the first frame after reset, because the banks are not cleared
  logic output_clk;

  dfe_clock_gate output_gate (
    .clk(clk),
    .enable(active_b),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    engine_sample[0] <= zero_b ? '0 : last_sample[0];
    engine_sample[ENGINES-1:1] <= last_sample[ENGINES-1:1];
  end

endmodule
