package dfe_pkg;

  // sizing
  localparam int TILE_ENGINES = 4;
  localparam int TILES = 8;
  localparam int ENGINES = TILES * TILE_ENGINES;
  localparam int LANES = 4;

  // block and frame
  localparam int WARMUP = 16;
  localparam int DECIDED = 64;
  localparam int BLOCK = WARMUP + DECIDED;
  localparam int FRAME_SYMBOLS = ENGINES * DECIDED;
  localparam int FRAME_COLUMNS = DECIDED / 2;
  localparam int SYMBOLS_PER_WORD = 25;

  // number formats
  localparam int SAMPLE_BITS = 6;
  localparam int COEF_BITS = 7;
  localparam int LEVEL_BITS = 9;
  localparam int DECISION_BITS = 2;
  localparam int LMS_BITS = 24;

  // coefficient set: 24 coefficients, then 4 lanes of {T0, T1, T2, A}
  localparam int COEFS = 24;
  localparam int LEVELS = 4 * LANES;
  localparam int SET_BITS = COEFS * COEF_BITS + LEVELS * LEVEL_BITS;

  // ports
  localparam int IN_BITS = LANES * SYMBOLS_PER_WORD * SAMPLE_BITS;
  localparam int OUT_BITS = LANES * SYMBOLS_PER_WORD * DECISION_BITS;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int TILE_SCAN_CHAINS = 2;

  // banks
  localparam int IN_BANK_WORDS = 64;
  localparam int IN_BANK_BITS = 64;
  localparam int OUT_BANK_WORDS = 32;
  localparam int OUT_BANK_BITS = 46;

  // tile
  localparam int TILE_SAMPLE_BITS = TILE_ENGINES * LANES * SAMPLE_BITS;
  localparam int TILE_DECISION_BITS = TILE_ENGINES * LANES * DECISION_BITS;
  localparam int TILE_TERM_BITS = COEF_BITS + 2;
  localparam int TILE_TARGET_BITS = LEVEL_BITS + 2;
  localparam int TILE_CONSTANT_BITS = LEVEL_BITS + 2;
  localparam int TILE_RESET_LATENCY = 1;
  localparam int TILE_DECISION_LATENCY = 4;
  localparam int TILE_LMS_LATENCY = 6;
  localparam int TILE_LMS_CLEAR_LATENCY = 1;
  localparam int TILE_LMS_READ_LATENCY = 2;

  // output banks and reader
  localparam int COLLECTOR_SLOTS = 5;
  localparam int COLLECTOR_SLOT_BITS = LANES * DECISION_BITS;
  localparam int COLLECTOR_WORD_BITS = COLLECTOR_SLOTS * COLLECTOR_SLOT_BITS;
  localparam int COLLECTOR_ROW_WORDS = (DECIDED + COLLECTOR_SLOTS - 1) / COLLECTOR_SLOTS;
  localparam int COLLECTOR_WORD_INDEX_BITS = $clog2(COLLECTOR_ROW_WORDS);
  localparam int COLLECTOR_GROUP_WORDS = 6;
  localparam int COLLECTOR_BANK_BITS = $clog2(ENGINES);
  localparam int COLLECTOR_ADDRESS_BITS = $clog2(OUT_BANK_WORDS);
  localparam int COLLECTOR_WAIT = WARMUP + TILE_DECISION_LATENCY - 2;

  // register port
  localparam int REG_ACK_LATENCY = TILE_LMS_READ_LATENCY + 4;

  // input side
  localparam int FEEDER_START_LATENCY = 7;
  localparam int FEEDER_ENGINE_BITS = LANES * SAMPLE_BITS;
  localparam int FEEDER_WORD_BITS = 2 * FEEDER_ENGINE_BITS;
  localparam int FEEDER_ADDRESS_BITS = $clog2(IN_BANK_WORDS);
  localparam int FEEDER_COLUMN_BITS = $clog2(FRAME_COLUMNS);
  localparam int FEEDER_BANK_BITS = $clog2(ENGINES);
  localparam int FEEDER_PAIRS = (SYMBOLS_PER_WORD + 1) / 2;
  localparam int FEEDER_ROW_GAP = ENGINES - FRAME_COLUMNS + 1;
  localparam int FEEDER_SPAN = FEEDER_PAIRS + FEEDER_ROW_GAP;
  localparam int FEEDER_WRITE_SLOTS = (ENGINES % 2 == 0 && FEEDER_SPAN <= ENGINES / 2) ? ENGINES / 2 : ENGINES;
  localparam int FEEDER_SLOT_BITS = $clog2(FEEDER_WRITE_SLOTS);

endpackage
