module dfe_feeder
  import dfe_pkg::*;
#(
  parameter int START_LATENCY = FEEDER_START_LATENCY
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [IN_BITS-1:0] in_data,
  output logic [TILES-1:0] tile_start,
  output logic [TILES-1:0][TILE_SAMPLE_BITS-1:0] tile_sample,
  output logic frame_start
);

  // write aligner
  logic accept;
  logic frame_done;
  logic [FEEDER_WRITE_SLOTS-1:0] slot_valid;
  logic [FEEDER_WRITE_SLOTS-1:0] slot_upper;
  logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_ADDRESS_BITS-1:0] slot_address;
  logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_WORD_BITS-1:0] slot_data;
  logic [FEEDER_SLOT_BITS-1:0] rotate;

  dfe_write_aligner aligner (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .accept(accept),
    .frame_done(frame_done),
    .slot_valid(slot_valid),
    .slot_upper(slot_upper),
    .slot_address(slot_address),
    .slot_data(slot_data),
    .rotate(rotate)
  );

  // write rotator
  logic [ENGINES-1:0] bank_write_enable;
  logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_ADDRESS_BITS-1:0] bank_write_address;
  logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_WORD_BITS-1:0] bank_write_data;

  dfe_write_rotator write_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .slot_valid(slot_valid),
    .slot_upper(slot_upper),
    .slot_address(slot_address),
    .slot_data(slot_data),
    .rotate(rotate),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data)
  );

  // frame sequencer
  logic read_enable;
  logic [FEEDER_COLUMN_BITS-1:0] read_column;
  logic [ENGINES-1:0] read_parity;
  logic select_a;
  logic active_a;
  logic [1:0] rotate_a_low;
  logic [FEEDER_BANK_BITS-5:0] rotate_a_high;
  logic active_b;
  logic [1:0] rotate_b;
  logic zero_b;

  dfe_frame_sequencer #(
    .START_LATENCY(START_LATENCY)
  ) sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .frame_done(frame_done),
    .read_enable(read_enable),
    .read_column(read_column),
    .read_parity(read_parity),
    .select_a(select_a),
    .active_a(active_a),
    .rotate_a_low(rotate_a_low),
    .rotate_a_high(rotate_a_high),
    .active_b(active_b),
    .rotate_b(rotate_b),
    .zero_b(zero_b),
    .tile_start(tile_start),
    .frame_start(frame_start)
  );

  // input banks: bank b takes the words of write slot b mod FEEDER_WRITE_SLOTS
  logic [ENGINES-1:0][FEEDER_WORD_BITS-1:0] bank_read_data;

  for (genvar b = 0; b < ENGINES; b++) begin : bank
    dfe_ram_in ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address[b % FEEDER_WRITE_SLOTS]),
      .write_data(bank_write_data[b % FEEDER_WRITE_SLOTS]),
      .read_enable(read_enable),
      .read_address({read_parity[b], read_column}),
      .read_data(bank_read_data[b])
    );
  end

  // read rotator
  logic [ENGINES-1:0][FEEDER_ENGINE_BITS-1:0] engine_sample;

  dfe_read_rotator read_rotator (
    .clk(clk),
    .scan_en(scan_en),
    .bank_read_data(bank_read_data),
    .select_a(select_a),
    .active_a(active_a),
    .rotate_a_low(rotate_a_low),
    .rotate_a_high(rotate_a_high),
    .active_b(active_b),
    .rotate_b(rotate_b),
    .zero_b(zero_b),
    .engine_sample(engine_sample)
  );

  assign tile_sample = engine_sample;

endmodule
