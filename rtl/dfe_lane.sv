module dfe_lane
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic history_2_valid,
  input  logic history_3_valid,
  input  logic [3:0][TILE_TERM_BITS-1:0] c1_table,
  input  logic [3:0][TILE_TERM_BITS-1:0] c2_table,
  input  logic [3:0][TILE_TERM_BITS-1:0] c3_table,
  input  logic [3:0][TILE_TERM_BITS-1:0] lower_n1_table,
  input  logic [3:0][TILE_TERM_BITS-1:0] lower_n2_table,
  input  logic [3:0][TILE_TERM_BITS-1:0] upper_n1_table,
  input  logic [3:0][TILE_TERM_BITS-1:0] upper_n2_table,
  input  logic [3:0][TILE_TARGET_BITS-1:0] target_table,
  input  logic [2:0][3:0][TILE_CONSTANT_BITS-1:0] slicer_constants,
  input  logic [1:0] lower_level,
  input  logic [1:0] upper_level,
  input  logic [1:0] lower_code,
  input  logic [1:0] upper_code,
  output logic [1:0] level,
  output logic [1:0] code,
  output logic [DECISION_BITS-1:0] decision,
  output logic [1:0] error_sign,
  output logic [3:1] history_positive
);

  localparam int SUM_BITS = LEVEL_BITS + 2;
  localparam int COMPARE_BITS = SUM_BITS + 1;

  // table entries are in level order, -3 to +3
  function automatic logic [TILE_TERM_BITS-1:0] term_at_level(
    input logic [3:0][TILE_TERM_BITS-1:0] entries,
    input logic [1:0] index
  );
    term_at_level = index[1] ? (index[0] ? entries[3] : entries[2]) : (index[0] ? entries[1] : entries[0]);
  endfunction

  function automatic logic bit_at_level(
    input logic [3:0] entries,
    input logic [1:0] index
  );
    bit_at_level = index[1] ? (index[0] ? entries[3] : entries[2]) : (index[0] ? entries[1] : entries[0]);
  endfunction

  function automatic logic [TILE_TERM_BITS-1:0] term_at_code(
    input logic [3:0][TILE_TERM_BITS-1:0] entries,
    input logic [1:0] gray
  );
    term_at_code = gray[1] ? (gray[0] ? entries[2] : entries[3]) : (gray[0] ? entries[1] : entries[0]);
  endfunction

  function automatic logic [TILE_TARGET_BITS-1:0] target_at_code(
    input logic [3:0][TILE_TARGET_BITS-1:0] entries,
    input logic [1:0] gray
  );
    target_at_code = gray[1] ? (gray[0] ? entries[2] : entries[3]) : (gray[0] ? entries[1] : entries[0]);
  endfunction

  // carry into the top bit of a + b, formed as a parallel prefix to keep the compare shallow
  function automatic logic top_carry(
    input logic [COMPARE_BITS-2:0] a,
    input logic [COMPARE_BITS-2:0] b
  );
    logic [COMPARE_BITS-2:0] generated;
    logic [COMPARE_BITS-2:0] propagated;

    generated = a & b;
    propagated = a | b;
    for (int span = 1; span < COMPARE_BITS - 1; span = span * 2) begin
      for (int i = COMPARE_BITS - 2; i >= span; i--) begin
        generated[i] = generated[i] | (propagated[i] & generated[i-span]);
        propagated[i] = propagated[i] & propagated[i-span];
      end
    end
    top_carry = generated[COMPARE_BITS-2];
  endfunction

  function automatic logic [LEVEL_BITS-1:0] saturate(
    input logic [SUM_BITS-1:0] value
  );
    logic sign;
    logic in_range;

    sign = value[SUM_BITS-1];
    in_range = value[SUM_BITS-1:LEVEL_BITS-1] == {(SUM_BITS-LEVEL_BITS+1){sign}};
    saturate = in_range ? value[LEVEL_BITS-1:0] : {sign, {(LEVEL_BITS-1){~sign}}};
  endfunction

  logic [LEVEL_BITS-1:0] presum;
  logic [1:0] code_previous;
  logic [SUM_BITS-1:0] loop_sum;
  logic [TILE_TERM_BITS-1:0] c1_product;
  logic [LEVEL_BITS-1:0] equalized;
  logic [TILE_TARGET_BITS-1:0] target_product;
  logic [3:0] positive_chain;

  // pre-sum of the next position
  logic signed [TILE_TERM_BITS-1:0] c2_term;
  logic signed [TILE_TERM_BITS-1:0] c3_term;
  logic signed [TILE_TERM_BITS-1:0] lower_n2_term;
  logic signed [TILE_TERM_BITS-1:0] upper_n2_term;
  logic signed [SUM_BITS-1:0] presum_total;

  assign c2_term = history_2_valid ? term_at_code(c2_table, code) : '0;
  assign c3_term = history_3_valid ? term_at_code(c3_table, code_previous) : '0;
  assign lower_n2_term = history_2_valid ? term_at_code(lower_n2_table, lower_code) : '0;
  assign upper_n2_term = history_2_valid ? term_at_code(upper_n2_table, upper_code) : '0;

  assign presum_total = SUM_BITS'($signed({sample, 2'b00}))
                      + SUM_BITS'(c2_term)
                      + SUM_BITS'(c3_term)
                      + SUM_BITS'(lower_n2_term)
                      + SUM_BITS'(upper_n2_term);

  // neighbor first postcursors added to P in carry-save form
  logic [COMPARE_BITS-1:0] presum_wide;
  logic [COMPARE_BITS-1:0] lower_wide;
  logic [COMPARE_BITS-1:0] upper_wide;
  logic [COMPARE_BITS-1:0] partial_sum;
  logic [COMPARE_BITS-2:0] partial_majority;
  logic [COMPARE_BITS-1:0] partial_carry;

  assign presum_wide = COMPARE_BITS'($signed(presum));
  assign lower_wide = COMPARE_BITS'($signed(term_at_level(lower_n1_table, lower_level)));
  assign upper_wide = COMPARE_BITS'($signed(term_at_level(upper_n1_table, upper_level)));
  assign partial_sum = presum_wide ^ lower_wide ^ upper_wide;
  assign partial_majority = (presum_wide[COMPARE_BITS-2:0] & lower_wide[COMPARE_BITS-2:0])
                          | (presum_wide[COMPARE_BITS-2:0] & upper_wide[COMPARE_BITS-2:0])
                          | (lower_wide[COMPARE_BITS-2:0] & upper_wide[COMPARE_BITS-2:0]);
  assign partial_carry = {partial_majority, 1'b0};

  // speculative compares against T + c1 v
  logic [2:0][3:0] met;
  logic [2:0] selected;
  logic [1:0] next_level;

  for (genvar t = 0; t < 3; t++) begin : threshold
    for (genvar v = 0; v < 4; v++) begin : candidate
      logic [COMPARE_BITS-1:0] constant_inverted;
      logic [COMPARE_BITS-1:0] difference_sum;
      logic [COMPARE_BITS-2:0] difference_majority;
      logic [COMPARE_BITS-1:0] difference_carry;

      assign constant_inverted = ~COMPARE_BITS'($signed(slicer_constants[t][v]));
      assign difference_sum = partial_sum ^ partial_carry ^ constant_inverted;
      assign difference_majority = (partial_sum[COMPARE_BITS-2:0] & partial_carry[COMPARE_BITS-2:0])
                                 | (partial_sum[COMPARE_BITS-2:0] & constant_inverted[COMPARE_BITS-2:0])
                                 | (partial_carry[COMPARE_BITS-2:0] & constant_inverted[COMPARE_BITS-2:0]);

      // the +1 that completes the negated constant rides in the free carry bit 0
      assign difference_carry = {difference_majority, 1'b1};
      assign met[t][v] = ~(difference_sum[COMPARE_BITS-1] ^ difference_carry[COMPARE_BITS-1]
                           ^ top_carry(difference_sum[COMPARE_BITS-2:0], difference_carry[COMPARE_BITS-2:0]));
    end

    assign selected[t] = bit_at_level(met[t], level);
  end

  assign next_level = 2'(selected[0]) + 2'(selected[1]) + 2'(selected[2]);

  // error after the loop
  logic [SUM_BITS-1:0] loop_total;
  logic [SUM_BITS-1:0] equalized_total;
  logic [TILE_TARGET_BITS-1:0] error;

  assign loop_total = partial_sum[SUM_BITS-1:0] + partial_carry[SUM_BITS-1:0];
  assign equalized_total = loop_sum - SUM_BITS'($signed(c1_product));
  assign error = TILE_TARGET_BITS'($signed(equalized)) - target_product;

  always_ff @(posedge clk) begin
    presum <= saturate(presum_total);

    // level feeds the loop alone and every other user takes the Gray copy, so the loop registers stay lightly loaded
    level <= next_level;
    code <= {next_level[1], next_level[1] ^ next_level[0]};
    code_previous <= code;
    loop_sum <= loop_total;
    c1_product <= term_at_code(c1_table, code);

    equalized <= saturate(equalized_total);
    target_product <= target_at_code(target_table, code);
    decision <= code;

    error_sign <= {error[TILE_TARGET_BITS-1], |error};
    positive_chain <= {positive_chain[2:0], code_previous[1]};
  end

  assign history_positive = positive_chain[3:1];

endmodule
