module dfe_tile
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic in_start,
  input  logic [TILE_SAMPLE_BITS-1:0] in_sample,
  input  logic [SET_BITS-1:0] in_set,
  input  logic in_lms_enable,
  input  logic in_lms_clear,
  input  logic [4:0] in_lms_select,
  output logic [LMS_BITS-1:0] out_lms_count,
  output logic [TILE_DECISION_BITS-1:0] out_decision
);

  localparam int POSITION_BITS = $clog2(BLOCK);
  localparam int ENGINE_SAMPLE_BITS = LANES * SAMPLE_BITS;
  localparam int ENGINE_DECISION_BITS = LANES * DECISION_BITS;

  // scan chains are stitched by the flow after placement
  assign scan_out = '0;

  // boundary registers
  logic reset;
  logic start;
  logic lms_enable;
  logic lms_clear;
  logic [4:0] lms_select;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    lms_select <= in_lms_select;
    if (reset) begin
      start <= 1'b0;
      lms_enable <= 1'b0;
      lms_clear <= 1'b0;
    end else begin
      start <= in_start;
      lms_enable <= in_lms_enable;
      lms_clear <= in_lms_clear;
    end
  end

  // frame sequence
  logic start_1;
  logic start_2;
  logic running;
  logic [POSITION_BITS-1:0] position;
  logic presum_active;
  logic presum_decided;
  logic loop_active;
  logic output_active;
  logic error_active;
  logic decided_loop;
  logic decided_output;
  logic decided_error;
  logic decided_sum;
  logic decided_count;

  assign presum_active = start | running;
  assign presum_decided = running & (position >= POSITION_BITS'(WARMUP));

  always_ff @(posedge clk) begin
    if (reset) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      running <= 1'b0;
      position <= '0;
      loop_active <= 1'b0;
      output_active <= 1'b0;
      error_active <= 1'b0;
      decided_loop <= 1'b0;
      decided_output <= 1'b0;
      decided_error <= 1'b0;
      decided_sum <= 1'b0;
      decided_count <= 1'b0;
    end else begin
      start_1 <= start;
      start_2 <= start_1;
      running <= start | (running & (position != POSITION_BITS'(BLOCK - 1)));
      if (start) begin
        position <= POSITION_BITS'(1);
      end else if (running) begin
        position <= position + POSITION_BITS'(1);
      end
      loop_active <= presum_active;
      output_active <= loop_active;
      error_active <= output_active;
      decided_loop <= presum_decided;
      decided_output <= decided_loop;
      decided_error <= decided_output;
      decided_sum <= decided_error;
      decided_count <= decided_sum;
    end
  end

  // history before position 0 counts as zero
  logic history_2_valid;
  logic history_3_valid;

  assign history_2_valid = ~(start | start_1);
  assign history_3_valid = ~(start | start_1 | start_2);

  // in_start opens the engine gates one clock early so that the sample registers take position 0
  logic engine_enable;

  assign engine_enable = in_start | presum_active | loop_active | output_active | error_active;

  // active set and constants
  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c1_tables;
  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c2_tables;
  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c3_tables;
  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] lower_n1_tables;
  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] lower_n2_tables;
  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] upper_n1_tables;
  logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] upper_n2_tables;
  logic [LANES-1:0][3:0][TILE_TARGET_BITS-1:0] target_tables;
  logic [LANES-1:0][2:0][3:0][TILE_CONSTANT_BITS-1:0] slicer_constants;

  dfe_active_set active_set (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .load_set(in_start),
    .set(in_set),
    .load_position0(start),
    .load_constants(start_1),
    .c1_tables(c1_tables),
    .c2_tables(c2_tables),
    .c3_tables(c3_tables),
    .lower_n1_tables(lower_n1_tables),
    .lower_n2_tables(lower_n2_tables),
    .upper_n1_tables(upper_n1_tables),
    .upper_n2_tables(upper_n2_tables),
    .target_tables(target_tables),
    .slicer_constants(slicer_constants)
  );

  // engines
  logic [TILE_ENGINES-1:0][COEFS-1:0][1:0] contribution;

  for (genvar e = 0; e < TILE_ENGINES; e++) begin : engine
    dfe_engine core (
      .clk(clk),
      .enable(engine_enable),
      .test_enable(scan_en),
      .sample(in_sample[e*ENGINE_SAMPLE_BITS +: ENGINE_SAMPLE_BITS]),
      .history_2_valid(history_2_valid),
      .history_3_valid(history_3_valid),
      .c1_tables(c1_tables),
      .c2_tables(c2_tables),
      .c3_tables(c3_tables),
      .lower_n1_tables(lower_n1_tables),
      .lower_n2_tables(lower_n2_tables),
      .upper_n1_tables(upper_n1_tables),
      .upper_n2_tables(upper_n2_tables),
      .target_tables(target_tables),
      .slicer_constants(slicer_constants),
      .decision(out_decision[e*ENGINE_DECISION_BITS +: ENGINE_DECISION_BITS]),
      .contribution(contribution[e])
    );
  end

  // LMS counters
  dfe_lms lms (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .clear(lms_clear),
    .sum_enable(decided_sum),
    .count_enable(decided_count & lms_enable),
    .select(lms_select),
    .contribution(contribution),
    .count_value(out_lms_count)
  );

endmodule
