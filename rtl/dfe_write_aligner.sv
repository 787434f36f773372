module dfe_write_aligner
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [IN_BITS-1:0] in_data,
  output logic accept,
  output logic frame_done,
  output logic [FEEDER_WRITE_SLOTS-1:0] slot_valid,
  output logic [FEEDER_WRITE_SLOTS-1:0] slot_upper,
  output logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_ADDRESS_BITS-1:0] slot_address,
  output logic [FEEDER_WRITE_SLOTS-1:0][FEEDER_WORD_BITS-1:0] slot_data,
  output logic [FEEDER_SLOT_BITS-1:0] rotate
);

  localparam int ROW_BITS = FEEDER_BANK_BITS;
  localparam int COUNT_BITS = FEEDER_COLUMN_BITS + 1;
  localparam bit PAIRED = FEEDER_WRITE_SLOTS < ENGINES;

  // port registers
  logic valid_port;
  logic [IN_BITS-1:0] data_port;

  always_ff @(posedge clk) begin
    valid_port <= in_valid;
    data_port <= in_data;
  end

  assign accept = valid_port & rst_n;

  // symbol times of all lanes
  logic [SYMBOLS_PER_WORD-1:0][FEEDER_ENGINE_BITS-1:0] symbol;

  for (genvar s = 0; s < SYMBOLS_PER_WORD; s++) begin : symbol_time
    for (genvar l = 0; l < LANES; l++) begin : lane
      assign symbol[s][l*SAMPLE_BITS +: SAMPLE_BITS] = data_port[l*SYMBOLS_PER_WORD*SAMPLE_BITS + s*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  // position of the next word in the frame
  logic odd;
  logic parity;
  logic [FEEDER_COLUMN_BITS-1:0] column;
  logic [ROW_BITS-1:0] row;
  logic [FEEDER_BANK_BITS-1:0] bank;
  logic [FEEDER_ENGINE_BITS-1:0] held;

  logic [COUNT_BITS-1:0] words;
  logic [COUNT_BITS-1:0] end_column;
  logic last_row;
  logic wrap;

  assign words = COUNT_BITS'(FEEDER_PAIRS - 1) + COUNT_BITS'(odd);
  assign end_column = COUNT_BITS'(column) + words;
  assign last_row = row == ROW_BITS'(ENGINES - 1);
  assign wrap = end_column >= COUNT_BITS'(FRAME_COLUMNS);
  assign frame_done = accept & last_row & wrap;

  // words up to column 31 fill slots from 0, the rest of the word continues one row gap further on
  for (genvar j = 0; j < FEEDER_WRITE_SLOTS; j++) begin : slot
    if (j < FEEDER_SPAN) begin : used
      logic [COUNT_BITS-1:0] slot_column;
      logic first;
      logic second;

      assign slot_column = COUNT_BITS'(column) + COUNT_BITS'(j);

      if (j < FEEDER_PAIRS) begin : first_segment
        assign first = slot_column < COUNT_BITS'(FRAME_COLUMNS);
      end else begin : no_first_segment
        assign first = 1'b0;
      end

      if (j >= FEEDER_ROW_GAP) begin : second_segment
        assign second = slot_column >= COUNT_BITS'(FRAME_COLUMNS + FEEDER_ROW_GAP) && COUNT_BITS'(j - FEEDER_ROW_GAP) < words;
      end else begin : no_second_segment
        assign second = 1'b0;
      end

      // each half word picks its symbol from four places: an odd count moves it by one, the next row by 2 * FEEDER_ROW_GAP
      logic [3:0] pick;

      assign pick[0] = first & ~odd;
      assign pick[1] = first & odd;
      assign pick[2] = ~first & ~odd;
      assign pick[3] = ~first & odd;

      for (genvar h = 0; h < 2; h++) begin : half
        logic [3:0][FEEDER_ENGINE_BITS-1:0] candidate;

        for (genvar v = 0; v < 4; v++) begin : source
          localparam int INDEX = 2 * j + h - (v % 2) - (v / 2) * 2 * FEEDER_ROW_GAP;

          if (INDEX == -1) begin : held_symbol
            assign candidate[v] = held;
          end else if (INDEX >= 0 && INDEX < SYMBOLS_PER_WORD) begin : port_symbol
            assign candidate[v] = symbol[INDEX];
          end else begin : none
            assign candidate[v] = '0;
          end
        end

        assign slot_data[j][h*FEEDER_ENGINE_BITS +: FEEDER_ENGINE_BITS] = ({FEEDER_ENGINE_BITS{pick[0]}} & candidate[0])
                                                                      | ({FEEDER_ENGINE_BITS{pick[1]}} & candidate[1])
                                                                      | ({FEEDER_ENGINE_BITS{pick[2]}} & candidate[2])
                                                                      | ({FEEDER_ENGINE_BITS{pick[3]}} & candidate[3]);
      end

      assign slot_valid[j] = accept & (first & (COUNT_BITS'(j) < words) | second);

      if (j < FEEDER_ROW_GAP) begin : first_address
        assign slot_address[j] = {parity, slot_column[FEEDER_COLUMN_BITS-1:0]};
      end else begin : second_address
        logic [FEEDER_COLUMN_BITS-1:0] next_row_column;

        assign next_row_column = slot_column[FEEDER_COLUMN_BITS-1:0] - FEEDER_COLUMN_BITS'(FEEDER_ROW_GAP);
        assign slot_address[j] = first ? {parity, slot_column[FEEDER_COLUMN_BITS-1:0]} : {parity ^ last_row, next_row_column};
      end

      // banks s and s + FEEDER_WRITE_SLOTS share slot s
      if (PAIRED) begin : upper_half
        logic [FEEDER_BANK_BITS:0] target;

        assign target = (FEEDER_BANK_BITS + 1)'(bank) + (FEEDER_BANK_BITS + 1)'(j);
        assign slot_upper[j] = target >= (FEEDER_BANK_BITS + 1)'(FEEDER_WRITE_SLOTS) && target < (FEEDER_BANK_BITS + 1)'(ENGINES);
      end else begin : single
        assign slot_upper[j] = 1'b0;
      end
    end else begin : unused
      assign slot_valid[j] = 1'b0;
      assign slot_upper[j] = 1'b0;
      assign slot_address[j] = '0;
      assign slot_data[j] = '0;
    end
  end

  // next position
  logic [FEEDER_BANK_BITS:0] bank_sum;
  logic [FEEDER_BANK_BITS-1:0] next_bank;
  logic [FEEDER_BANK_BITS-1:0] next_slot;
  logic [FEEDER_SLOT_BITS-1:0] next_rotate;

  assign bank_sum = (FEEDER_BANK_BITS + 1)'(bank) + (FEEDER_BANK_BITS + 1)'(words) + (wrap ? (FEEDER_BANK_BITS + 1)'(FEEDER_ROW_GAP) : '0);
  assign next_bank = bank_sum >= (FEEDER_BANK_BITS + 1)'(ENGINES) ? FEEDER_BANK_BITS'(bank_sum - (FEEDER_BANK_BITS + 1)'(ENGINES)) : FEEDER_BANK_BITS'(bank_sum);
  assign next_slot = next_bank >= FEEDER_BANK_BITS'(FEEDER_WRITE_SLOTS) ? next_bank - FEEDER_BANK_BITS'(FEEDER_WRITE_SLOTS) : next_bank;
  assign next_rotate = next_slot == '0 ? '0 : FEEDER_SLOT_BITS'(FEEDER_WRITE_SLOTS - int'(next_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
      parity <= 1'b0;
      column <= '0;
      row <= '0;
      bank <= '0;
      rotate <= '0;
    end else if (accept) begin
      odd <= ~odd;
      parity <= parity ^ (wrap & last_row);
      column <= end_column[FEEDER_COLUMN_BITS-1:0];
      if (wrap) begin
        row <= last_row ? '0 : row + ROW_BITS'(1);
      end
      bank <= next_bank;
      rotate <= next_rotate;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held <= symbol[SYMBOLS_PER_WORD-1];
    end
  end

endmodule
