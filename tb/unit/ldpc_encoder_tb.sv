// Unit testbench of the LDPC encoder against a bit-level model of the code.
module ldpc_encoder_tb;

  parameter int ROTATORS = 3;

  localparam int INFO_WORDS = 228;
  localparam int COLUMNS = 57;
  localparam int ROWS = 12;
  localparam int MAX_WEIGHT = (ROTATORS == 1) ? 5 : 8;
  localparam int WATCHDOG = 400000;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic [7:0]  k;
    logic [4:0]  punct;
  } in_word_t;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
  } out_word_t;

  logic        clk;
  logic        rst_n;
  logic        enc_valid;
  logic        enc_ready;
  logic [63:0] enc_data;
  logic        enc_first;
  logic        enc_last;
  logic [7:0]  enc_k;
  logic [4:0]  enc_punct;
  logic        line_valid;
  logic        line_ready;
  logic [63:0] line_data;
  logic        line_first;
  logic        line_last;
  logic        bm_wr_en;
  logic [6:0]  bm_wr_addr;
  logic [63:0] bm_wr_data;
  logic        cfg_encoder_en;

  ldpc_encoder #(
    .ROTATORS (ROTATORS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enc_valid      (enc_valid),
    .enc_ready      (enc_ready),
    .enc_data       (enc_data),
    .enc_first      (enc_first),
    .enc_last       (enc_last),
    .enc_k          (enc_k),
    .enc_punct      (enc_punct),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_data      (line_data),
    .line_first     (line_first),
    .line_last      (line_last),
    .bm_wr_en       (bm_wr_en),
    .bm_wr_addr     (bm_wr_addr),
    .bm_wr_data     (bm_wr_data),
    .cfg_encoder_en (cfg_encoder_en)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // BASE MATRIX MODEL
  bit       entry_valid [COLUMNS][8];
  int       entry_row   [COLUMNS][8];
  int       entry_shift [COLUMNS][8];
  int       errors;
  int       checked_words;
  int       checked_codewords;
  longint   cycle;

  function automatic logic [63:0] store_word(int column, int half);
    logic [63:0] word;
    word = '0;
    for (int e = 0; e < 4; e++) begin
      int n;
      n = 4 * half + e;
      word[16*e+15] = entry_valid[column][n];
      word[16*e+8 +: 4] = 4'(entry_row[column][n]);
      word[16*e +: 8] = 8'(entry_shift[column][n]);
    end
    return word;
  endfunction

  // Random (row, shift) entries; invalid slots carry junk fields.
  function automatic void random_matrix(bit full_weight);
    for (int j = 0; j < COLUMNS; j++) begin
      int weight;
      int first_half;
      int second_half;
      int placed;
      weight = full_weight ? MAX_WEIGHT : $urandom_range(MAX_WEIGHT, 0);
      if (!full_weight && $urandom_range(3) == 0) begin
        weight = MAX_WEIGHT;
      end
      first_half = (weight > 4) ? 4 : weight;
      second_half = weight - first_half;
      for (int n = 0; n < 8; n++) begin
        entry_valid[j][n] = 1'b0;
        entry_row[j][n] = $urandom_range(11, 0);
        entry_shift[j][n] = $urandom_range(255, 0);
      end
      placed = 0;
      while (placed < first_half) begin
        int n;
        n = $urandom_range(3, 0);
        if (!entry_valid[j][n]) begin
          entry_valid[j][n] = 1'b1;
          placed++;
        end
      end
      placed = 0;
      while (placed < second_half) begin
        int n;
        n = 4 + $urandom_range(3, 0);
        if (!entry_valid[j][n]) begin
          entry_valid[j][n] = 1'b1;
          placed++;
        end
      end
    end
  endfunction

  function automatic logic [255:0] rotate(logic [255:0] x, int s);
    logic [255:0] y;
    for (int k = 0; k < 256; k++) begin
      y[k] = x[(k + s) % 256];
    end
    return y;
  endfunction

  // STIMULUS AND EXPECTED STREAMS
  in_word_t  in_queue[$];
  out_word_t out_queue[$];
  int        codewords_queued;

  // Parity of one codeword as the code defines it: row sums, then the staircase.
  function automatic void queue_codeword(logic [63:0] info[$], int punct, bit last_of_burst, bit encoder_on);
    logic [255:0] row_sum [ROWS];
    logic [255:0] parity_row;
    logic [63:0]  padded [INFO_WORDS];
    int           sent;
    int           n;
    for (int w = 0; w < INFO_WORDS; w++) begin
      padded[w] = (w < info.size()) ? info[w] : 64'd0;
    end
    for (int i = 0; i < ROWS; i++) begin
      row_sum[i] = '0;
    end
    for (int j = 0; j < COLUMNS; j++) begin
      logic [255:0] block;
      block = {padded[4*j], padded[4*j+1], padded[4*j+2], padded[4*j+3]};
      for (int e = 0; e < 8; e++) begin
        if (entry_valid[j][e] && encoder_on) begin
          row_sum[entry_row[j][e]] ^= rotate(block, entry_shift[j][e]);
        end
      end
    end
    sent = 42 - punct;
    n = 0;
    parity_row = '0;
    for (int i = 0; i < ROWS; i++) begin
      parity_row = row_sum[i] ^ parity_row;
      for (int q = 0; q < 4; q++) begin
        if (n < sent) begin
          out_word_t o;
          o.data = parity_row[255-64*q -: 64];
          o.first = 1'b0;
          o.last = last_of_burst && n == sent - 1;
          out_queue.push_back(o);
        end
        n++;
      end
    end
    codewords_queued++;
  endfunction

  // Info words of a codeword, then its parity words
  function automatic void queue_burst(int words, int k, int punct, bit encoder_on);
    int done;
    done = 0;
    while (done < words) begin
      int          size;
      logic [63:0] info[$];
      info.delete();
      size = (words - done < k) ? words - done : k;
      for (int w = 0; w < size; w++) begin
        in_word_t  i;
        out_word_t o;
        i.data = {$urandom, $urandom};
        i.first = done + w == 0;
        i.last = done + w == words - 1;
        i.k = i.first ? 8'(k) : 8'($urandom);
        i.punct = i.first ? 5'(punct) : 5'($urandom);
        in_queue.push_back(i);
        o.data = i.data;
        o.first = i.first;
        o.last = 1'b0;
        out_queue.push_back(o);
        info.push_back(i.data);
      end
      done += size;
      queue_codeword(info, punct, done == words, encoder_on);
    end
  endfunction

  // INPUT DRIVER
  int in_index;
  int stall_in;
  int stall_out;
  int gap;

  always @(posedge clk) begin
    int next_index;
    cycle <= cycle + 1;
    if (!rst_n) begin
      enc_valid <= 1'b0;
      in_index <= 0;
      gap <= 0;
    end else begin
      next_index = in_index;
      if (enc_valid && enc_ready) begin
        next_index = in_index + 1;
        gap <= (in_queue[in_index].last && $urandom_range(3) == 0) ? $urandom_range(40, 1) : 0;
      end
      in_index <= next_index;
      if (enc_valid && !enc_ready) begin
        enc_valid <= 1'b1;
      end else if (gap > 0) begin
        enc_valid <= 1'b0;
        gap <= gap - 1;
      end else if (next_index < in_queue.size() && $urandom_range(99) >= stall_in) begin
        enc_valid <= 1'b1;
        enc_data <= in_queue[next_index].data;
        enc_first <= in_queue[next_index].first;
        enc_last <= in_queue[next_index].last;
        enc_k <= in_queue[next_index].k;
        enc_punct <= in_queue[next_index].punct;
      end else begin
        enc_valid <= 1'b0;
        enc_data <= {$urandom, $urandom};
        enc_first <= 1'($urandom);
        enc_last <= 1'($urandom);
      end
    end
  end

  // LINE CHECKER
  int        out_index;
  logic      was_stalled;
  out_word_t stalled_word;
  longint    first_accept_cycle;
  longint    last_line_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_index <= 0;
      line_ready <= 1'b0;
      was_stalled <= 1'b0;
    end else begin
      if (was_stalled && !(line_valid && line_data == stalled_word.data && line_first == stalled_word.first
                           && line_last == stalled_word.last)) begin
        $error("line word changed or dropped while not ready");
        errors++;
      end
      was_stalled <= line_valid && !line_ready;
      stalled_word <= '{line_data, line_first, line_last};
      if (line_valid && line_ready) begin
        if (out_index >= out_queue.size()) begin
          $error("unexpected line word %h", line_data);
          errors++;
        end else if (line_data !== out_queue[out_index].data || line_first !== out_queue[out_index].first
                     || line_last !== out_queue[out_index].last) begin
          if (errors < 10) begin
            $error("line word %0d: got %h first %b last %b, expected %h first %b last %b", out_index, line_data,
                   line_first, line_last, out_queue[out_index].data, out_queue[out_index].first,
                   out_queue[out_index].last);
          end
          errors++;
        end
        checked_words++;
        out_index <= out_index + 1;
        last_line_cycle <= cycle;
      end
      line_ready <= $urandom_range(99) >= stall_out;
    end
  end

  int measure_from;

  // Cycle at which each marked line word left, by its place in the expected stream
  longint mark_cycle[int];

  always @(posedge clk) begin
    if (rst_n && line_valid && line_ready && mark_cycle.exists(out_index)) begin
      mark_cycle[out_index] = cycle;
    end
  end

  always @(posedge clk) begin
    if (enc_valid && enc_ready && in_index == measure_from) begin
      first_accept_cycle <= cycle;
    end
  end

  // CONFIGURATION
  task automatic write_store(bit junk);
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      bm_wr_en = 1'b1;
      bm_wr_addr = 7'(a);
      bm_wr_data = (junk || a >= 2 * COLUMNS) ? {$urandom, $urandom} : store_word(a / 2, a % 2);
    end
    @(negedge clk);
    bm_wr_en = 1'b0;
  endtask

  task automatic set_enable(bit value);
    repeat (4) @(negedge clk);
    cfg_encoder_en = value;
    repeat (4) @(negedge clk);
  endtask

  task automatic run_phase(string name, bit report = 1'b1);
    int timeout;
    timeout = 0;
    while ((in_index < in_queue.size() || out_index < out_queue.size()) && timeout < WATCHDOG) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= WATCHDOG) begin
      $error("%s: timeout, %0d of %0d inputs, %0d of %0d line words", name, in_index, in_queue.size(), out_index,
             out_queue.size());
      errors++;
    end
    repeat (10) @(posedge clk);
    if (line_valid) begin
      $error("%s: line word after the expected stream", name);
      errors++;
    end
    if (report) begin
      $display("%s: %0d line words checked, %0d errors so far", name, out_index, errors);
    end
  endtask

  task automatic random_bursts(int count, bit encoder_on);
    for (int b = 0; b < count; b++) begin
      int k;
      int punct;
      int words;
      case ($urandom_range(4))
        0: k = 228;
        1: k = $urandom_range(8, 1);
        default: k = $urandom_range(228, 1);
      endcase
      punct = $urandom_range(22, 0);
      case ($urandom_range(3))
        0: words = k * $urandom_range(3, 1);
        1: words = $urandom_range(12, 1);
        default: words = $urandom_range(600, 1);
      endcase
      queue_burst(words, k, punct, encoder_on);
    end
  endtask

  // Steady cycles a codeword, from the line words of a long burst at full column weight. The expected figure is
  // Lc + p + 1 + (42 - X) with p picks a column, Lc the last block's copy after the previous codeword's last parity
  // word, and c = 5 cycles a block when the picks bind (one rotator).
  function automatic int expected_cycles(int k, int punct);
    int picks;
    int blocks;
    int tail;
    int last_copy;
    picks = (MAX_WEIGHT + ROTATORS - 1) / ROTATORS;
    blocks = (k + 3) / 4;
    tail = k - 4 * (blocks - 1);
    if (picks > 4) begin
      last_copy = picks * (blocks - 1);
    end else if (blocks == 1) begin
      last_copy = 0;
    end else if (blocks == 2) begin
      last_copy = (tail + 1 > picks) ? tail + 1 : picks;
    end else begin
      last_copy = 4 * blocks - 7 + ((tail > picks) ? tail : picks);
    end
    return last_copy + picks + 1 + 42 - punct;
  endfunction

  task automatic measure_rate(int k, int punct, int codewords, bit report, output real margin);
    int     first;
    int     words;
    longint from_cycle;
    longint to_cycle;
    int     cycles;
    int     expected;
    real    line;
    string  name;
    first = out_queue.size();
    words = k + 42 - punct;
    mark_cycle.delete();
    for (int c = 0; c < codewords; c++) begin
      mark_cycle[first + c * words] = -1;
    end
    queue_burst(k * codewords, k, punct, 1'b1);
    name = $sformatf("rate K=%0d X=%0d", k, punct);
    run_phase(name, report);

    // First and last two codewords left out
    from_cycle = mark_cycle[first + 2 * words];
    to_cycle = mark_cycle[first + (codewords - 2) * words];
    cycles = int'((to_cycle - from_cycle) / (codewords - 4));
    expected = expected_cycles(k, punct);
    line = 9.0 / 7.0 * real'(words);
    margin = line - real'(cycles);
    if (report) begin
      $display("FIGURE encoder_cycles_k%0d_x%0d %0d", k, punct, cycles);
      $display("%s: %0d cycles a codeword, %0d expected, line time %0.2f, first codeword %0d", name, cycles,
               expected, line, int'(mark_cycle[first + words] - mark_cycle[first]));
    end
    if ((to_cycle - from_cycle) % (codewords - 4) != 0) begin
      $error("%s: codewords not evenly spaced (%0d cycles over %0d codewords)", name, to_cycle - from_cycle,
             codewords - 4);
      errors++;
    end
    if (cycles != expected) begin
      $error("%s: %0d cycles a codeword, expected %0d", name, cycles, expected);
      errors++;
    end
    if (margin < 0.0) begin
      $error("%s: %0d cycles a codeword, slower than the line time %0.2f", name, cycles, line);
      errors++;
    end
  endtask

  // Every K at one puncturing, with the smallest margin against the line time
  task automatic rate_sweep(int punct);
    real margin;
    real worst;
    int  worst_k;
    worst = 1.0e9;
    worst_k = 0;
    for (int k = 1; k <= INFO_WORDS; k++) begin
      measure_rate(k, punct, 6, 1'b0, margin);
      if (margin < worst) begin
        worst = margin;
        worst_k = k;
      end
    end
    $display("rate sweep X=%0d: K = 1 to %0d checked, smallest margin %0.2f cycles at K=%0d", punct, INFO_WORDS,
             worst, worst_k);
  endtask

  // Core reset while the line is held, so that words wait in the gather, then a checked burst
  task automatic reset_in_codeword();
    int first;
    int first_out;
    first = in_queue.size();
    first_out = out_queue.size();
    stall_in = 0;
    stall_out = 100;
    queue_burst(40, 9, 22, 1'b1);
    repeat (30) @(posedge clk);
    if (in_index == first || in_index >= first + 9) begin
      $error("reset case: %0d words taken, the reset is not inside the first codeword", in_index - first);
      errors++;
    end
    $display("reset case: reset after %0d words of a codeword of 9, %0d of them on the line", in_index - first,
             out_index - first_out);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    in_queue.delete();
    out_queue.delete();
    rst_n = 1'b1;
    stall_in = 20;
    stall_out = 20;
    queue_burst(61, 5, 22, 1'b1);
    queue_burst(7, 2, 3, 1'b1);
    run_phase("after a reset in a codeword");
  endtask

  initial begin
    int seed;
    int bursts;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bursts=%d", bursts)) begin
      bursts = 40;
    end
    void'($urandom(seed));
    errors = 0;
    checked_words = 0;
    codewords_queued = 0;
    cycle = 0;
    rst_n = 1'b0;
    bm_wr_en = 1'b0;
    bm_wr_addr = '0;
    bm_wr_data = '0;
    cfg_encoder_en = 1'b0;
    stall_in = 0;
    stall_out = 0;
    measure_from = -1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Load, enable, random traffic with stalls on both sides
    random_matrix(1'b0);
    write_store(1'b0);
    set_enable(1'b1);
    stall_in = 30;
    stall_out = 30;
    random_bursts(bursts, 1'b1);
    run_phase("random stalls");

    // Writes while enabled are ignored
    write_store(1'b1);
    stall_in = 10;
    stall_out = 50;
    random_bursts(bursts / 2, 1'b1);
    run_phase("writes while enabled");

    // New matrix between bursts
    set_enable(1'b0);
    random_matrix(1'b0);
    write_store(1'b0);
    set_enable(1'b1);
    stall_in = 50;
    stall_out = 10;
    random_bursts(bursts / 2, 1'b1);
    run_phase("new matrix");

    // Disabled encoder sends zero parity
    set_enable(1'b0);
    stall_in = 20;
    stall_out = 20;
    random_bursts(4, 1'b0);
    run_phase("encoder disabled");

    // Rate of shortened and punctured codewords at the largest column weight
    random_matrix(1'b1);
    write_store(1'b0);
    set_enable(1'b1);
    stall_in = 0;
    stall_out = 0;
    begin
      real margin;
      measure_rate(1, 22, 40, 1'b1, margin);
      measure_rate(5, 22, 40, 1'b1, margin);
      measure_rate(6, 22, 40, 1'b1, margin);
      measure_rate(9, 22, 40, 1'b1, margin);
      measure_rate(228, 22, 8, 1'b1, margin);
    end
    rate_sweep(22);
    rate_sweep(0);

    // Reset with words waiting for the line
    reset_in_codeword();

    // Throughput of full codewords
    stall_in = 0;
    stall_out = 0;
    begin
      int words_before;
      int codewords_before;
      int words;
      int codewords;
      int cycles;
      int bubbles;
      int allowed;
      words_before = out_queue.size();
      codewords_before = codewords_queued;
      measure_from = in_queue.size();
      queue_burst(228 * 6, 228, 0, 1'b1);
      run_phase("throughput");
      words = out_queue.size() - words_before;
      codewords = codewords_queued - codewords_before;
      cycles = int'(last_line_cycle - first_accept_cycle) + 1;
      bubbles = (cycles - words) / codewords;
      allowed = 8 + COLUMNS * ((MAX_WEIGHT + ROTATORS - 1) / ROTATORS > 4 ? (MAX_WEIGHT + ROTATORS - 1) / ROTATORS - 4 : 0);
      $display("FIGURE encoder_cycles_per_codeword %0d", cycles / codewords);
      $display("FIGURE encoder_bubbles_per_codeword %0d", bubbles);
      if (bubbles > allowed) begin
        $error("throughput: %0d bubble cycles per codeword, at most %0d allowed", bubbles, allowed);
        errors++;
      end
    end

    $display("%0d codewords, %0d line words checked", codewords_queued, checked_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
