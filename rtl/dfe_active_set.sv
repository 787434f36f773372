module dfe_active_set
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic load_set,
  input  logic [SET_BITS-1:0] set,
  input  logic load_position0,
  input  logic load_constants,
  output logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c1_tables,
  output logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c2_tables,
  output logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] c3_tables,
  output logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] lower_n1_tables,
  output logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] lower_n2_tables,
  output logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] upper_n1_tables,
  output logic [LANES-1:0][3:0][TILE_TERM_BITS-1:0] upper_n2_tables,
  output logic [LANES-1:0][3:0][TILE_TARGET_BITS-1:0] target_tables,
  output logic [LANES-1:0][2:0][3:0][TILE_CONSTANT_BITS-1:0] slicer_constants
);

  localparam int LEVELS_BASE = COEFS * COEF_BITS;

  // a threshold of -256 is always met, so its constants take the lowest value of the compare
  localparam logic [LEVEL_BITS-1:0] LEVEL_LOWEST = {1'b1, {(LEVEL_BITS-1){1'b0}}};
  localparam logic [TILE_CONSTANT_BITS-1:0] CONSTANT_LOWEST = {1'b1, {(TILE_CONSTANT_BITS-1){1'b0}}};

  // products with the levels -3, -1, +1, +3, in that order
  function automatic logic [3:0][TILE_TERM_BITS-1:0] term_products(
    input logic [COEF_BITS-1:0] coefficient
  );
    logic [TILE_TERM_BITS-1:0] single;
    logic [TILE_TERM_BITS-1:0] triple;

    single = TILE_TERM_BITS'($signed(coefficient));
    triple = single + {single[TILE_TERM_BITS-2:0], 1'b0};
    term_products = {triple, single, -single, -triple};
  endfunction

  function automatic logic [3:0][TILE_TARGET_BITS-1:0] target_products(
    input logic [LEVEL_BITS-1:0] level
  );
    logic [TILE_TARGET_BITS-1:0] single;
    logic [TILE_TARGET_BITS-1:0] triple;

    single = TILE_TARGET_BITS'($signed(level));
    triple = single + {single[TILE_TARGET_BITS-2:0], 1'b0};
    target_products = {triple, single, -single, -triple};
  endfunction

  function automatic logic [TILE_CONSTANT_BITS-1:0] slicer_constant(
    input logic [LEVEL_BITS-1:0] threshold,
    input logic [TILE_TERM_BITS-1:0] c1_product
  );
    if (threshold == LEVEL_LOWEST) begin
      slicer_constant = CONSTANT_LOWEST;
    end else begin
      slicer_constant = TILE_CONSTANT_BITS'($signed(threshold)) + TILE_CONSTANT_BITS'($signed(c1_product));
    end
  endfunction

  // active set, loaded at the frame start
  logic set_clk;
  logic [SET_BITS-1:0] active;

  dfe_clock_gate set_gate (
    .clk(clk),
    .enable(reset | load_set),
    .test_enable(test_enable),
    .gated_clk(set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (reset) begin
      active <= '0;
    end else begin
      active <= set;
    end
  end

  // constants: zero history for position 0, then the full set
  logic constants_clk;

  dfe_clock_gate constants_gate (
    .clk(clk),
    .enable(load_position0 | load_constants),
    .test_enable(test_enable),
    .gated_clk(constants_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    localparam int BASE = (l == 0) ? 0 : 7 * l - 2;
    localparam int UPPER = (l == 0) ? BASE + 3 : BASE + 5;

    logic [COEF_BITS-1:0] c1;
    logic [COEF_BITS-1:0] c2;
    logic [COEF_BITS-1:0] c3;
    logic [2:0][LEVEL_BITS-1:0] threshold;
    logic [LEVEL_BITS-1:0] target;

    logic [3:0][TILE_TERM_BITS-1:0] c1_products;
    logic [3:0][TILE_TERM_BITS-1:0] c2_products;
    logic [3:0][TILE_TERM_BITS-1:0] c3_products;
    logic [3:0][TILE_TARGET_BITS-1:0] target_levels;

    assign c1 = active[COEF_BITS * BASE +: COEF_BITS];
    assign c2 = active[COEF_BITS * (BASE + 1) +: COEF_BITS];
    assign c3 = active[COEF_BITS * (BASE + 2) +: COEF_BITS];
    assign target = active[LEVELS_BASE + LEVEL_BITS * (4 * l + 3) +: LEVEL_BITS];
    assign c1_products = term_products(c1);
    assign c2_products = term_products(c2);
    assign c3_products = term_products(c3);
    assign target_levels = target_products(target);

    for (genvar t = 0; t < 3; t++) begin : threshold_field
      assign threshold[t] = active[LEVELS_BASE + LEVEL_BITS * (4 * l + t) +: LEVEL_BITS];
    end

    for (genvar i = 0; i < 4; i++) begin : level
      logic [TILE_TERM_BITS-1:0] c1_product;
      logic [TILE_TERM_BITS-1:0] c1_entry;
      logic [TILE_TERM_BITS-1:0] c2_entry;
      logic [TILE_TERM_BITS-1:0] c3_entry;
      logic [TILE_TARGET_BITS-1:0] target_entry;

      // the subtracted terms read their products in reverse order, which negates them
      assign c1_product = load_position0 ? '0 : c1_products[i];

      always_ff @(posedge constants_clk) begin
        c1_entry <= c1_product;
        c2_entry <= c2_products[3-i];
        c3_entry <= c3_products[3-i];
        target_entry <= target_levels[i];
      end

      assign c1_tables[l][i] = c1_entry;
      assign c2_tables[l][i] = c2_entry;
      assign c3_tables[l][i] = c3_entry;
      assign target_tables[l][i] = target_entry;

      for (genvar t = 0; t < 3; t++) begin : slicer
        logic [TILE_CONSTANT_BITS-1:0] constant_entry;

        always_ff @(posedge constants_clk) begin
          constant_entry <= slicer_constant(threshold[t], c1_product);
        end

        assign slicer_constants[l][t][i] = constant_entry;
      end
    end

    if (l > 0) begin : lower
      logic [COEF_BITS-1:0] n1;
      logic [COEF_BITS-1:0] n2;

      logic [3:0][TILE_TERM_BITS-1:0] n1_products;
      logic [3:0][TILE_TERM_BITS-1:0] n2_products;

      assign n1 = active[COEF_BITS * (BASE + 3) +: COEF_BITS];
      assign n2 = active[COEF_BITS * (BASE + 4) +: COEF_BITS];
      assign n1_products = term_products(n1);
      assign n2_products = term_products(n2);

      for (genvar i = 0; i < 4; i++) begin : level
        logic [TILE_TERM_BITS-1:0] n1_entry;
        logic [TILE_TERM_BITS-1:0] n2_entry;

        always_ff @(posedge constants_clk) begin
          n1_entry <= load_position0 ? '0 : n1_products[3-i];
          n2_entry <= n2_products[3-i];
        end

        assign lower_n1_tables[l][i] = n1_entry;
        assign lower_n2_tables[l][i] = n2_entry;
      end
    end else begin : no_lower
      assign lower_n1_tables[l] = '0;
      assign lower_n2_tables[l] = '0;
    end

    if (l < LANES - 1) begin : upper
      logic [COEF_BITS-1:0] n1;
      logic [COEF_BITS-1:0] n2;

      logic [3:0][TILE_TERM_BITS-1:0] n1_products;
      logic [3:0][TILE_TERM_BITS-1:0] n2_products;

      assign n1 = active[COEF_BITS * UPPER +: COEF_BITS];
      assign n2 = active[COEF_BITS * (UPPER + 1) +: COEF_BITS];
      assign n1_products = term_products(n1);
      assign n2_products = term_products(n2);

      for (genvar i = 0; i < 4; i++) begin : level
        logic [TILE_TERM_BITS-1:0] n1_entry;
        logic [TILE_TERM_BITS-1:0] n2_entry;

        always_ff @(posedge constants_clk) begin
          n1_entry <= load_position0 ? '0 : n1_products[3-i];
          n2_entry <= n2_products[3-i];
        end

        assign upper_n1_tables[l][i] = n1_entry;
        assign upper_n2_tables[l][i] = n2_entry;
      end
    end else begin : no_upper
      assign upper_n1_tables[l] = '0;
      assign upper_n2_tables[l] = '0;
    end
  end

endmodule
