module dfe_collector
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic frame_start,
  input  logic [TILES-1:0][TILE_DECISION_BITS-1:0] tile_decision,
  output logic out_valid,
  output logic [OUT_BITS-1:0] out_data
);

  localparam int WAIT_BITS = $clog2(COLLECTOR_WAIT + 1);
  localparam int LAST_WORD = COLLECTOR_ROW_WORDS - 1;
  localparam int LAST_SLOT = DECIDED - COLLECTOR_SLOTS * LAST_WORD - 1;

  logic reset;
  logic port_reset;

  assign reset = ~rst_n;
  assign port_reset = ~port_rst_n;

  // frame start from the feeder
  logic start;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= frame_start;
    end
  end

  // wait for position 16 to leave the tiles
  logic waiting;
  logic [WAIT_BITS-1:0] wait_count;
  logic first;

  assign first = waiting & (wait_count == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      wait_count <= '0;
    end else if (start) begin
      waiting <= 1'b1;
      wait_count <= WAIT_BITS'(COLLECTOR_WAIT);
    end else if (first) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // capture stage
  logic capture_valid;
  logic [2:0] capture_slot;
  logic [COLLECTOR_WORD_INDEX_BITS-1:0] capture_word;
  logic capture_parity;
  logic write_parity;
  logic capture_last;

  assign capture_last = capture_valid & (capture_word == COLLECTOR_WORD_INDEX_BITS'(LAST_WORD)) & (capture_slot == 3'(LAST_SLOT));

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_slot <= '0;
      capture_word <= '0;
      capture_parity <= 1'b0;
      write_parity <= 1'b0;
    end else if (first) begin
      capture_valid <= 1'b1;
      capture_slot <= '0;
      capture_word <= '0;
      capture_parity <= write_parity;
      write_parity <= ~write_parity;
    end else if (capture_valid) begin
      if (capture_last) begin
        capture_valid <= 1'b0;
      end
      if (capture_slot == 3'(COLLECTOR_SLOTS - 1)) begin
        capture_slot <= '0;
        capture_word <= capture_word + 1'b1;
      end else begin
        capture_slot <= capture_slot + 1'b1;
      end
    end
  end

  // bank stage
  logic write_enable;
  logic [COLLECTOR_ADDRESS_BITS-1:0] write_address;
  logic [COLLECTOR_SLOTS-1:0] write_slot;
  logic [ENGINES-1:0][COLLECTOR_SLOT_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= COLLECTOR_ADDRESS_BITS'({capture_parity, capture_word});
    for (int slot = 0; slot < COLLECTOR_SLOTS; slot++) begin
      write_slot[slot] <= capture_slot == 3'(slot);
    end
  end

  dfe_output_rotator rotator (
    .clk(clk),
    .test_enable(scan_en),
    .capture_enable(first | capture_valid),
    .bank_enable(capture_valid),
    .decisions(tile_decision),
    .word(capture_word),
    .bank_data(write_data)
  );

  // reader
  logic [ENGINES-1:0] read_enable;
  logic [ENGINES-1:0][COLLECTOR_ADDRESS_BITS-1:0] read_address;
  logic data_valid;
  logic [COLLECTOR_BANK_BITS-1:0] data_first_bank;
  logic [2:0] data_carry;
  logic [2:0] data_row_end;

  dfe_output_reader reader (
    .clk(clk),
    .reset(reset),
    .frame_written(capture_last),
    .read_enable(read_enable),
    .read_address(read_address),
    .data_valid(data_valid),
    .data_first_bank(data_first_bank),
    .data_carry(data_carry),
    .data_row_end(data_row_end)
  );

  // banks
  logic [ENGINES-1:0][COLLECTOR_WORD_BITS-1:0] bank_data;

  for (genvar b = 0; b < ENGINES; b++) begin : bank
    dfe_ram_out ram (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .read_enable(read_enable[b]),
      .read_address(read_address[b]),
      .read_data(bank_data[b]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_slot(write_slot),
      .write_data(write_data[b])
    );
  end

  dfe_output_aligner aligner (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .test_enable(scan_en),
    .data_valid(data_valid),
    .data_first_bank(data_first_bank),
    .data_carry(data_carry),
    .data_row_end(data_row_end),
    .bank_data(bank_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

endmodule
