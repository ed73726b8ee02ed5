`timescale 1ns/1ps

module ffe_tile_tb;

  import ffe_pkg::*;

  // SIZES
  localparam int POS_WIDTH     = TILE_SAMPLES * SAMPLE_WIDTH;
  localparam int NEG_BITS      = TILE_SAMPLES * NEG_WIDTH;
  localparam int EQ_WIDTH      = TILE_OUTPUTS * OUT_WIDTH;
  localparam int DIGIT_WEIGHTS = 1 + 4 + 16 + 64;
  localparam int MAX_ERRORS    = 20;
  localparam int PATTERN_WORDS = 425;
  localparam int PATTERN_SLOTS = 512;

  // Every row carries its sign bit inverted, which adds 256 at the row's digit weight. The
  // constant row takes that back for all taps and adds the rounding half, modulo 2^18.
  localparam logic [SUM_WIDTH-1:0] CONSTANT_ROW =
    SUM_WIDTH'((1 << (ROUND_SHIFT - 1)) - NUM_TAPS * (1 << (ROW_WIDTH - 1)) * DIGIT_WEIGHTS);

  // DUT
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     mul_valid = 1'b0;
  logic [POS_WIDTH-1:0]     mul_pos = '0;
  logic [NEG_BITS-1:0]      mul_neg = '0;
  logic [DIG_SEL_WIDTH-1:0] dig_sel = '0;
  logic [EQ_WIDTH-1:0]      eq_data;
  logic                     scan_en = 1'b0;
  logic [TILE_CHAINS-1:0]   scan_in = '0;
  logic [TILE_CHAINS-1:0]   scan_out;

  ffe_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .mul_valid (mul_valid),
    .mul_pos   (mul_pos),
    .mul_neg   (mul_neg),
    .dig_sel   (dig_sel),
    .eq_data   (eq_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int          seed = 1;
  real         period = 1.0;
  real         watchdog_ns = 50000.0;
  int          error_count = 0;
  logic [31:0] rng_state = 32'h6b8b_4567;

  function automatic void report(string what);
    if (error_count >= MAX_ERRORS) return;
    error_count++;
    $display("[%0.3f ns] %s ERROR %s", $realtime, test_name, what);
    if (error_count == MAX_ERRORS) begin
      $display("[%0.3f ns] %s stopped after %0d errors", $realtime, test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // BOOTH DIGITS
  function automatic logic [DIGIT_WIDTH-1:0] digit_code(int digit);
    case (digit)
      1:       return DIGIT_PLUS_ONE;
      2:       return DIGIT_PLUS_TWO;
      -1:      return DIGIT_MINUS_ONE;
      -2:      return DIGIT_MINUS_TWO;
      default: return DIGIT_ZERO;
    endcase
  endfunction

  function automatic int code_digit(logic [DIGIT_WIDTH-1:0] code);
    case (code)
      DIGIT_PLUS_ONE:  return 1;
      DIGIT_PLUS_TWO:  return 2;
      DIGIT_MINUS_ONE: return -1;
      DIGIT_MINUS_TWO: return -2;
      default:         return 0;
    endcase
  endfunction

  // Digit j is c[2j] + c[2j-1] - 2 c[2j+1], with c[-1] = 0
  function automatic logic [DIG_SEL_WIDTH-1:0] recode(int coeff[NUM_TAPS]);
    logic [DIG_SEL_WIDTH-1:0] selects;
    for (int k = 0; k < NUM_TAPS; k++) begin
      logic [COEFF_WIDTH:0] bits;
      bits = {COEFF_WIDTH'(coeff[k]), 1'b0};
      for (int j = 0; j < NUM_DIGITS; j++) begin
        int digit;
        digit = int'(bits[2*j+1]) + int'(bits[2*j]) - 2 * int'(bits[2*j+2]);
        selects[(NUM_DIGITS*k + j)*DIGIT_WIDTH +: DIGIT_WIDTH] = digit_code(digit);
      end
    end
    return selects;
  endfunction

  function automatic logic [DIG_SEL_WIDTH-1:0] random_digits();
    logic [DIG_SEL_WIDTH-1:0] selects;
    for (int row = 0; row < NUM_ROWS; row++) begin
      selects[row*DIGIT_WIDTH +: DIGIT_WIDTH] = digit_code(random_range(-2, 2));
    end
    return selects;
  endfunction

  function automatic logic [DIG_SEL_WIDTH-1:0] random_selects();
    int coeff[NUM_TAPS];
    for (int k = 0; k < NUM_TAPS; k++) coeff[k] = random_range(-128, 127);
    return recode(coeff);
  endfunction

  // REFERENCE MODEL
  // Output i of the tile takes tap k from sample i - k + HISTORY of the tile's window.
  function automatic logic [EQ_WIDTH-1:0] tile_result(logic [POS_WIDTH-1:0] positive, logic [NEG_BITS-1:0] negative,
                                                     logic [DIG_SEL_WIDTH-1:0] selects);
    logic [EQ_WIDTH-1:0] result;
    for (int i = 0; i < TILE_OUTPUTS; i++) begin
      logic [SUM_WIDTH-1:0] sum;
      int exact;
      int rounded;
      sum = CONSTANT_ROW;
      exact = 0;
      for (int k = 0; k < NUM_TAPS; k++) begin
        int s;
        logic [SAMPLE_WIDTH-1:0] sample;
        logic [NEG_WIDTH-1:0]    negated;
        logic [ROW_WIDTH-1:0]    plus;
        logic [ROW_WIDTH-1:0]    minus;
        s = i - k + HISTORY;
        sample = positive[s*SAMPLE_WIDTH +: SAMPLE_WIDTH];
        negated = negative[s*NEG_WIDTH +: NEG_WIDTH];
        plus = {{(ROW_WIDTH-SAMPLE_WIDTH){sample[SAMPLE_WIDTH-1]}}, sample};
        minus = {{(ROW_WIDTH-NEG_WIDTH){negated[NEG_WIDTH-1]}}, negated};
        for (int j = 0; j < NUM_DIGITS; j++) begin
          logic [DIGIT_WIDTH-1:0] code;
          logic [ROW_WIDTH-1:0]   row;
          code = selects[(NUM_DIGITS*k + j)*DIGIT_WIDTH +: DIGIT_WIDTH];
          case (code)
            DIGIT_PLUS_ONE:  row = plus;
            DIGIT_PLUS_TWO:  row = plus << 1;
            DIGIT_MINUS_ONE: row = minus;
            DIGIT_MINUS_TWO: row = minus << 1;
            default:         row = '0;
          endcase
          row[ROW_WIDTH-1] = ~row[ROW_WIDTH-1];
          sum += SUM_WIDTH'(row) << (2 * j);
          exact += code_digit(code) * (4 ** j) * int'($signed(sample));
        end
      end

      // the row sum must equal the plain rounded sum, or the model itself is wrong
      rounded = (exact + (1 << (ROUND_SHIFT - 1))) >>> ROUND_SHIFT;
      if (sum[SUM_WIDTH-1 -: OUT_WIDTH] !== OUT_WIDTH'(rounded)) begin
        report($sformatf("model rows give %0d for output %0d, exact sum %0d rounds to %0d",
                         $signed(sum[SUM_WIDTH-1 -: OUT_WIDTH]), i, exact, rounded));
      end
      result[i*OUT_WIDTH +: OUT_WIDTH] = sum[SUM_WIDTH-1 -: OUT_WIDTH];
    end
    return result;
  endfunction

  // PIPELINE MODEL
  // T2 has no reset, so eq_data is judged once the first word after the first reset has reached it.
  logic                model_live = 1'b0;
  logic                model_t1_valid = 1'b0;
  logic                model_t1_known = 1'b0;
  logic                model_t2_known = 1'b0;
  logic [EQ_WIDTH-1:0] model_t1 = '0;
  logic [EQ_WIDTH-1:0] model_t2 = '0;
  logic                last_rst_n = 1'b1;
  int                  cycle_count = 0;
  int                  words_in = 0;
  int                  words_out = 0;
  int                  checked_cycles = 0;
  int                  hold_cycles = 0;
  int                  exposed_holds = 0;   // holds with a different word waiting in T1
  int                  reset_entries = 0;   // reset on the edge at which a word enters T1
  int                  reset_t1 = 0;
  int                  reset_t2 = 0;
  int                  first_accesses = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (!rst_n) model_live = 1'b1;
    if (model_live) begin
      if (!rst_n && mul_valid) reset_entries++;
      if (!rst_n && model_t1_valid) reset_t1++;
      if (!rst_n && !model_t1_valid && model_t2_known) reset_t2++;
      if (rst_n && !last_rst_n && mul_valid) first_accesses++;

      if (model_t1_valid) begin
        model_t2 = model_t1;
        model_t2_known = model_t1_known;
        words_out++;
      end else if (model_t2_known) begin
        hold_cycles++;
        if (model_t1_known && model_t1 !== model_t2) exposed_holds++;
      end

      if (mul_valid) begin
        model_t1 = tile_result(mul_pos, mul_neg, dig_sel);
        model_t1_known = 1'b1;
        if (rst_n) words_in++;
      end

      model_t1_valid = rst_n && mul_valid;
    end
    last_rst_n = rst_n;
  end

  // OUTPUT CHECK
  always @(negedge clk) begin
    if (model_t2_known) begin
      checked_cycles++;
      if (eq_data !== model_t2) begin
        for (int i = 0; i < TILE_OUTPUTS; i++) begin
          if (eq_data[i*OUT_WIDTH +: OUT_WIDTH] !== model_t2[i*OUT_WIDTH +: OUT_WIDTH]) begin
            report($sformatf("cycle %0d: eq_data output %0d is %0d, expected %0d", cycle_count, i,
                             $signed(eq_data[i*OUT_WIDTH +: OUT_WIDTH]),
                             $signed(model_t2[i*OUT_WIDTH +: OUT_WIDTH])));
          end
        end
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge and are sampled at the next rising edge.
  int                       window[TILE_SAMPLES];
  logic [DIG_SEL_WIDTH-1:0] selects = '0;
  logic                     scramble = 1'b1;   // bubbles drive noise instead of holding the inputs

  function automatic int sample_of(int kind);
    case (kind)
      1:       return random32() % 2 ? -64 : 63;
      2:       return random_range(-3, 3);
      3:       return -64;
      4:       return 63;
      5:       return 0;
      default: return random_range(-64, 63);
    endcase
  endfunction

  function automatic void advance_window(int kind);
    for (int s = 0; s < HISTORY; s++) window[s] = window[s + TILE_OUTPUTS];
    for (int s = HISTORY; s < TILE_SAMPLES; s++) window[s] = sample_of(kind);
  endfunction

  function automatic void fill_window(int kind);
    for (int s = 0; s < TILE_SAMPLES; s++) window[s] = sample_of(kind);
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    scan_in = TILE_CHAINS'(random32());
  endtask

  task automatic put_word();
    mul_valid = 1'b1;
    for (int s = 0; s < TILE_SAMPLES; s++) begin
      mul_pos[s*SAMPLE_WIDTH +: SAMPLE_WIDTH] = SAMPLE_WIDTH'(window[s]);
      mul_neg[s*NEG_WIDTH +: NEG_WIDTH] = NEG_WIDTH'(-window[s]);
    end
    dig_sel = selects;
  endtask

  task automatic put_bubble();
    mul_valid = 1'b0;
    if (scramble) begin
      mul_pos = POS_WIDTH'({random32(), random32(), random32(), random32()});
      mul_neg = NEG_BITS'({random32(), random32(), random32(), random32()});
      dig_sel = random_digits();
    end
  endtask

  task automatic send_word(int kind);
    next_cycle();
    advance_window(kind);
    put_word();
  endtask

  task automatic send_bubbles(int count);
    repeat (count) begin
      next_cycle();
      put_bubble();
    end
  endtask

  task automatic send_random(int count, int bubble_percent, int kind, int change_permille);
    repeat (count) begin
      if (random_range(0, 999) < change_permille) selects = random_selects();
      if (random_range(0, 99) < bubble_percent) send_bubbles(1);
      else send_word(kind);
    end
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    mul_valid = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
  endtask

  task automatic drain();
    send_bubbles(4);
  endtask

  task automatic expect_count(string what, int count);
    if (count == 0) report($sformatf("the run never produced %s", what));
  endtask

  // WORKLOAD
  // Coefficients stay fixed and bubbles hold the inputs, as the top's multiple registers do.
  int pattern_sum = 0;

  task automatic test_workload();
    int coeff[NUM_TAPS];
    int first_cycle;
    int pattern_words;
    int full_words;
    scramble = 1'b0;
    bring_up();
    for (int k = 0; k < NUM_TAPS; k++) coeff[k] = random_range(-128, 127);
    selects = recode(coeff);
    fill_window(0);

    first_cycle = cycle_count;
    pattern_words = words_in;
    for (int n = 0; n < 4 * PATTERN_SLOTS; n++) begin
      pattern_sum += PATTERN_WORDS;
      if (pattern_sum >= PATTERN_SLOTS) begin
        pattern_sum -= PATTERN_SLOTS;
        send_word(0);
      end else begin
        send_bubbles(1);
      end
    end
    next_cycle();
    pattern_words = words_in - pattern_words;
    full_words = words_in;
    put_bubble();
    for (int n = 0; n < PATTERN_SLOTS; n++) send_word(0);
    next_cycle();
    full_words = words_in - full_words;
    put_bubble();
    for (int n = 0; n < PATTERN_SLOTS; n++) begin
      pattern_sum += PATTERN_WORDS;
      if (pattern_sum >= PATTERN_SLOTS) begin
        pattern_sum -= PATTERN_SLOTS;
        send_word(0);
      end else begin
        send_bubbles(1);
      end
    end
    drain();

    if (pattern_words != 4 * PATTERN_WORDS) report($sformatf("pattern window took %0d words", pattern_words));
    if (full_words != PATTERN_SLOTS) report($sformatf("full-rate window took %0d words", full_words));
    if (words_out != words_in) report($sformatf("%0d words entered and %0d reached T2", words_in, words_out));
    $display("FIGURE cycles %0d", cycle_count - first_cycle);
  endtask

  // BUBBLES
  task automatic test_bubbles();
    bring_up();
    selects = random_selects();
    send_random(600, 10, 0, 20);
    send_random(600, 50, 0, 20);
    send_random(600, 90, 0, 20);

    // long gaps, with the digit selects changed inside them
    repeat (20) begin
      send_random(random_range(1, 6), 0, 0, 0);
      send_bubbles(random_range(4, 40));
      selects = random_selects();
    end

    // words and bubbles in strict alternation
    repeat (200) begin
      send_word(0);
      send_bubbles(1);
    end
    drain();
    expect_count("a held output", hold_cycles);
  endtask

  // DIGIT SELECTS
  task automatic test_digits();
    bring_up();

    // each row alone, with each non-zero code
    for (int k = 0; k < NUM_TAPS; k++) begin
      for (int j = 0; j < NUM_DIGITS; j++) begin
        for (int digit = -2; digit <= 2; digit++) begin
          if (digit == 0) continue;
          selects = '0;
          selects[(NUM_DIGITS*k + j)*DIGIT_WIDTH +: DIGIT_WIDTH] = digit_code(digit);
          send_word(digit == -2 ? 3 : 0);
        end
      end
    end

    // new digits on every word, back to back and with bubbles
    repeat (400) begin
      selects = random_digits();
      send_word(0);
    end
    repeat (400) begin
      selects = random_selects();
      if (random_range(0, 99) < 30) send_bubbles(random_range(1, 3));
      send_word(random_range(0, 2));
    end
    drain();
  endtask

  // EXTREMES
  task automatic extreme_words(int low, int high, int kind, int count);
    int coeff[NUM_TAPS];
    for (int k = 0; k < NUM_TAPS; k++) coeff[k] = random32() % 2 ? low : high;
    selects = recode(coeff);
    repeat (count) send_word(kind);
  endtask

  task automatic uniform_words(int value, int kind, int count);
    int coeff[NUM_TAPS];
    for (int k = 0; k < NUM_TAPS; k++) coeff[k] = value;
    selects = recode(coeff);
    repeat (count) send_word(kind);
  endtask

  task automatic test_extremes();
    bring_up();

    // every coefficient against every sample on one tap, eight products a word
    for (int coeff = -128; coeff <= 127; coeff++) begin
      int taps[NUM_TAPS];
      int tap;
      tap = (coeff + 128) % NUM_TAPS;
      for (int k = 0; k < NUM_TAPS; k++) taps[k] = 0;
      taps[tap] = coeff;
      selects = recode(taps);
      for (int base = 0; base < 128; base += TILE_OUTPUTS) begin
        next_cycle();
        fill_window(0);
        for (int i = 0; i < TILE_OUTPUTS; i++) window[i - tap + HISTORY] = base + i - 64;
        put_word();
      end
    end

    // full-scale sums of both signs
    uniform_words(-128, 3, 3);
    uniform_words(-128, 4, 3);
    uniform_words(127, 3, 3);
    uniform_words(127, 4, 3);
    uniform_words(0, 1, 3);
    uniform_words(-1, 2, 3);
    uniform_words(1, 5, 2);
    repeat (40) extreme_words(-128, 127, 1, 4);
    repeat (20) extreme_words(-128, 127, 0, 4);
    repeat (20) extreme_words(-1, 1, 2, 4);

    // signs matched to the samples, the largest magnitude of each sign
    for (int sign = 0; sign < 2; sign++) begin
      int coeff[NUM_TAPS];
      for (int k = 0; k < NUM_TAPS; k++) coeff[k] = (k % 2 == sign) ? -128 : 127;
      selects = recode(coeff);
      repeat (4) begin
        next_cycle();
        for (int s = 0; s < TILE_SAMPLES; s++) window[s] = (s % 2 == 0) ? -64 : 63;
        put_word();
        next_cycle();
        for (int s = 0; s < TILE_SAMPLES; s++) window[s] = (s % 2 == 1) ? -64 : 63;
        put_word();
      end
    end
    drain();
  endtask

  // RESETS
  // A reset on the edge at which a word enters T1 lets T1 take the word but clears its valid,
  // so T2 must keep the word before it.
  task automatic reset_with_word();
    next_cycle();
    advance_window(0);
    put_word();
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    put_bubble();
  endtask

  task automatic test_reset();
    bring_up();
    selects = random_selects();

    // isolated word entering T1 at the reset edge
    repeat (4) begin
      send_random(6, 0, 0, 0);
      send_bubbles(3);
      selects = random_selects();
      reset_with_word();
      send_bubbles(4);
    end

    // reset in the middle of back-to-back words
    repeat (4) begin
      send_random(5, 0, 0, 500);
      selects = random_selects();
      reset_with_word();
      send_random(5, 0, 0, 500);
      send_bubbles(2);
    end

    // word in T1 and none entering at the reset edge
    repeat (4) begin
      send_word(0);
      next_cycle();
      put_bubble();
      rst_n = 1'b0;
      next_cycle();
      rst_n = 1'b1;
      put_bubble();
      send_bubbles(3);
    end

    // word in T2 only
    repeat (4) begin
      send_word(0);
      send_bubbles(1);
      next_cycle();
      put_bubble();
      rst_n = 1'b0;
      next_cycle();
      rst_n = 1'b1;
      put_bubble();
      send_bubbles(2);
    end

    // long reset with words arriving, then a word in the first cycle after it
    repeat (4) begin
      send_random(4, 0, 0, 0);
      next_cycle();
      rst_n = 1'b0;
      put_bubble();
      repeat (4) begin
        selects = random_selects();
        send_word(0);
      end
      next_cycle();
      rst_n = 1'b1;
      advance_window(0);
      put_word();
      send_random(3, 0, 0, 0);
      send_bubbles(3);
    end

    // reset released into a bubble, then a word
    repeat (4) begin
      send_random(3, 0, 0, 0);
      next_cycle();
      rst_n = 1'b0;
      advance_window(0);
      put_word();
      send_bubbles(1);
      next_cycle();
      rst_n = 1'b1;
      put_bubble();
      send_word(0);
      send_bubbles(3);
    end
    drain();

    expect_count("a reset on the edge of a word entering T1", reset_entries);
    expect_count("a reset with a word in T1", reset_t1);
    expect_count("a reset with a word in T2 alone", reset_t2);
    expect_count("a word in the first cycle after a reset", first_accesses);
    expect_count("a hold with another word in T1", exposed_holds);
  endtask

  task automatic test_reset_random();
    bring_up();
    selects = random_selects();
    repeat (2500) begin
      if (random_range(0, 99) < 5) begin
        int length;
        length = random_range(1, 4);
        next_cycle();
        rst_n = 1'b0;
        if (random_range(0, 1) == 1) begin
          advance_window(0);
          put_word();
        end else begin
          put_bubble();
        end
        if (length > 1) send_random(length - 1, 50, 0, 300);
        next_cycle();
        rst_n = 1'b1;
        if (random_range(0, 1) == 1) begin
          advance_window(0);
          put_word();
        end else begin
          put_bubble();
        end
      end else begin
        send_random(1, 30, 0, 50);
      end
    end
    drain();

    expect_count("a reset on the edge of a word entering T1", reset_entries);
    expect_count("a reset with a word in T1", reset_t1);
    expect_count("a reset with a word in T2 alone", reset_t2);
    expect_count("a word in the first cycle after a reset", first_accesses);
    expect_count("a hold with another word in T1", exposed_holds);
  endtask

  // MIXED
  task automatic test_mixed();
    bring_up();
    selects = random_selects();
    repeat (60) begin
      int choice;
      choice = random_range(0, 9);
      if (choice == 0) begin
        next_cycle();
        rst_n = 1'b0;
        put_bubble();
        send_random(random_range(0, 2), 40, 0, 200);
        next_cycle();
        rst_n = 1'b1;
        put_bubble();
      end else if (choice == 1) begin
        selects = random_digits();
      end
      send_random(random_range(10, 60), random_range(0, 60), random_range(0, 5), random_range(0, 100));
    end
    drain();
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("period_ns=%f", period));
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 32'h1;
    for (int s = 0; s < TILE_SAMPLES; s++) window[s] = 0;

    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(watchdog_ns);
        report($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "bubbles":      test_bubbles();
      "digits":       test_digits();
      "extremes":     test_extremes();
      "reset":        test_reset();
      "reset_random": test_reset_random();
      "mixed":        test_mixed();
      default:        report($sformatf("unknown test %s", test_name));
    endcase

    if (words_out != words_in) report($sformatf("%0d words entered and %0d reached T2", words_in, words_out));
    if (checked_cycles == 0) report("no cycle was checked");
    $display("[%0.3f ns] %s: %0d words, %0d cycles checked, %0d held, %0d held against another word in T1, %0d errors",
             $realtime, test_name, words_out, checked_cycles, hold_cycles, exposed_holds, error_count);
    if (error_count != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
