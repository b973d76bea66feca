// Unit testbench of the burst-length unit against the burst length and line rate of the specification.
module engine_length_tb;

  localparam longint WORDS_BOUND = (64'd1 << 20) - 256;  // W stays below
  localparam longint CYCLES_ALL_ONES = (64'd1 << 20) - 1;
  localparam int WAIT_BOUND = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [19:0] fs_words = '0;
  logic [7:0]  info_words = '0;
  logic [4:0]  extra_puncture = '0;
  logic [7:0]  preamble_count = '0;
  logic        busy;
  logic        done;
  logic [19:0] line_cycles;

  always #5 clk = !clk;

  engine_length u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .fs_words       (fs_words),
    .info_words     (info_words),
    .extra_puncture (extra_puncture),
    .preamble_count (preamble_count),
    .busy           (busy),
    .done           (done),
    .line_cycles    (line_cycles)
  );

  int edge_count = 0;
  int errors = 0;
  int latency_limit = 32;
  int random_cases = 4000;

  always @(posedge clk) begin
    edge_count++;
  end

  function automatic void fail(string message);
    if (errors < 50) $display("ERROR edge %0d: %s", edge_count, message);
    errors++;
  endfunction

  // REFERENCE
  // Burst length: n = ceil(W / K), M = preamble + 1 + W + n x (42 - X).
  // Line rate: M words take 9 x floor(M / 7) + r cycles, one more when r > 4, r = M mod 7.
  // A profile at its reset value has K = 0, which the unit takes as K = 1.
  function automatic longint burst_words(longint words, int k, int x, int preamble);
    longint codewords;
    if (k == 0) k = 1;
    codewords = words / k;
    if (words % k != 0) codewords++;
    return preamble + 1 + words + codewords * (42 - x);
  endfunction

  function automatic longint cadence_cycles(longint line_words);
    longint periods;
    longint leftover;
    periods = line_words / 7;
    leftover = line_words % 7;
    return 9 * periods + leftover + ((leftover > 4) ? 1 : 0);
  endfunction

  function automatic longint expected_cycles(longint words, int k, int x, int preamble);
    longint cycles;
    cycles = cadence_cycles(burst_words(words, k, x, preamble));
    return (cycles > CYCLES_ALL_ONES) ? CYCLES_ALL_ONES : cycles;
  endfunction

  // COVERAGE
  int cases_run = 0;
  int leftover_seen [7];
  int saturated_seen = 0;
  int long_words_seen = 0;                 // M at or above 2^20
  int zero_k_seen = 0;
  int illegal_x_seen = 0;
  int ignored_starts = 0;
  int back_to_back = 0;
  int resets_mid = 0;
  int latency_least = WAIT_BOUND;
  int latency_most = 0;

  // OPERANDS
  // The caller holds them from the cycle after start to done, so they are random elsewhere.
  task automatic scramble_operands();
    fs_words = 20'($urandom());
    info_words = 8'($urandom());
    extra_puncture = 5'($urandom());
    preamble_count = 8'($urandom());
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      start = 1'b0;
      scramble_operands();
      @(negedge clk);
      if (busy !== 1'b0) fail($sformatf("busy %b while idle", busy));
      if (done !== 1'b0) fail($sformatf("done %b while idle", done));
    end
  endtask

  // ONE COMPUTATION
  // Starts at a falling edge and returns at the falling edge in the cycle of done. With
  // extra_start set, start is also raised once while the unit is busy, which must change nothing.
  task automatic compute(longint words, int k, int x, int preamble, bit extra_start);
    int cycles;
    int extra_cycle;
    longint expected;
    longint line_words;

    if (busy !== 1'b0) fail($sformatf("busy %b in the cycle of start", busy));
    start = 1'b1;
    scramble_operands();
    @(negedge clk);
    start = 1'b0;
    fs_words = 20'(words);
    info_words = 8'(k);
    extra_puncture = 5'(x);
    preamble_count = 8'(preamble);
    if (done !== 1'b0) fail($sformatf("done %b in the cycle after start", done));
    extra_cycle = extra_start ? 1 + int'($urandom_range(0, 15)) : -1;
    cycles = 1;
    while (done !== 1'b1 && cycles < WAIT_BOUND) begin
      if (busy !== 1'b1) fail($sformatf("busy %b %0d cycles after start, before done", busy, cycles));
      if (done !== 1'b0) fail($sformatf("done %b %0d cycles after start", done, cycles));
      start = (cycles == extra_cycle);
      if (cycles == extra_cycle) ignored_starts++;
      @(negedge clk);
      start = 1'b0;
      cycles++;
    end

    if (done !== 1'b1) begin
      fail($sformatf("no done within %0d cycles of start (W %0d, K %0d, X %0d, preamble %0d)", WAIT_BOUND, words, k,
                     x, preamble));
      return;
    end
    if (cycles > latency_limit) fail($sformatf("done %0d cycles after start, limit %0d", cycles, latency_limit));
    if (busy !== 1'b0) fail($sformatf("busy %b with done", busy));
    latency_least = (cycles < latency_least) ? cycles : latency_least;
    latency_most = (cycles > latency_most) ? cycles : latency_most;

    expected = expected_cycles(words, k, x, preamble);
    if (line_cycles !== 20'(expected))
      fail($sformatf("W %0d, K %0d, X %0d, preamble %0d: line_cycles %0d, expected %0d", words, k, x, preamble,
                     line_cycles, expected));

    cases_run++;
    line_words = burst_words(words, k, x, preamble);
    if (expected == CYCLES_ALL_ONES) saturated_seen++;
    else leftover_seen[line_words % 7]++;
    if (line_words >= (64'd1 << 20)) long_words_seen++;
    if (k == 0) zero_k_seen++;
    if (x > 22) illegal_x_seen++;
  endtask

  // A random gap of 0 to 3 cycles, where 0 starts again in the cycle of done
  task automatic compute_next(longint words, int k, int x, int preamble, bit extra_start);
    int gap;
    gap = $urandom_range(0, 3);
    if (gap == 0) back_to_back++;
    idle(gap);
    compute(words, k, x, preamble, extra_start);
  endtask

  // SATURATION EDGE
  // The largest W whose length is below all ones, from the unsaturated reference, which grows with W.
  function automatic longint last_unsaturated(int k, int x, int preamble);
    longint low;
    longint high;
    longint middle;
    low = 0;
    high = WORDS_BOUND - 1;
    if (cadence_cycles(burst_words(high, k, x, preamble)) < CYCLES_ALL_ONES) return high;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (cadence_cycles(burst_words(middle, k, x, preamble)) < CYCLES_ALL_ONES) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  // STIMULUS
  longint edge_words [] = '{0, 1, 2, 3, 6, 7, 8, 227, 228, 229, 255, 256, 257, 4095, 65535, 524287, 524288,
                            WORDS_BOUND - 2, WORDS_BOUND - 1};
  int     edge_k [] = '{0, 1, 2, 3, 4, 5, 7, 8, 127, 128, 227, 228, 229, 254, 255};
  int     edge_x [] = '{0, 1, 21, 22, 23, 31};
  int     edge_preamble [] = '{0, 1, 254, 255};

  initial begin
    longint words;
    longint boundary;
    int     k;
    int     x;
    int     preamble;
    int     width;

    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("random_cases=%d", random_cases));
    $display("latency limit %0d cycles, %0d random cases", latency_limit, random_cases);

    scramble_operands();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    // Edge values, every combination
    foreach (edge_words[w])
      foreach (edge_k[kk])
        foreach (edge_x[xx])
          foreach (edge_preamble[pp])
            compute_next(edge_words[w], edge_k[kk], edge_x[xx], edge_preamble[pp], 1'b0);

    // Around the saturation of line_cycles
    for (int i = 0; i < 200; i++) begin
      k = $urandom_range(0, 255);
      x = $urandom_range(0, 31);
      preamble = $urandom_range(0, 255);
      boundary = last_unsaturated(k, x, preamble);
      for (longint w = boundary - 2; w <= boundary + 2; w++)
        if (w >= 0 && w < WORDS_BOUND) compute_next(w, k, x, preamble, 1'b0);
    end

    // Random operands, half of W uniform and half of random width
    for (int i = 0; i < random_cases; i++) begin
      if (i % 2 == 0) begin
        words = $urandom_range(0, int'(WORDS_BOUND - 1));
      end else begin
        width = $urandom_range(0, 20);
        words = longint'($urandom()) & ((64'd1 << width) - 1);
        if (words >= WORDS_BOUND) words = WORDS_BOUND - 1;
      end
      compute_next(words, $urandom_range(0, 255), $urandom_range(0, 31), $urandom_range(0, 255), $urandom_range(0, 3) == 0);
    end

    // Reset in mid-computation, then a computation in the first cycle after it
    for (int i = 0; i < 20; i++) begin
      idle(1);
      start = 1'b1;
      scramble_operands();
      @(negedge clk);
      start = 1'b0;
      repeat ($urandom_range(0, 30)) @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      if (busy !== 1'b0 || done !== 1'b0) fail($sformatf("busy %b, done %b after a reset", busy, done));
      rst_n = 1'b1;
      resets_mid++;
      compute($urandom_range(0, int'(WORDS_BOUND - 1)), $urandom_range(0, 255), $urandom_range(0, 31),
              $urandom_range(0, 255), 1'b0);
    end
    idle(3);

    // RESULTS
    $display("%0d computations, done %0d to %0d cycles after start", cases_run, latency_least, latency_most);
    $display("line words mod 7 below saturation: %0d %0d %0d %0d %0d %0d %0d", leftover_seen[0], leftover_seen[1],
             leftover_seen[2], leftover_seen[3], leftover_seen[4], leftover_seen[5], leftover_seen[6]);
    $display("%0d saturated (%0d with M at or above 2^20), %0d with K = 0, %0d with X above 22", saturated_seen,
             long_words_seen, zero_k_seen, illegal_x_seen);
    $display("%0d starts while busy, %0d starts in the cycle of done, %0d resets in mid-computation", ignored_starts,
             back_to_back, resets_mid);
    foreach (leftover_seen[r])
      if (leftover_seen[r] == 0) fail($sformatf("no unsaturated case with M mod 7 = %0d", r));
    if (saturated_seen == 0 || long_words_seen == 0 || zero_k_seen == 0 || illegal_x_seen == 0 || ignored_starts == 0
        || back_to_back == 0 || resets_mid == 0)
      fail("a class of cases was never run");
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
