package dfe_model_pkg;

  import dfe_pkg::*;

  // from the interface specification, section Timing of sets and counters
  localparam int K_COMMIT = 5;
  localparam int K_COUNT = 14;
  localparam int K_CLEAR = 4;
  localparam int K_READ = 3;
  localparam int K_STATUS = 4;
  localparam int K_OUT = 96;
  localparam int ACK_CLOCKS = 6;
  localparam int RESET_MIN = 3;

  // register map
  localparam int ADDRESS_ID = 'h0000;
  localparam int ADDRESS_STATUS = 'h0001;
  localparam int ADDRESS_CONTROL = 'h0002;
  localparam int ADDRESS_COMMIT = 'h0003;
  localparam int ADDRESS_CLEAR = 'h0004;
  localparam int ADDRESS_COEFFICIENT = 'h0100;
  localparam int ADDRESS_LEVEL = 'h0120;
  localparam int ADDRESS_COUNTER = 'h0200;
  localparam int IDENTIFICATION = 'h0DFE0020;

  // coefficient slots j of a lane
  localparam int C1 = 0;
  localparam int C2 = 1;
  localparam int C3 = 2;
  localparam int N1_LOWER = 3;
  localparam int N2_LOWER = 4;
  localparam int N1_UPPER = 5;
  localparam int N2_UPPER = 6;
  localparam int SLOTS = 8;

  // level slots t of a lane
  localparam int T0 = 0;
  localparam int T1 = 1;
  localparam int T2 = 2;
  localparam int TARGET = 3;

  localparam int COUNTER_MAX = (1 << (LMS_BITS - 1)) - 1;
  localparam int COUNTER_MIN = -(1 << (LMS_BITS - 1));

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int shift;
    shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  // levels -3, -1, +1, +3 as index 0 to 3
  function automatic int level_of(int index);
    return 2 * index - 3;
  endfunction

  function automatic logic [1:0] gray_of(int index);
    case (index)
      0: return 2'b00;
      1: return 2'b01;
      2: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // whether slot j of lane l holds a coefficient
  function automatic bit slot_used(int lane, int slot);
    if (slot == SLOTS - 1) return 0;
    if (lane == 0 && (slot == N1_LOWER || slot == N2_LOWER)) return 0;
    if (lane == LANES - 1 && (slot == N1_UPPER || slot == N2_UPPER)) return 0;
    return 1;
  endfunction

  // where a symbol's sums clamp, for the tallies of the limit tests
  localparam int CLAMP_PARTIAL = 1;
  localparam int WIDE_SUM = 2;
  localparam int CLAMP_LOW = 4;
  localparam int CLAMP_HIGH = 8;

  // One symbol of one lane. History terms are decisions as levels, zero
  // before position 0 of the block.
  function automatic int partial_sum(int sample, int own2, int own3, int lower2, int upper2,
                                     int coefficient[SLOTS]);
    return 4 * sample - coefficient[C2] * own2 - coefficient[C3] * own3
           - coefficient[N2_LOWER] * lower2 - coefficient[N2_UPPER] * upper2;
  endfunction

  function automatic int equalize(int sample, int own1, int own2, int own3, int lower1, int lower2,
                                  int upper1, int upper2, int coefficient[SLOTS], output int clamps);
    int partial;
    int sum;
    int y;
    partial = partial_sum(sample, own2, own3, lower2, upper2, coefficient);
    clamps = partial != saturate(partial, LEVEL_BITS) ? CLAMP_PARTIAL : 0;
    partial = saturate(partial, LEVEL_BITS);
    sum = partial - coefficient[N1_LOWER] * lower1 - coefficient[N1_UPPER] * upper1;
    if (sum != saturate(sum, LEVEL_BITS)) clamps |= WIDE_SUM;
    y = sum - coefficient[C1] * own1;
    if (y < -(1 << (LEVEL_BITS - 1))) clamps |= CLAMP_LOW;
    if (y >= 1 << (LEVEL_BITS - 1)) clamps |= CLAMP_HIGH;
    return saturate(y, LEVEL_BITS);
  endfunction

  function automatic int slice(int y, int level[4]);
    return int'(y >= level[T0]) + int'(y >= level[T1]) + int'(y >= level[T2]);
  endfunction

  // Symbols worked by hand from the definition. Returns the number that
  // disagree with equalize and slice.
  function automatic int self_check();
    int failures;
    int coefficient[SLOTS];
    int level[4];
    int y;
    int clamps;
    failures = 0;

    // P clamps at -256 and c1 d[n-1] takes y below it, so T0 = -256 is still met
    coefficient = '{10, 43, 0, 0, 0, 0, 0, 0};
    level = '{-256, -255, 0, -256};
    y = equalize(-32, 3, 3, 0, 0, 0, 0, 0, coefficient, clamps);
    if (y != -256 || clamps != (CLAMP_PARTIAL | CLAMP_LOW) || slice(y, level) != 1) failures++;
    if (gray_of(slice(y, level)) != 2'b01) failures++;
    if (y - level[TARGET] * level_of(slice(y, level)) != -512) failures++;

    // s = 447 is kept whole and only y clamps, at 255
    coefficient = '{63, -64, 0, -64, 0, 0, 0, 0};
    level = '{-100, 66, 200, 20};
    y = equalize(31, 3, 3, 0, 3, 0, 0, 0, coefficient, clamps);
    if (y != 255 || clamps != (CLAMP_PARTIAL | WIDE_SUM | CLAMP_HIGH) || slice(y, level) != 3) failures++;
    if (gray_of(slice(y, level)) != 2'b10) failures++;

    // P clamps at 255 from 439 before the neighbor takes 150 off
    coefficient = '{0, 63, 63, 50, 63, 0, 0, 0};
    level = '{0, 100, 110, 20};
    y = equalize(-32, 0, -3, -3, 3, -3, 0, 0, coefficient, clamps);
    if (y != 105 || clamps != CLAMP_PARTIAL || slice(y, level) != 2) failures++;
    if (gray_of(slice(y, level)) != 2'b11) failures++;

    // upper neighbor terms, and thresholds out of order
    coefficient = '{0, 0, 0, 0, 0, 7, -5, 0};
    level = '{50, -10, 10, 20};
    y = equalize(2, 0, 0, 0, 0, 0, -1, 3, coefficient, clamps);
    if (y != 30 || clamps != 0 || slice(y, level) != 2) failures++;

    // zero history leaves 4x, and no threshold met gives -3
    coefficient = '{-64, -64, -64, -64, -64, -64, -64, 0};
    level = '{-11, 0, 40, 20};
    y = equalize(-3, 0, 0, 0, 0, 0, 0, 0, coefficient, clamps);
    if (y != -12 || clamps != 0 || slice(y, level) != 0 || gray_of(slice(y, level)) != 2'b00) failures++;

    return failures;
  endfunction

  // counts of one frame, by decided position, tile and coefficient
  class frame_counts;
    int first_edge;
    byte delta[DECIDED][TILES][COEFS];
  endclass

  class dfe_model;

    // coefficient sets as signed values
    int shadow_coefficient[LANES][SLOTS];
    int shadow_level[LANES][4];
    int pending_coefficient[LANES][SLOTS];
    int pending_level[LANES][4];
    int active_coefficient[LANES][SLOTS];
    int active_level[LANES][4];

    // coefficient k of the counters: lane, source lane and delay
    int counter_lane[COEFS];
    int counter_source[COEFS];
    int counter_delay[COEFS];

    // registers
    bit control_enable;
    bit committed;
    int commit_edge;

    // stream since reset
    logic [IN_BITS-1:0] words[$];
    int words_accepted;
    int words_dropped;
    int frames_complete;
    int frames_loaded;
    int frame_edges[$];
    int load_frame_edge[$];
    logic [7:0] decisions[$];
    logic [OUT_BITS-1:0] expected[$];
    int expected_edge[$];

    // counters
    int counter[TILES][COEFS];
    bit counting;
    frame_counts counting_frames[$];
    int clear_edge[$];
    int clear_mask[$];
    int enable_edge[$];
    bit enable_value[$];

    // decided symbols by clamp, and those where a threshold of -256 was met
    // only because y clamped
    int clamp_tally[4];
    int floor_tally;

    // Decided symbols of lanes 1 and 2 by threshold slot and own d[n-1],
    // where P and both neighbor terms have one sign and s lies 1024 or more
    // beyond T + c1 d[n-1] (for a threshold of -256, any s at or above zero).
    int lowest_tally[2][3][4];
    int wide_tally[2][3][4];
    int mirror_tally[2][3][4];

    // open read
    bit read_open;
    bit read_known;
    int read_address;
    int read_edge;
    int read_value;

    function new();
      int k;
      k = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_used(lane, slot)) begin
            counter_lane[k] = lane;
            case (slot)
              C1, C2, C3: counter_source[k] = lane;
              N1_LOWER, N2_LOWER: counter_source[k] = lane - 1;
              default: counter_source[k] = lane + 1;
            endcase
            case (slot)
              C1, N1_LOWER, N1_UPPER: counter_delay[k] = 1;
              C2, N2_LOWER, N2_UPPER: counter_delay[k] = 2;
              default: counter_delay[k] = 3;
            endcase
            k++;
          end
        end
      end
      reset();
    endfunction

    function void reset();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          shadow_coefficient[lane][slot] = 0;
        end
        for (int t = 0; t < 4; t++) begin
          shadow_level[lane][t] = 0;
        end
      end
      pending_coefficient = shadow_coefficient;
      pending_level = shadow_level;
      active_coefficient = shadow_coefficient;
      active_level = shadow_level;
      control_enable = 1;
      committed = 0;
      commit_edge = 0;
      words.delete();
      words_accepted = 0;
      words_dropped = 0;
      frames_complete = 0;
      frames_loaded = 0;
      frame_edges.delete();
      load_frame_edge.delete();
      decisions.delete();
      expected.delete();
      expected_edge.delete();
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < COEFS; k++) begin
          counter[t][k] = 0;
        end
      end
      counting = 1;
      counting_frames.delete();
      for (int i = 0; i < 4; i++) begin
        clamp_tally[i] = 0;
      end
      floor_tally = 0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int t = 0; t < 3; t++) begin
          for (int v = 0; v < 4; v++) begin
            lowest_tally[lane][t][v] = 0;
            wide_tally[lane][t][v] = 0;
            mirror_tally[lane][t][v] = 0;
          end
        end
      end
      clear_edge.delete();
      clear_mask.delete();
      enable_edge.delete();
      enable_value.delete();
      read_open = 0;
      read_known = 0;
    endfunction

    // An edge of normal operation, with the word and request accepted at it.
    function void step(int clock_edge, bit word_valid, logic [IN_BITS-1:0] word, bit request, bit write,
                       int address, int data);
      if (request) begin
        execute(clock_edge, write, address, data);
      end
      if (word_valid) begin
        accept_word(clock_edge, word);
      end
      while (load_frame_edge.size() > 0 && load_frame_edge[0] + K_COMMIT == clock_edge) begin
        load_frame(load_frame_edge.pop_front());
      end
      count(clock_edge);
      if (read_open && !read_known && clock_edge == read_edge + K_READ) begin
        read_value = register_value(read_address);
        read_known = 1;
      end
    endfunction

    function void accept_word(int clock_edge, logic [IN_BITS-1:0] word);
      words.push_back(word);
      words_accepted++;
      if (words_accepted * SYMBOLS_PER_WORD >= (frames_complete + 1) * FRAME_SYMBOLS) begin
        frames_complete++;
        frame_edges.push_back(clock_edge);
        load_frame_edge.push_back(clock_edge);
      end
    endfunction

    function int sample(int lane, int symbol);
      logic [IN_BITS-1:0] word;
      int position;
      if (symbol < 0) return 0;
      word = words[symbol / SYMBOLS_PER_WORD - words_dropped];
      position = lane * SYMBOLS_PER_WORD * SAMPLE_BITS + (symbol % SYMBOLS_PER_WORD) * SAMPLE_BITS;
      return sign_extend(int'(word[position +: SAMPLE_BITS]), SAMPLE_BITS);
    endfunction

    function void load_frame(int frame_edge);
      active_coefficient = pending_coefficient;
      active_level = pending_level;
      decide_frame(frames_loaded, frame_edge);
      frames_loaded++;

      // the next frame reaches back 16 symbols for its warm-up
      while ((words_dropped + 1) * SYMBOLS_PER_WORD <= frames_loaded * FRAME_SYMBOLS - WARMUP) begin
        void'(words.pop_front());
        words_dropped++;
      end
    endfunction

    function void decide_frame(int frame, int frame_edge);
      frame_counts counts;
      int history[LANES][BLOCK + 3];
      int error[LANES];
      int index;
      int y;
      int block;
      int symbol;
      int tile;
      int lower1;
      int lower2;
      int upper1;
      int upper2;
      int h;
      int clamps;
      logic [7:0] packed_decision;
      logic [OUT_BITS-1:0] word;

      counts = new();
      counts.first_edge = frame_edge + K_COUNT + WARMUP;
      for (int i = 0; i < DECIDED; i++) begin
        for (int t = 0; t < TILES; t++) begin
          for (int k = 0; k < COEFS; k++) begin
            counts.delta[i][t][k] = 0;
          end
        end
      end

      for (int b = 0; b < ENGINES; b++) begin
        block = frame * ENGINES + b;
        tile = b / TILE_ENGINES;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int p = 0; p < BLOCK + 3; p++) begin
            history[lane][p] = 0;
          end
        end

        for (int p = 0; p < BLOCK; p++) begin
          symbol = block * DECIDED - WARMUP + p;
          h = p + 3;
          packed_decision = '0;
          for (int lane = 0; lane < LANES; lane++) begin
            lower1 = lane > 0 ? history[lane - 1][h - 1] : 0;
            lower2 = lane > 0 ? history[lane - 1][h - 2] : 0;
            upper1 = lane < LANES - 1 ? history[lane + 1][h - 1] : 0;
            upper2 = lane < LANES - 1 ? history[lane + 1][h - 2] : 0;
            y = equalize(sample(lane, symbol), history[lane][h - 1], history[lane][h - 2],
                         history[lane][h - 3], lower1, lower2, upper1, upper2,
                         active_coefficient[lane], clamps);
            index = slice(y, active_level[lane]);
            if (p >= WARMUP) begin
              for (int i = 0; i < 4; i++) begin
                if (clamps[i]) clamp_tally[i]++;
              end
              if ((clamps & CLAMP_LOW) != 0 && (active_level[lane][T0] == -256 || active_level[lane][T1] == -256
                                         || active_level[lane][T2] == -256)) begin
                floor_tally++;
              end
              if (lane == 1 || lane == 2) begin
                tally_margin(lane, sample(lane, symbol), history[lane][h - 1], history[lane][h - 2],
                             history[lane][h - 3], lower1, lower2, upper1, upper2);
              end
            end
            history[lane][h] = level_of(index);
            error[lane] = y - active_level[lane][TARGET] * level_of(index);
            packed_decision[2 * lane +: 2] = gray_of(index);
          end

          if (p >= WARMUP) begin
            decisions.push_back(packed_decision);
            for (int k = 0; k < COEFS; k++) begin
              counts.delta[p - WARMUP][tile][k] += byte'(sign_of(error[counter_lane[k]])
                  * sign_of(history[counter_source[k]][h - counter_delay[k]]));
            end
          end
        end
      end
      counting_frames.push_back(counts);

      while (decisions.size() >= SYMBOLS_PER_WORD) begin
        for (int s = 0; s < SYMBOLS_PER_WORD; s++) begin
          packed_decision = decisions.pop_front();
          for (int lane = 0; lane < LANES; lane++) begin
            word[lane * SYMBOLS_PER_WORD * DECISION_BITS + s * DECISION_BITS +: DECISION_BITS]
                = packed_decision[2 * lane +: 2];
          end
        end
        expected.push_back(word);
        expected_edge.push_back(frame_edge + K_OUT);
      end
    endfunction

    function void tally_margin(int lane, int sample, int own1, int own2, int own3, int lower1, int lower2,
                               int upper1, int upper2);
      int partial;
      int lower_term;
      int upper_term;
      int sum;
      int margin;
      int previous;
      partial = saturate(partial_sum(sample, own2, own3, lower2, upper2, active_coefficient[lane]), LEVEL_BITS);
      lower_term = -active_coefficient[lane][N1_LOWER] * lower1;
      upper_term = -active_coefficient[lane][N1_UPPER] * upper1;
      sum = partial + lower_term + upper_term;
      previous = (own1 + 3) / 2;
      for (int t = 0; t < 3; t++) begin
        margin = sum - active_level[lane][t] - active_coefficient[lane][C1] * own1;
        if (partial >= 0 && lower_term >= 0 && upper_term >= 0) begin
          if (active_level[lane][t] == -256) begin
            lowest_tally[lane - 1][t][previous]++;
          end else if (margin >= 1024) begin
            wide_tally[lane - 1][t][previous]++;
          end
        end
        if (partial < 0 && lower_term <= 0 && upper_term <= 0 && margin <= -1024) begin
          mirror_tally[lane - 1][t][previous]++;
        end
      end
    endfunction

    function void count(int clock_edge);
      int position;
      while (counting_frames.size() > 0 && clock_edge >= counting_frames[0].first_edge + DECIDED) begin
        void'(counting_frames.pop_front());
      end
      foreach (counting_frames[f]) begin
        position = clock_edge - counting_frames[f].first_edge;
        if (counting && position >= 0 && position < DECIDED) begin
          for (int t = 0; t < TILES; t++) begin
            for (int k = 0; k < COEFS; k++) begin
              counter[t][k] = saturate(counter[t][k] + int'(counting_frames[f].delta[position][t][k]), LMS_BITS);
            end
          end
        end
      end

      while (clear_edge.size() > 0 && clear_edge[0] == clock_edge) begin
        void'(clear_edge.pop_front());
        for (int t = 0; t < TILES; t++) begin
          if (clear_mask[0][t]) begin
            for (int k = 0; k < COEFS; k++) begin
              counter[t][k] = 0;
            end
          end
        end
        void'(clear_mask.pop_front());
      end

      while (enable_edge.size() > 0 && enable_edge[0] == clock_edge) begin
        void'(enable_edge.pop_front());
        counting = enable_value.pop_front();
      end
    endfunction

    function bit is_counter(int address);
      return address >= ADDRESS_COUNTER && address < ADDRESS_COUNTER + TILES * 32 && address % 32 < COEFS;
    endfunction

    function bit is_coefficient(int address);
      int offset;
      offset = address - ADDRESS_COEFFICIENT;
      return offset >= 0 && offset < LANES * SLOTS && slot_used(offset / SLOTS, offset % SLOTS);
    endfunction

    function bit is_level(int address);
      return address >= ADDRESS_LEVEL && address < ADDRESS_LEVEL + LANES * 4;
    endfunction

    // Frames whose a(F) + K_STATUS is at or before the read, and whether the
    // last commit came after the last of them could load it.
    function int status_value(int clock_edge);
      int frames;
      bit pending;
      frames = 0;
      foreach (frame_edges[f]) begin
        if (frame_edges[f] + K_STATUS <= clock_edge) frames++;
      end
      pending = committed && commit_edge < clock_edge;
      if (pending && frames > 0 && commit_edge <= frame_edges[frames - 1] + K_COMMIT) begin
        pending = 0;
      end
      return ((frames % 65536) << 16) | int'(pending);
    endfunction

    function int register_value(int address);
      int offset;
      if (address == ADDRESS_ID) return IDENTIFICATION;
      if (address == ADDRESS_CONTROL) return int'(control_enable);
      if (is_coefficient(address)) begin
        offset = address - ADDRESS_COEFFICIENT;
        return shadow_coefficient[offset / SLOTS][offset % SLOTS];
      end
      if (is_level(address)) begin
        offset = address - ADDRESS_LEVEL;
        return shadow_level[offset / 4][offset % 4];
      end
      if (is_counter(address)) begin
        offset = address - ADDRESS_COUNTER;
        return counter[offset / 32][offset % 32];
      end
      return 0;
    endfunction

    function void execute(int clock_edge, bit write, int address, int data);
      int offset;
      if (!write) begin
        read_open = 1;
        read_address = address;
        read_edge = clock_edge;
        read_known = !is_counter(address);
        if (address == ADDRESS_STATUS) begin
          read_value = status_value(clock_edge);
        end else if (read_known) begin
          read_value = register_value(address);
        end
        return;
      end

      if (address == ADDRESS_CONTROL) begin
        control_enable = data[0];
        enable_edge.push_back(clock_edge + K_CLEAR);
        enable_value.push_back(data[0]);
      end else if (address == ADDRESS_COMMIT) begin
        pending_coefficient = shadow_coefficient;
        pending_level = shadow_level;
        committed = 1;
        commit_edge = clock_edge;
      end else if (address == ADDRESS_CLEAR) begin
        clear_edge.push_back(clock_edge + K_CLEAR);
        clear_mask.push_back(data & ((1 << TILES) - 1));
      end else if (is_coefficient(address)) begin
        offset = address - ADDRESS_COEFFICIENT;
        shadow_coefficient[offset / SLOTS][offset % SLOTS] = sign_extend(data, COEF_BITS);
      end else if (is_level(address)) begin
        offset = address - ADDRESS_LEVEL;
        shadow_level[offset / 4][offset % 4] = sign_extend(data, LEVEL_BITS);
      end
    endfunction

    // Whether an acknowledged read returned the expected value. Closes the read.
    function bit read_matches(int value);
      read_open = 0;
      return read_known && value == read_value;
    endfunction

  endclass

endpackage
