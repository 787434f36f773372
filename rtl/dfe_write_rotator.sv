module dfe_write_rotator
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept,
  input  logic [FEEDER_WRITE_SLOTS-1:0] slot_valid,
  input  logic [FEEDER_WRITE_SLOTS-1:0] slot_upper,
  input  logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_ADDRESS_BITS-1:0] slot_address,
  input  logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_WORD_BITS-1:0] slot_data,
  input  logic [FEEDER_SLOT_BITS-1:0] rotate,
  output logic [ENGINES-1:0] bank_write_enable,
  output logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_ADDRESS_BITS-1:0] bank_write_address,
  output logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_WORD_BITS-1:0] bank_write_data
);

  localparam int SLOTS = FEEDER_WRITE_SLOTS;
  localparam int FIELD_BITS = 1 + FEEDER_ADDRESS_BITS + FEEDER_WORD_BITS;
  localparam int HIGH_CHOICES = (SLOTS + 15) / 16;

  // steps of one slot, in the clock of the aligner
  logic [SLOTS-1:0][FIELD_BITS-1:0] fields;
  logic [3:0] first_pick;
  logic [SLOTS-1:0][FIELD_BITS-1:0] first_fields;
  logic [SLOTS-1:0] first_valid;

  for (genvar s = 0; s < SLOTS; s++) begin : field
    assign fields[s] = {slot_upper[s], slot_address[s], slot_data[s]};
  end

  for (genvar v = 0; v < 4; v++) begin : first_decode
    assign first_pick[v] = rotate[1:0] == 2'(v);
  end

  dfe_rotate_stage #(
    .COUNT(SLOTS),
    .WIDTH(FIELD_BITS),
    .STEP(1)
  ) first_fields_stage (
    .data_in(fields),
    .pick(first_pick),
    .data_out(first_fields)
  );

  dfe_rotate_stage #(
    .COUNT(SLOTS),
    .WIDTH(1),
    .STEP(1)
  ) first_valid_stage (
    .data_in(slot_valid),
    .pick(first_pick),
    .data_out(first_valid)
  );

  // middle register
  logic middle_clk;
  logic [SLOTS-1:0] middle_valid;
  logic [SLOTS-1:0][FIELD_BITS-1:0] middle_fields;
  logic [FEEDER_SLOT_BITS-3:0] middle_rotate;

  dfe_clock_gate middle_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= '0;
    end else begin
      middle_valid <= first_valid;
    end
  end

  always_ff @(posedge middle_clk) begin
    middle_fields <= first_fields;
    middle_rotate <= rotate[FEEDER_SLOT_BITS-1:2];
  end

  // steps of four and sixteen slots, across the bank field
  logic [3:0] last_pick;
  logic [SLOTS-1:0][FIELD_BITS-1:0] four_fields;
  logic [SLOTS-1:0] four_valid;
  logic [SLOTS-1:0][FIELD_BITS-1:0] last_fields;
  logic [SLOTS-1:0] last_valid;

  for (genvar v = 0; v < 4; v++) begin : last_decode
    assign last_pick[v] = middle_rotate[1:0] == 2'(v);
  end

  dfe_rotate_stage #(
    .COUNT(SLOTS),
    .WIDTH(FIELD_BITS),
    .STEP(4)
  ) four_fields_stage (
    .data_in(middle_fields),
    .pick(last_pick),
    .data_out(four_fields)
  );

  dfe_rotate_stage #(
    .COUNT(SLOTS),
    .WIDTH(1),
    .STEP(4)
  ) four_valid_stage (
    .data_in(middle_valid),
    .pick(last_pick),
    .data_out(four_valid)
  );

  if (HIGH_CHOICES > 1) begin : sixteen
    logic [HIGH_CHOICES-1:0] high_pick;

    for (genvar v = 0; v < HIGH_CHOICES; v++) begin : high_decode
      assign high_pick[v] = middle_rotate[FEEDER_SLOT_BITS-3:2] == (FEEDER_SLOT_BITS - 4)'(v);
    end

    dfe_rotate_stage #(
      .COUNT(SLOTS),
      .WIDTH(FIELD_BITS),
      .STEP(16),
      .CHOICES(HIGH_CHOICES)
    ) high_fields_stage (
      .data_in(four_fields),
      .pick(high_pick),
      .data_out(last_fields)
    );

    dfe_rotate_stage #(
      .COUNT(SLOTS),
      .WIDTH(1),
      .STEP(16),
      .CHOICES(HIGH_CHOICES)
    ) high_valid_stage (
      .data_in(four_valid),
      .pick(high_pick),
      .data_out(last_valid)
    );
  end else begin : no_sixteen
    assign last_fields = four_fields;
    assign last_valid = four_valid;
  end

  // output register at the banks
  logic output_clk;
  logic [ENGINES-1:0] next_write_enable;

  for (genvar s = 0; s < SLOTS; s++) begin : bank_enable
    if (SLOTS < ENGINES) begin : pair
      assign next_write_enable[s] = last_valid[s] & ~last_fields[s][FIELD_BITS-1];
      assign next_write_enable[s+SLOTS] = last_valid[s] & last_fields[s][FIELD_BITS-1];
    end else begin : single
      assign next_write_enable[s] = last_valid[s];
    end
  end

  dfe_clock_gate output_gate (
    .clk(clk),
    .enable(|middle_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
    end else begin
      bank_write_enable <= next_write_enable;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : bank_word
    always_ff @(posedge output_clk) begin
      bank_write_address[s] <= last_fields[s][FEEDER_WORD_BITS +: FEEDER_ADDRESS_BITS];
      bank_write_data[s] <= last_fields[s][FEEDER_WORD_BITS-1:0];
    end
  end

endmodule
