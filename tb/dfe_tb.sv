module dfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dfe_pkg::*;
  import dfe_model_pkg::*;

  // input stream modes
  localparam int STOP = 0;
  localparam int CONTINUOUS = 1;
  localparam int RANDOM = 2;
  localparam int BURSTS = 3;
  localparam int PULSES = 4;

  // sample sources
  localparam int UNIFORM = 0;
  localparam int CHANNEL = 1;
  localparam int EXTREME = 2;
  localparam int POSITIVE = 3;
  localparam int NEGATIVE = 4;

  localparam int WINDOW = 2048;
  localparam int MAX_ERRORS = 10;

  logic clk = 0;
  logic rst_n = 0;
  logic in_valid = 0;
  logic [IN_BITS-1:0] in_data = '0;
  logic out_valid;
  logic [OUT_BITS-1:0] out_data;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  dfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dfe_model model;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int watchdog_clocks = 20000;

  // clock
  real period_ns = 0.9411;
  real high_ns = 0.47;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // Everything the model needs is taken at the rising edge from the bench's
  // own drives, which change only at the falling edge. The outputs are
  // checked at the falling edge.
  int clock_edge = 0;
  bit request_new = 0;
  bit request_open = 0;
  bit request_read = 0;
  int request_edge = 0;
  int request_low_edge = 0;
  int request_fall_edge = 0;
  bit request_sampled = 0;
  bit reset_low = 0;
  bit reset_seen = 0;
  int reset_edge = 0;
  bit accepted = 0;

  always @(posedge clk) begin
    clock_edge++;
    if (rst_n === 1'b0) begin
      if (!reset_low) begin
        reset_edge = clock_edge;
      end
      reset_low = 1;
      reset_seen = 1;
      request_new = 0;
      request_open = 0;
      model.reset();
    end else begin
      reset_low = 0;
      accepted = reg_req && request_new;
      if (accepted) begin
        request_new = 0;
        request_open = 1;
        request_read = !reg_write;
        request_edge = clock_edge;
      end
      model.step(clock_edge, in_valid, in_data, accepted, reg_write, int'(reg_addr), reg_wdata);
    end
    if (!reg_req) begin
      request_low_edge = clock_edge;
      if (request_sampled) begin
        request_fall_edge = clock_edge;
      end
    end
    request_sampled = reg_req;
    if (clock_edge > watchdog_clocks) begin
      fail($sformatf("watchdog: run still going after %0d clocks", watchdog_clocks));
      finish_run();
    end
  end

  function void fail(string text);
    errors++;
    $display("BENCH FAIL edge %0d: %s", clock_edge, text);
  endfunction

  function void finish_run();
    $display("acknowledgment after %0d clocks", ack_latency);
    $display("FIGURE cycles %0d", clock_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s, seed %0d", errors, test_name, seed);
    end
    $finish;
  endfunction

  // output and register port checks
  int words_seen = 0;
  int last_output_edge = 0;
  bit output_late = 0;
  int first_output_edge = -1;
  int window_words = 0;
  bit window_done = 0;
  bit measure = 0;
  bit ack_high = 0;
  int ack_edge = 0;
  logic [31:0] ack_data = '0;
  bit ack_late = 0;
  int ack_latency = -1;

  always @(negedge clk) begin
    if (reset_seen) begin
      monitor();
    end
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  end

  function void monitor();
    if (reset_low || clock_edge == reset_edge) begin
      if (clock_edge != reset_edge && (out_valid !== 1'b0 || reg_ack !== 1'b0)) begin
        fail($sformatf("out_valid %b and reg_ack %b in reset", out_valid, reg_ack));
      end
      words_seen = 0;
      output_late = 0;
      first_output_edge = -1;
      ack_high = 0;
      ack_late = 0;
      return;
    end
    check_output();
    check_register_port();
  endfunction

  function void check_output();
    logic [OUT_BITS-1:0] expected;
    int position;
    int due;
    bit reported;
    if (model.expected.size() > 0) begin
      due = model.expected_edge[0];
      if (words_seen > 0 && last_output_edge + 1 > due) begin
        due = last_output_edge + 1;
      end
    end
    if (out_valid === 1'b0) begin
      if (model.expected.size() > 0 && clock_edge >= due && !output_late) begin
        fail($sformatf("output word %0d not sent at edge %0d", words_seen, due));
        output_late = 1;
      end
      return;
    end
    if (out_valid !== 1'b1) begin
      fail($sformatf("out_valid is %b", out_valid));
      return;
    end
    if (first_output_edge < 0) begin
      first_output_edge = clock_edge;
    end
    if (measure && clock_edge >= first_output_edge + WINDOW && clock_edge < first_output_edge + 2 * WINDOW) begin
      window_words++;
    end
    if (model.expected.size() == 0) begin
      fail($sformatf("output word %0d sent before the frame of its last symbol was complete", words_seen));
      words_seen++;
      return;
    end
    if (clock_edge != due) begin
      fail($sformatf("output word %0d sent at edge %0d, expected at edge %0d", words_seen, clock_edge, due));
    end
    last_output_edge = clock_edge;
    output_late = 0;
    void'(model.expected_edge.pop_front());
    expected = model.expected.pop_front();
    if (out_data !== expected) begin
      reported = 0;
      for (int lane = 0; lane < LANES && !reported; lane++) begin
        for (int s = 0; s < SYMBOLS_PER_WORD && !reported; s++) begin
          position = lane * SYMBOLS_PER_WORD * DECISION_BITS + s * DECISION_BITS;
          if (out_data[position +: 2] !== expected[position +: 2]) begin
            fail($sformatf("word %0d lane %0d symbol %0d (frame %0d, block %0d, position %0d): expected %b, got %b",
                           words_seen, lane, words_seen * SYMBOLS_PER_WORD + s,
                           (words_seen * SYMBOLS_PER_WORD + s) / FRAME_SYMBOLS,
                           ((words_seen * SYMBOLS_PER_WORD + s) / DECIDED) % ENGINES,
                           (words_seen * SYMBOLS_PER_WORD + s) % DECIDED + WARMUP,
                           expected[position +: 2], out_data[position +: 2]));
            reported = 1;
          end
        end
      end
    end
    words_seen++;
  endfunction

  function void check_register_port();
    int latency;
    if (reg_ack === 1'b1 && !ack_high) begin
      if (!request_open) begin
        fail("reg_ack raised with no request open");
      end else begin
        latency = clock_edge - request_edge;
        if (ack_latency < 0) begin
          ack_latency = latency;
        end
        if (latency > ACK_CLOCKS || latency != ack_latency) begin
          fail($sformatf("reg_ack raised %0d clocks after the request accepted at edge %0d, earlier %0d, limit %0d",
                         latency, request_edge, ack_latency, ACK_CLOCKS));
        end
        if (request_read) begin
          if (!model.read_open) begin
            fail("read acknowledged but the model holds no open read");
          end else if (!model.read_matches(reg_rdata)) begin
            fail($sformatf("read of 0x%04x accepted at edge %0d returned 0x%08x, expected 0x%08x",
                           model.read_address, model.read_edge, reg_rdata, model.read_value));
          end
        end else if (reg_rdata !== '0) begin
          fail($sformatf("reg_rdata 0x%08x on a write acknowledgment", reg_rdata));
        end
        request_open = 0;
      end
      ack_high = 1;
      ack_edge = clock_edge;
      ack_data = reg_rdata;
      return;
    end

    if (reg_ack === 1'b1) begin
      if (reg_rdata !== ack_data) begin
        fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x while reg_ack was high", ack_data, reg_rdata));
        ack_data = reg_rdata;
      end
      if (request_fall_edge > ack_edge && clock_edge - request_fall_edge > ACK_CLOCKS && !ack_late) begin
        fail("reg_ack still high long after reg_req fell");
        ack_late = 1;
      end
      return;
    end

    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b", reg_ack));
      return;
    end
    if (ack_high && request_low_edge <= ack_edge) begin
      fail("reg_ack fell before reg_req was sampled low");
    end
    ack_high = 0;
    ack_late = 0;
    if (reg_rdata !== '0) begin
      fail($sformatf("reg_rdata 0x%08x while reg_ack is low", reg_rdata));
    end
    if (request_open && clock_edge - request_edge > ACK_CLOCKS && !ack_late) begin
      fail($sformatf("no acknowledgment within %0d clocks of the request accepted at edge %0d",
                     ACK_CLOCKS, request_edge));
      ack_late = 1;
    end
  endfunction

  // input stream
  int input_mode = STOP;
  int input_source = UNIFORM;
  int input_percent = 100;
  int input_limit = -1;
  int forced_word_edge = -1;
  int burst_left = 0;
  bit burst_on = 0;
  int channel_history[LANES][3];

  always @(negedge clk) begin
    bit drive;
    case (input_mode)
      CONTINUOUS: drive = 1;
      RANDOM: drive = $urandom_range(99) < input_percent;
      BURSTS: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = burst_on ? $urandom_range(40, 1) : $urandom_range(20, 1);
        end
        burst_left--;
        drive = burst_on;
      end
      PULSES: drive = $urandom_range(5) == 0;
      default: drive = 0;
    endcase
    if (input_limit >= 0 && model.words_accepted >= input_limit) begin
      drive = 0;
    end
    if (clock_edge + 1 == forced_word_edge) begin
      drive = 1;
    end
    in_valid = drive;
    in_data = drive ? next_word() : noise_word();
  end

  function automatic logic [IN_BITS-1:0] noise_word();
    logic [IN_BITS+31:0] word;
    for (int i = 0; i < IN_BITS; i += 32) begin
      word[i +: 32] = $urandom();
    end
    return word[IN_BITS-1:0];
  endfunction

  // A PAM4 source through a channel whose postcursors and crosstalk match the
  // channel set below, in units of 4x.
  function automatic logic [IN_BITS-1:0] next_word();
    logic [IN_BITS-1:0] word;
    int level[LANES];
    int value;
    int x;
    for (int s = 0; s < SYMBOLS_PER_WORD; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        level[lane] = level_of($urandom_range(3));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        case (input_source)
          CHANNEL: begin
            value = 20 * level[lane] + 6 * channel_history[lane][0] + 3 * channel_history[lane][1]
                    + channel_history[lane][2] + $urandom_range(12) - 6;
            if (lane > 0) value += 2 * channel_history[lane - 1][0] + channel_history[lane - 1][1];
            if (lane < LANES - 1) value += 2 * channel_history[lane + 1][0] + channel_history[lane + 1][1];
            x = saturate((value + 2) >>> 2, SAMPLE_BITS);
          end
          EXTREME: begin
            case ($urandom_range(3))
              0: x = -32;
              1: x = 31;
              default: x = int'($urandom_range(63)) - 32;
            endcase
          end
          POSITIVE: x = int'($urandom_range(31));
          NEGATIVE: x = -1 - int'($urandom_range(31));
          default: x = int'($urandom_range(63)) - 32;
        endcase
        word[lane * SYMBOLS_PER_WORD * SAMPLE_BITS + s * SAMPLE_BITS +: SAMPLE_BITS] = x[SAMPLE_BITS-1:0];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        channel_history[lane][2] = channel_history[lane][1];
        channel_history[lane][1] = channel_history[lane][0];
        channel_history[lane][0] = level[lane];
      end
    end
    return word;
  endfunction

  // register port
  int reset_count = 0;

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic raise_request(bit write, int address, int data);
    reg_req = 1;
    reg_write = write;
    reg_addr = address[15:0];
    reg_wdata = data;
    request_new = 1;
  endtask

  task automatic drop_request();
    reg_req = 0;
    reg_write = 1'($urandom());
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
  endtask

  task automatic wait_request_done(int resets);
    do begin
      @(negedge clk);
    end while (reg_ack !== 1'b1 && reset_count == resets);
    drop_request();
  endtask

  // one request, started at a falling edge once reg_ack is low
  task automatic access(bit write, int address, int data);
    int resets;
    resets = reset_count;
    while (reg_ack !== 1'b0 || rst_n !== 1'b1) begin
      @(negedge clk);
      if (reset_count != resets) return;
    end
    raise_request(write, address, data);
    wait_request_done(resets);
  endtask

  // one request accepted exactly at edge target, if the port is free in time
  task automatic access_at(int target, bit write, int address, int data, output bit done);
    int resets;
    resets = reset_count;
    done = 0;
    while (clock_edge < target - 1) begin
      @(negedge clk);
    end
    if (clock_edge != target - 1 || reg_ack !== 1'b0) return;
    raise_request(write, address, data);
    done = 1;
    wait_request_done(resets);
  endtask

  task automatic until_complete(int frames);
    while (model.frames_complete < frames) begin
      @(negedge clk);
    end
  endtask

  task automatic until_loaded(int frames);
    while (model.frames_loaded < frames) begin
      @(negedge clk);
    end
  endtask

  task automatic until_words(int count);
    while (model.words_accepted < count) begin
      @(negedge clk);
    end
  endtask

  task automatic read(int address);
    access(0, address, $urandom());
  endtask

  task automatic write(int address, int data);
    access(1, address, data);
  endtask

  task automatic commit();
    access(1, ADDRESS_COMMIT, $urandom());
  endtask

  // Reset for exactly length edges, from a falling edge. A request still
  // raised meets the first of them. With first_access a request is raised
  // for the first edge that samples rst_n high, and a word is driven there.
  task automatic reset_for(int length, bit first_access, bit write, int address, int data);
    reset_count++;
    rst_n = 0;
    forced_word_edge = clock_edge + length + 1;
    clocks(1);
    drop_request();
    clocks(length - 1);
    rst_n = 1;
    if (first_access) begin
      raise_request(write, address, data);
      wait_request_done(reset_count);
    end
  endtask

  // coefficient sets
  int set_coefficient[LANES][SLOTS];
  int set_level[LANES][4];

  function automatic void channel_set(bit vary);
    for (int lane = 0; lane < LANES; lane++) begin
      set_coefficient[lane][C1] = 6;
      set_coefficient[lane][C2] = 3;
      set_coefficient[lane][C3] = 1;
      set_coefficient[lane][N1_LOWER] = 2;
      set_coefficient[lane][N2_LOWER] = 1;
      set_coefficient[lane][N1_UPPER] = 2;
      set_coefficient[lane][N2_UPPER] = 1;
      set_coefficient[lane][SLOTS-1] = 0;
      if (vary) begin
        for (int slot = 0; slot < SLOTS - 1; slot++) begin
          set_coefficient[lane][slot] += int'($urandom_range(4)) - 2;
        end
      end
      set_level[lane][T0] = -40;
      set_level[lane][T1] = 0;
      set_level[lane][T2] = 40;
      set_level[lane][TARGET] = vary ? 18 + int'($urandom_range(4)) : 20;
    end
  endfunction

  function automatic int random_coefficient(bit extreme);
    if (extreme) begin
      case ($urandom_range(5))
        0: return -64;
        1: return 63;
        2: return -63;
        3: return 62;
        4: return 0;
        default: ;
      endcase
    end
    return int'($urandom_range(127)) - 64;
  endfunction

  function automatic int random_level(bit extreme);
    if (extreme) begin
      case ($urandom_range(5))
        0: return -256;
        1: return 255;
        2: return -255;
        3: return 254;
        default: ;
      endcase
    end
    return int'($urandom_range(511)) - 256;
  endfunction

  function automatic void random_set(bit extreme);
    int low;
    int middle;
    int high;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        set_coefficient[lane][slot] = random_coefficient(extreme);
      end
      low = random_level(extreme);
      middle = random_level(extreme);
      high = random_level(extreme);
      if ($urandom_range(3) != 0) begin
        if (middle < low) {low, middle} = {middle, low};
        if (high < middle) {middle, high} = {high, middle};
        if (middle < low) {low, middle} = {middle, low};
      end
      set_level[lane][T0] = low;
      set_level[lane][T1] = middle;
      set_level[lane][T2] = high;
      set_level[lane][TARGET] = random_level(extreme);
    end
  endfunction

  // writes the whole set with junk in the upper bits
  task automatic write_set();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_used(lane, slot)) write(ADDRESS_COEFFICIENT + SLOTS * lane + slot, ($urandom() << COEF_BITS) | (set_coefficient[lane][slot] & 'h7f));
      end
      for (int t = 0; t < 4; t++) begin
        write(ADDRESS_LEVEL + 4 * lane + t, ($urandom() << LEVEL_BITS) | (set_level[lane][t] & 'h1ff));
      end
    end
  endtask

  task automatic read_counters(int tile_mask);
    for (int t = 0; t < TILES; t++) begin
      if (tile_mask[t]) begin
        for (int k = 0; k < COEFS; k++) begin
          read(ADDRESS_COUNTER + 32 * t + k);
        end
      end
    end
  endtask

  task automatic read_random_counters(int count);
    repeat (count) begin
      read(ADDRESS_COUNTER + 32 * $urandom_range(TILES - 1) + $urandom_range(COEFS - 1));
    end
  endtask

  // Edge at which frame F (counted from reset) will be complete, while the
  // input is continuous from the next edge on.
  function automatic int frame_edge(int frame);
    int last_word;
    last_word = ((frame + 1) * FRAME_SYMBOLS - 1) / SYMBOLS_PER_WORD;
    return clock_edge + 1 + last_word - model.words_accepted;
  endfunction

  // Stop the input, wait for every loaded frame to leave the output and check
  // that no further word follows.
  task automatic drain();
    int quiet;
    int waited;
    input_mode = STOP;
    quiet = 0;
    waited = 0;
    while (quiet < 300 && waited < 3000) begin
      @(negedge clk);
      waited++;
      if (model.expected.size() == 0 && model.load_frame_edge.size() == 0 && model.counting_frames.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 300) begin
      fail($sformatf("%0d output words still missing after %0d clocks", model.expected.size(), waited));
    end
  endtask

  // runs
  initial begin
    model = new();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++) begin
        channel_history[lane][i] = 0;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);
    if (self_check() != 0) begin
      fail("the reference model disagrees with the symbols worked by hand");
    end
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "commits": run_commits();
      "lms": run_lms();
      "reset": run_reset();
      "registers": run_registers();
      "limits": run_limits();
      "random": run_random();
      "saturation": run_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Continuous channel-like input with a fixed set and periodic register
  // reads, for throughput and for the activity of the power analysis.
  task automatic run_workload();
    bit done;
    watchdog_clocks = 9000;
    input_source = CHANNEL;
    clocks(RESET_MIN + 3);
    rst_n = 1;
    clocks(2);
    channel_set(0);
    write_set();
    write(ADDRESS_CONTROL, 1);
    commit();
    read(ADDRESS_ID);
    measure = 1;
    input_mode = CONTINUOUS;
    while (!window_done) begin
      clocks(150);
      read(ADDRESS_STATUS);
      read_random_counters(2);
      if (first_output_edge >= 0 && clock_edge >= first_output_edge + 2 * WINDOW) begin
        window_done = 1;
      end
    end
    $display("FIGURE lane_symbols_per_clock %0.3f", real'(window_words * SYMBOLS_PER_WORD) / WINDOW);
    if (window_words * SYMBOLS_PER_WORD < SYMBOLS_PER_WORD * WINDOW) begin
      fail($sformatf("%0d words in a window of %0d clocks", window_words, WINDOW));
    end
    drain();
    read_counters('h81);
    read(ADDRESS_STATUS);
  endtask

  // Gaps of every kind in in_valid, a stop inside a frame and commits while
  // the input is idle.
  task automatic run_gaps();
    watchdog_clocks = 9000;
    input_source = UNIFORM;
    clocks(RESET_MIN + 1);
    rst_n = 1;
    clocks(3);
    random_set(0);
    write_set();
    commit();

    input_percent = 75;
    input_mode = RANDOM;
    until_complete(3);
    input_mode = BURSTS;
    until_complete(6);
    @(negedge clk);

    input_limit = model.frames_complete * FRAME_SYMBOLS / SYMBOLS_PER_WORD + 37;
    input_mode = CONTINUOUS;
    until_words(input_limit);
    @(negedge clk);
    clocks(300);
    random_set(0);
    write_set();
    commit();
    set_level[1][T1] = 5;
    write(ADDRESS_LEVEL + 4 + T1, 5);
    commit();
    read(ADDRESS_STATUS);
    clocks(100);
    input_limit = -1;
    input_mode = PULSES;
    until_complete(7);
    @(negedge clk);

    input_limit = (model.frames_complete + 1) * FRAME_SYMBOLS / SYMBOLS_PER_WORD + 1;
    input_mode = CONTINUOUS;
    until_words(input_limit);
    @(negedge clk);
    clocks(250);
    input_limit = -1;
    input_percent = 95;
    input_mode = RANDOM;
    until_complete(12);
    drain();
    read(ADDRESS_STATUS);
  endtask

  // Commits with the input idle, close together and at offsets around the
  // edge a(F) + K_COMMIT of frame starts.
  task automatic run_commits();
    int offsets[$];
    int frame;
    int target;
    int lane;
    bit done;
    watchdog_clocks = 9000;
    input_source = UNIFORM;
    offsets = '{-3, -2, -1, 0, 1, 2, 3, -40, 25};
    clocks(RESET_MIN + 2);
    rst_n = 1;
    clocks(1);

    random_set(0);
    write_set();
    commit();
    read(ADDRESS_STATUS);
    write(ADDRESS_LEVEL + T1, 30);
    commit();
    commit();
    read(ADDRESS_STATUS);

    input_mode = CONTINUOUS;
    clocks(2);
    frame = 1;
    foreach (offsets[i]) begin
      target = frame_edge(frame) + K_COMMIT + offsets[i];
      while (target - clock_edge < 40) begin
        frame++;
        target = frame_edge(frame) + K_COMMIT + offsets[i];
      end
      lane = $urandom_range(LANES - 1);
      write(ADDRESS_LEVEL + 4 * lane + T1, random_level(0));
      write(ADDRESS_COEFFICIENT + SLOTS * lane + C1, random_coefficient(0));
      access_at(target, 1, ADDRESS_COMMIT, $urandom(), done);
      if (!done) fail($sformatf("commit for edge %0d could not be placed", target));
      frame++;
    end

    // status reads on either side of a(F) + K_STATUS, with a commit that F loads
    for (int i = 0; i < 4; i++) begin
      target = frame_edge(frame) + K_STATUS - 1 + i % 2;
      while (target - clock_edge < 30) begin
        frame++;
        target = frame_edge(frame) + K_STATUS - 1 + i % 2;
      end
      access_at(target - 20, 1, ADDRESS_COMMIT, $urandom(), done);
      access_at(target, 0, ADDRESS_STATUS, $urandom(), done);
      if (!done) fail($sformatf("status read for edge %0d could not be placed", target));
      frame++;
    end

    // two commits with a write between them, both before a frame's edge and
    // one at the edge and one after it
    for (int side = 0; side < 2; side++) begin
      target = frame_edge(frame) + K_COMMIT - (side == 0 ? 30 : 0);
      while (target - clock_edge < 20) begin
        frame++;
        target = frame_edge(frame) + K_COMMIT - (side == 0 ? 30 : 0);
      end
      write(ADDRESS_LEVEL + T0, random_level(0));
      access_at(target, 1, ADDRESS_COMMIT, $urandom(), done);
      if (!done) fail($sformatf("commit for edge %0d could not be placed", target));
      write(ADDRESS_LEVEL + 4 + T2, random_level(0));
      commit();
      frame++;
    end

    // a stop inside a frame, commits while idle, then the rest of the frame
    input_limit = model.words_accepted + 50;
    until_words(input_limit);
    @(negedge clk);
    clocks(120);
    write(ADDRESS_COEFFICIENT + C2, random_coefficient(0));
    commit();
    read(ADDRESS_STATUS);
    input_limit = -1;
    input_mode = CONTINUOUS;
    clocks(400);
    drain();
    read(ADDRESS_STATUS);
    read_counters('hff);
  endtask

  // LMS counters with clears and enable writes placed at positions across
  // frames, read during traffic and at rest.
  task automatic run_lms();
    int frame;
    int position;
    int next;
    int target;
    int enable_off[$];
    int enable_length[$];
    bit covered[int];
    bit done;
    watchdog_clocks = 11000;
    input_source = CHANNEL;
    clocks(RESET_MIN + 4);
    rst_n = 1;
    clocks(2);
    channel_set(1);
    write_set();
    commit();
    input_mode = CONTINUOUS;
    clocks(2);

    enable_off = '{20, 70, -3, 40};
    enable_length = '{14, 20, 12, 60};

    // positions -6 to 86 in steps of 11, modulo 93, until a clear has landed
    // on each of them
    frame = 2;
    position = -6;
    while (covered.num() < 93 && frame < 40) begin
      target = frame_edge(frame) + K_COUNT + position - K_CLEAR;
      if (target - clock_edge < 3) begin
        frame++;
        continue;
      end
      access_at(target, 1, ADDRESS_CLEAR, $urandom_range(255, 1), done);
      if (done) covered[position] = 1;
      next = (position + 6 + 11) % 93 - 6;
      if (next < position) frame++;
      position = next;
    end
    $display("clears at %0d of the positions -6 to 86", covered.num());
    if (covered.num() < 93) fail("clears missed positions of the frame");

    // counting off and on again, within a frame and across frame edges
    foreach (enable_off[i]) begin
      frame = model.frames_complete + 1;
      target = frame_edge(frame) + K_COUNT + enable_off[i] - K_CLEAR;
      access_at(target, 1, ADDRESS_CONTROL, 0, done);
      access_at(target + enable_length[i], 1, ADDRESS_CONTROL, 1, done);
      if (!done) fail($sformatf("control write for edge %0d could not be placed", target + enable_length[i]));
      read_random_counters(2);
    end
    drain();
    read_counters('hff);
    write(ADDRESS_CONTROL, 0);
    input_mode = CONTINUOUS;
    clocks(200);
    drain();
    read_counters('h18);
    write(ADDRESS_CONTROL, 1);
    write(ADDRESS_CLEAR, 'h0f);
    read_counters('h11);
  endtask

  // Resets of the minimum length from the power-up state and in mid-traffic,
  // each with a request and a word at the first edge of normal operation.
  task automatic run_reset();
    int target;
    watchdog_clocks = 9000;
    input_source = UNIFORM;
    reset_for(RESET_MIN, 1, 0, ADDRESS_COUNTER + 5, 0);
    input_percent = 90;
    input_mode = RANDOM;
    random_set(0);
    write_set();
    commit();
    until_complete(3);
    clocks($urandom_range(60, 10));

    // during a register access, inside a frame
    fork
      read(ADDRESS_STATUS);
    join_none
    clocks(2);
    reset_for(RESET_MIN, 1, 0, ADDRESS_COUNTER + 32 * 3 + 7, 0);
    read(ADDRESS_STATUS);
    until_complete(2);
    random_set(0);
    write_set();
    commit();
    until_complete(4);

    // between a commit and the frame that loads it
    input_mode = CONTINUOUS;
    clocks(2);
    target = frame_edge(model.frames_complete);
    if (target - clock_edge < 40) begin
      target = frame_edge(model.frames_complete + 1);
    end
    write(ADDRESS_LEVEL + 8 + T2, random_level(0));
    commit();
    while (clock_edge < target - 2) begin
      @(negedge clk);
    end
    reset_for(RESET_MIN, 1, 1, ADDRESS_COEFFICIENT + 9, 'h35);
    read(ADDRESS_COEFFICIENT + 9);
    read(ADDRESS_STATUS);
    until_complete(3);

    // right after the last word of a frame, with a commit as the first request
    clocks(1);
    target = frame_edge(model.frames_complete);
    while (clock_edge < target) begin
      @(negedge clk);
    end
    reset_for(RESET_MIN, 1, 1, ADDRESS_COMMIT, 0);
    read(ADDRESS_STATUS);
    random_set(0);
    write_set();
    commit();
    until_complete(3);

    // in every clock of a register transfer, from the accepting edge to the
    // fall of reg_ack
    for (int delay = 0; delay <= ACK_CLOCKS + 3; delay++) begin
      raise_request(1, ADDRESS_COEFFICIENT + SLOTS + delay % (SLOTS - 1), 'h15);
      for (int i = 0; i < delay; i++) begin
        @(negedge clk);
        if (reg_ack === 1'b1) drop_request();
      end
      reset_for(RESET_MIN, 1, 0, ADDRESS_COEFFICIENT + SLOTS + delay % (SLOTS - 1), 0);
      clocks($urandom_range(12));
    end
    random_set(0);
    write_set();
    commit();
    until_complete(3);
    drain();
    read_counters('h81);
  endtask

  // Every register of the map and a sample of unused addresses, written and
  // read back to back.
  task automatic run_registers();
    int unused[$];
    int address;
    watchdog_clocks = 11000;
    input_source = UNIFORM;
    clocks(RESET_MIN + 5);
    rst_n = 1;
    raise_request(0, ADDRESS_ID, 0);
    wait_request_done(reset_count);

    // reset values
    for (address = 0; address < 8; address++) begin
      read(address);
    end
    for (address = ADDRESS_COEFFICIENT; address < ADDRESS_LEVEL + 4 * LANES + 4; address++) begin
      read(address);
    end
    for (address = ADDRESS_COUNTER; address < ADDRESS_COUNTER + 32 * TILES; address++) begin
      read(address);
    end

    // writes everywhere, then read back
    unused = '{'h0005, 'h0006, 'h000f, 'h0010, 'h00ff, 'h0130, 'h013f, 'h01ff, 'h0300, 'h0400,
               'h1000, 'h2100, 'h4200, 'h8000, 'hfe00, 'hffff};
    repeat (16) begin
      unused.push_back($urandom_range('hffff, 'h0300));
    end
    foreach (unused[i]) begin
      write(unused[i], $urandom());
    end
    write(ADDRESS_ID, $urandom());
    write(ADDRESS_STATUS, $urandom());
    write(ADDRESS_CONTROL, 'hfffffffe);
    read(ADDRESS_CONTROL);
    write(ADDRESS_CONTROL, 'h00000001);
    for (address = ADDRESS_COEFFICIENT; address < ADDRESS_LEVEL + 4 * LANES; address++) begin
      write(address, $urandom());
    end
    for (int t = 0; t < TILES; t++) begin
      write(ADDRESS_COUNTER + 32 * t + $urandom_range(31), $urandom());
    end
    foreach (unused[i]) begin
      read(unused[i]);
    end
    for (address = 0; address < 8; address++) begin
      read(address);
    end
    for (address = ADDRESS_COEFFICIENT; address < ADDRESS_LEVEL + 4 * LANES + 4; address++) begin
      read(address);
    end

    // with gaps between requests and the set in use
    for (address = ADDRESS_COEFFICIENT; address < ADDRESS_LEVEL + 4 * LANES; address++) begin
      clocks($urandom_range(3));
      write(address, $urandom());
      clocks($urandom_range(3));
      read(address);
    end
    commit();
    read(ADDRESS_STATUS);
    input_mode = CONTINUOUS;
    until_complete(2);
    write(ADDRESS_CLEAR, 0);
    drain();
    read(ADDRESS_STATUS);
    read_counters('h42);
    write(ADDRESS_CLEAR, 'h40);
    read_counters('h42);
  endtask

  // Thresholds of -256 and 255 and saturation of P and y, one set after
  // another with extreme samples. Steps 5 to 9 hold lanes 1 and 2 where s
  // and a slicer constant are far apart, with P and both neighbor terms of
  // one sign, so that the compare of s with T + c1 d[n-1] uses the top bits
  // of its width.
  task automatic run_limits();
    int missing;
    watchdog_clocks = 12000;
    input_source = EXTREME;
    clocks(RESET_MIN + 6);
    rst_n = 1;
    clocks(2);
    input_mode = CONTINUOUS;

    for (int step = 0; step < 12; step++) begin
      case (step)
        0: begin
          channel_set(0);
          for (int lane = 0; lane < LANES; lane++) begin
            set_level[lane][T0] = -256;
            set_level[lane][T1] = 0;
            set_level[lane][T2] = 255;
          end
        end
        1: begin
          // P clamps at -256 and c1 d[n-1] pushes y below it
          for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
              set_coefficient[lane][slot] = 43;
            end
            set_coefficient[lane][C1] = 10;
            set_level[lane][T0] = -256;
            set_level[lane][T1] = -226;
            set_level[lane][T2] = -255;
            set_level[lane][TARGET] = -256;
          end
        end
        2: begin
          for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
              set_coefficient[lane][slot] = -64;
            end
            set_level[lane][T0] = 255;
            set_level[lane][T1] = 255;
            set_level[lane][T2] = 254;
            set_level[lane][TARGET] = 255;
          end
        end
        3: begin
          for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
              set_coefficient[lane][slot] = 63;
            end
            set_level[lane][T0] = -256;
            set_level[lane][T1] = -256;
            set_level[lane][T2] = -256;
          end
        end
        4: begin
          // s runs past the 9-bit range before c1 brings y back
          for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
              set_coefficient[lane][slot] = -64;
            end
            set_coefficient[lane][C1] = 63;
            set_level[lane][T0] = -100;
            set_level[lane][T1] = 66;
            set_level[lane][T2] = 200;
          end
        end
        5, 9: begin
          // every decision +3 (-3 in step 9), so s = P + 384 against T - 192
          // (s = P - 384 against T + 192)
          for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
              set_coefficient[lane][slot] = 0;
            end
            set_coefficient[lane][C1] = -64;
            set_coefficient[lane][C2] = -43;
            set_coefficient[lane][N1_LOWER] = -64;
            set_coefficient[lane][N1_UPPER] = -64;
            set_level[lane][T0] = step == 5 ? -255 : 255;
            set_level[lane][T1] = step == 5 ? -250 : 250;
            set_level[lane][T2] = step == 5 ? -240 : 240;
            set_level[lane][TARGET] = step == 5 ? 200 : -200;
          end
        end
        6, 7, 8: begin
          // one threshold of -256 in a rotating slot, and decisions spread
          // over -1, +1 and +3 by the other two
          for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
              set_coefficient[lane][slot] = 0;
            end
            set_coefficient[lane][C1] = 10;
            set_coefficient[lane][C2] = -4;
            set_coefficient[lane][N1_LOWER] = -6;
            set_coefficient[lane][N1_UPPER] = -6;
            set_level[lane][(step + lane) % 3] = -256;
            set_level[lane][(step + lane + 1) % 3] = 40;
            set_level[lane][(step + lane + 2) % 3] = 90;
            set_level[lane][TARGET] = 30;
          end
        end
        default: random_set(1);
      endcase
      write_set();
      commit();
      case (step)
        5, 6, 7, 8: input_source = POSITIVE;
        9: input_source = NEGATIVE;
        default: input_source = EXTREME;
      endcase
      until_loaded(2 * step + 3);
    end
    drain();
    read_counters('hff);
    $display("decided symbols with P clamped %0d, s beyond 9 bits %0d, y clamped low %0d, high %0d",
             model.clamp_tally[0], model.clamp_tally[1], model.clamp_tally[2], model.clamp_tally[3]);
    $display("thresholds of -256 met only through the clamp of y %0d", model.floor_tally);
    for (int i = 0; i < 4; i++) begin
      if (model.clamp_tally[i] == 0) fail("a clamp of the sums was never reached");
    end
    if (model.floor_tally == 0) fail("no threshold of -256 met through the clamp of y");

    // every threshold slot of lanes 1 and 2 far from its constant, after each
    // reachable d[n-1]
    missing = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < 3; t++) begin
        $display("lane %0d T%0d, by d[n-1] -3 -1 +1 +3: threshold -256 %0d %0d %0d %0d, s - T - c1 d[n-1] >= 1024 %0d %0d %0d %0d, <= -1024 %0d %0d %0d %0d",
                 lane + 1, t,
                 model.lowest_tally[lane][t][0], model.lowest_tally[lane][t][1],
                 model.lowest_tally[lane][t][2], model.lowest_tally[lane][t][3],
                 model.wide_tally[lane][t][0], model.wide_tally[lane][t][1],
                 model.wide_tally[lane][t][2], model.wide_tally[lane][t][3],
                 model.mirror_tally[lane][t][0], model.mirror_tally[lane][t][1],
                 model.mirror_tally[lane][t][2], model.mirror_tally[lane][t][3]);
        for (int v = 1; v < 4; v++) begin
          if (model.lowest_tally[lane][t][v] == 0) missing++;
        end
        if (model.wide_tally[lane][t][3] == 0) missing++;
        if (model.mirror_tally[lane][t][0] == 0) missing++;
      end
    end
    if (missing > 0) fail($sformatf("%0d cases of the wide compare never reached", missing));
  endtask

  // A mix of everything with random sets, gaps, commits, clears and a reset.
  task automatic run_random();
    watchdog_clocks = 9000;
    input_source = $urandom_range(1) == 1 ? CHANNEL : UNIFORM;
    clocks(RESET_MIN + $urandom_range(5));
    rst_n = 1;
    random_set(1'($urandom_range(1)));
    write_set();
    commit();
    input_percent = 97;
    input_mode = RANDOM;
    repeat (12) begin
      clocks($urandom_range(120, 20));
      case ($urandom_range(5))
        0: begin
          random_set(1'($urandom_range(1)));
          write_set();
          commit();
        end
        1: write(ADDRESS_CLEAR, $urandom());
        2: write(ADDRESS_CONTROL, $urandom());
        3: read(ADDRESS_STATUS);
        default: read_random_counters(3);
      endcase
    end
    reset_for(RESET_MIN + $urandom_range(3), 1, 0, ADDRESS_STATUS, 0);
    random_set(0);
    write_set();
    commit();
    until_complete(4);
    drain();
    read_counters('hff);
  endtask

  // Counters driven into both limits and the status frame count past its wrap.
  // This takes about 5.4 million clocks, so it stays out of the list of runs.
  task automatic run_saturation();
    watchdog_clocks = 5600000;
    input_source = UNIFORM;
    clocks(RESET_MIN + 1);
    rst_n = 1;
    clocks(1);

    // every decision is +3, so lanes 0 and 1 count up and lanes 2 and 3 down
    random_set(0);
    for (int lane = 0; lane < LANES; lane++) begin
      set_level[lane][T0] = -256;
      set_level[lane][T1] = -256;
      set_level[lane][T2] = -256;
      set_level[lane][TARGET] = lane < 2 ? -256 : 255;
    end
    write_set();
    commit();
    input_mode = CONTINUOUS;
    while (model.frames_complete < 65540) begin
      clocks(50000);
      read(ADDRESS_STATUS);
      read_random_counters(2);
    end
    drain();
    read(ADDRESS_STATUS);
    read_counters('hff);
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < COEFS; k++) begin
        if (model.counter[t][k] != (k < 12 ? COUNTER_MAX : COUNTER_MIN)) begin
          fail($sformatf("counter %0d of tile %0d did not reach its limit", k, t));
        end
      end
    end
  endtask

endmodule
