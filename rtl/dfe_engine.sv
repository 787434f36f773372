module dfe_engine
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic [LANES*SAMPLE_BITS-1:0] sample,
  input  logic history_2_valid,
  input  logic history_3_valid,
  input  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c1_tables,
  input  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c2_tables,
  input  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c3_tables,
  input  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] lower_n1_tables,
  input  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] lower_n2_tables,
  input  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] upper_n1_tables,
  input  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] upper_n2_tables,
  input  logic [LANES-1:0][3:0][TILE_TARGET_BITS-1:0] target_tables,
  input  logic [LANES-1:0][2:0][3:0][TILE_CONSTANT_BITS-1:0] slicer_constants,
  output logic [LANES*DECISION_BITS-1:0] decision,
  output logic [COEFS-1:0][1:0] contribution
);

  function automatic logic [1:0] correlate(
    input logic [1:0] error_sign,
    input logic positive
  );
    correlate = positive ? error_sign : 2'b00 - error_sign;
  endfunction

  logic gated_clk;

  dfe_clock_gate clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // sample boundary register
  logic [LANES*SAMPLE_BITS-1:0] sample_q;

  always_ff @(posedge gated_clk) begin
    sample_q <= sample;
  end

  // lane slices
  logic [LANES-1:0][1:0] level;
  logic [LANES-1:0][1:0] code;
  logic [LANES-1:0][1:0] error_sign;
  logic [LANES-1:0][3:1] history_positive;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [1:0] lower_level;
    logic [1:0] upper_level;
    logic [1:0] lower_code;
    logic [1:0] upper_code;

    if (l > 0) begin : lower
      assign lower_level = level[l-1];
      assign lower_code = code[l-1];
    end else begin : no_lower
      assign lower_level = 2'b00;
      assign lower_code = 2'b00;
    end

    if (l < LANES - 1) begin : upper
      assign upper_level = level[l+1];
      assign upper_code = code[l+1];
    end else begin : no_upper
      assign upper_level = 2'b00;
      assign upper_code = 2'b00;
    end

    dfe_lane slice (
      .clk(gated_clk),
      .sample(sample_q[l*SAMPLE_BITS +: SAMPLE_BITS]),
      .history_2_valid(history_2_valid),
      .history_3_valid(history_3_valid),
      .c1_table(c1_tables[l]),
      .c2_table(c2_tables[l]),
      .c3_table(c3_tables[l]),
      .lower_n1_table(lower_n1_tables[l]),
      .lower_n2_table(lower_n2_tables[l]),
      .upper_n1_table(upper_n1_tables[l]),
      .upper_n2_table(upper_n2_tables[l]),
      .target_table(target_tables[l]),
      .slicer_constants(slicer_constants[l]),
      .lower_level(lower_level),
      .upper_level(upper_level),
      .lower_code(lower_code),
      .upper_code(upper_code),
      .level(level[l]),
      .code(code[l]),
      .decision(decision[l*DECISION_BITS +: DECISION_BITS]),
      .error_sign(error_sign[l]),
      .history_positive(history_positive[l])
    );
  end

  // LMS contributions in coefficient order
  for (genvar l = 0; l < LANES; l++) begin : lane_lms
    localparam int BASE = (l == 0) ? 0 : 7 * l - 2;
    localparam int UPPER = (l == 0) ? BASE + 3 : BASE + 5;

    for (genvar j = 1; j <= 3; j++) begin : own
      assign contribution[BASE + j - 1] = correlate(error_sign[l], history_positive[l][j]);
    end

    if (l > 0) begin : lower
      for (genvar j = 1; j <= 2; j++) begin : delay
        assign contribution[BASE + 2 + j] = correlate(error_sign[l], history_positive[l-1][j]);
      end
    end

    if (l < LANES - 1) begin : upper
      for (genvar j = 1; j <= 2; j++) begin : delay
        assign contribution[UPPER + j - 1] = correlate(error_sign[l], history_positive[l+1][j]);
      end
    end
  end

endmodule
