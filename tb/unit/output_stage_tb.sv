// Unit testbench of the output stage: patterns, cadence, scrambling, holes, start latency and line silence.
module output_stage_tb;

  localparam int FIRE_TO_LINE = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         burst_load = 1'b0;
  logic [3:0]   burst_profile = '0;
  logic         burst_fire = 1'b0;
  logic [383:0] cfg_profile = '0;
  logic         line_valid = 1'b0;
  logic         line_ready;
  logic [63:0]  line_data = '0;
  logic         line_last = 1'b0;
  logic         line_first = 1'b0;
  logic         pat_wr_req = 1'b0;
  logic [7:0]   pat_wr_addr = '0;
  logic [31:0]  pat_wr_data = '0;
  logic         pat_wr_ack;
  logic [63:0]  phy_data;
  logic         phy_valid;
  logic         phy_burst_en;
  logic         line_busy;
  logic         ev_line_underrun;
  logic         ev_burst_sent;
  logic         tx_disable_next = 1'b0;

  // The same stage with the bit held at 0 gives the line as it would be sent. The line checks
  // below run on it, and the stage under test must equal it but for the silenced PHY outputs.
  logic         open_line_ready;
  logic         open_pat_wr_ack;
  logic [63:0]  open_phy_data;
  logic         open_phy_valid;
  logic         open_phy_burst_en;
  logic         open_line_busy;
  logic         open_ev_line_underrun;
  logic         open_ev_burst_sent;

  always #5 clk = !clk;

  output_stage u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .burst_load       (burst_load),
    .burst_profile    (burst_profile),
    .burst_fire       (burst_fire),
    .cfg_profile      (cfg_profile),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_last        (line_last),
    .line_first       (line_first),
    .pat_wr_req       (pat_wr_req),
    .pat_wr_addr      (pat_wr_addr),
    .pat_wr_data      (pat_wr_data),
    .pat_wr_ack       (pat_wr_ack),
    .phy_data         (phy_data),
    .phy_valid        (phy_valid),
    .phy_burst_en     (phy_burst_en),
    .tx_disable_next  (tx_disable_next),
    .line_busy        (line_busy),
    .ev_line_underrun (ev_line_underrun),
    .ev_burst_sent    (ev_burst_sent)
  );

  output_stage u_open (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .burst_load       (burst_load),
    .burst_profile    (burst_profile),
    .burst_fire       (burst_fire),
    .cfg_profile      (cfg_profile),
    .line_valid       (line_valid),
    .line_ready       (open_line_ready),
    .line_data        (line_data),
    .line_last        (line_last),
    .line_first       (line_first),
    .pat_wr_req       (pat_wr_req),
    .pat_wr_addr      (pat_wr_addr),
    .pat_wr_data      (pat_wr_data),
    .pat_wr_ack       (open_pat_wr_ack),
    .phy_data         (open_phy_data),
    .phy_valid        (open_phy_valid),
    .phy_burst_en     (open_phy_burst_en),
    .tx_disable_next  (1'b0),
    .line_busy        (open_line_busy),
    .ev_line_underrun (open_ev_line_underrun),
    .ev_burst_sent    (open_ev_burst_sent)
  );

  // REFERENCE SCRAMBLER, BIT BY BIT
  bit sequence_bits [];

  function automatic logic [63:0] key_word(int k);
    logic [63:0] key;
    if (sequence_bits.size() < 64 * (k + 1)) begin
      int old_size;
      old_size = sequence_bits.size();
      sequence_bits = new [64 * (k + 1)] (sequence_bits);
      for (int n = old_size; n < 64 * (k + 1); n++) begin
        sequence_bits[n] = (n < 58) ? 1'b1 : (sequence_bits[n - 39] ^ sequence_bits[n - 58]);
      end
    end
    for (int j = 0; j < 64; j++) begin
      key[63 - j] = sequence_bits[64 * k + j];
    end
    return key;
  endfunction

  // PATTERNS
  logic [31:0] pattern [256];
  int          preamble_count [16];

  // EXPECTED LINE
  logic [63:0] expect_word [$];
  bit          expect_last [$];
  logic [63:0] line_words [$];
  bit          line_lasts [$];
  int          edge_count = 0;
  int          errors = 0;
  int          acks = 0;
  int          holes = 0;
  int          sent = 0;
  int          burst_fire_edge [$];
  int          stall_from = -1;
  int          stall_to = -1;

  always @(posedge clk) begin
    edge_count++;
  end

  // Builds a burst's line words and its encoder-side words.
  task automatic queue_burst(int profile, int words);
    for (int i = 0; i < preamble_count[profile]; i++) begin
      expect_word.push_back({pattern[4 * profile + 1], pattern[4 * profile]});
      expect_last.push_back(1'b0);
    end
    expect_word.push_back({pattern[4 * profile + 3], pattern[4 * profile + 2]});
    expect_last.push_back(1'b0);
    for (int k = 0; k < words; k++) begin
      logic [63:0] word;
      word = {$urandom(), $urandom()};
      line_words.push_back(word);
      line_lasts.push_back(k == words - 1);
      expect_word.push_back(word ^ key_word(k));
      expect_last.push_back(k == words - 1);
    end
  endtask

  // LINE SOURCE
  always @(negedge clk) begin
    if (line_valid && line_ready_sampled) begin
      void'(line_words.pop_front());
      void'(line_lasts.pop_front());
    end
    if (line_words.size() != 0 && !(edge_count >= stall_from && edge_count < stall_to)
        && $urandom_range(7) != 0) begin
      line_valid <= 1'b1;
      line_data <= line_words[0];
      line_last <= line_lasts[0];
    end else begin
      line_valid <= 1'b0;
    end
  end

  logic line_ready_sampled = 1'b0;

  always @(posedge clk) begin
    line_ready_sampled <= line_ready;
  end

  // TRANSMITTER DISABLE MODEL
  // tx_disable_next is the value that CTRL[2] takes at the next edge; the register is 0 in reset.
  // tx_held is the bit in the cycle before the edge that the monitor judges.
  bit tx_after_edge = 1'b0;
  bit tx_held = 1'b0;

  always @(posedge clk) begin
    tx_held <= tx_after_edge;
    tx_after_edge <= rst_n && tx_disable_next;
  end

  // A burst is silenced from the first edge of its time on the line at which the bit has been 1
  // since the edge before, up to its last word (interface, Transmitter disable).
  typedef struct {
    int first_edge;
    int silent_from;                      // edges after the first word, -1 when sent whole
    int words_seen;
    int silent_holes;
  } burst_log_t;

  burst_log_t burst_log [$];
  bit         silenced = 1'b0;
  int         silent_holes_total = 0;

  // LINE MONITOR
  // The line checks run on the open stage; the stage under test is then compared with it.
  bit active = 1'b0;
  int phase = 0;
  int start_edge = 0;

  logic reset_sampled = 1'b1;

  always @(posedge clk) begin
    reset_sampled <= !rst_n;
  end

  always @(negedge clk) begin
    bit on_line;
    if (reset_sampled) begin
      if (open_phy_valid || open_phy_burst_en) begin
        $display("ERROR edge %0d: PHY active in reset", edge_count);
        errors++;
      end
      active = 1'b0;
      silenced = 1'b0;
    end
    if (!open_phy_valid && open_phy_data != '0) begin
      $display("ERROR edge %0d: phy_data not zero without phy_valid", edge_count);
      errors++;
    end
    if (!reset_sampled && !active && burst_fire_edge.size() != 0 && edge_count == burst_fire_edge[0] + FIRE_TO_LINE) begin
      burst_log_t entry;
      void'(burst_fire_edge.pop_front());
      active = 1'b1;
      phase = 0;
      silenced = tx_held;
      entry.first_edge = edge_count;
      entry.silent_from = silenced ? 0 : -1;
      entry.words_seen = 0;
      entry.silent_holes = 0;
      burst_log.push_back(entry);
    end else if (active && tx_held && !silenced) begin
      silenced = 1'b1;
      burst_log[$].silent_from = edge_count - burst_log[$].first_edge;
    end
    on_line = active;
    compare_stages(on_line && silenced);
    if (reset_sampled) begin
    end else if (active) begin
      if (!open_phy_burst_en) begin
        $display("ERROR edge %0d: phy_burst_en low inside a burst", edge_count);
        errors++;
      end
      if (phase == 4 || phase == 8) begin
        if (open_phy_valid) begin
          $display("ERROR edge %0d: phy_valid on idle phase %0d", edge_count, phase);
          errors++;
        end
      end else if (!open_phy_valid) begin
        if (!open_ev_line_underrun) begin
          $display("ERROR edge %0d: hole without underrun event", edge_count);
          errors++;
        end
        holes++;
        if (silenced) begin
          burst_log[$].silent_holes++;
          silent_holes_total++;
        end
      end else begin
        if (open_phy_data != expect_word[0]) begin
          $display("ERROR edge %0d: word %h expected %h", edge_count, open_phy_data, expect_word[0]);
          errors++;
        end
        if (!silenced) burst_log[$].words_seen++;
        void'(expect_word.pop_front());
        if (expect_last.pop_front()) begin
          active = 1'b0;
          silenced = 1'b0;
          if (!open_ev_burst_sent) begin
            $display("ERROR edge %0d: no burst-sent event", edge_count);
            errors++;
          end
          sent++;
        end
      end
      phase = (phase == 8) ? 0 : phase + 1;
    end else begin
      if (open_phy_valid) begin
        $display("ERROR edge %0d: phy_valid outside a burst", edge_count);
        errors++;
      end
      if (open_phy_burst_en && edge_count > 2) begin
        $display("ERROR edge %0d: phy_burst_en outside a burst", edge_count);
        errors++;
      end
    end
    if (pat_wr_ack) begin
      acks++;
    end
  end

  // Silenced PHY outputs are 0. Everything else equals the open stage, so the line FIFO, the
  // sequencer, the events and line_busy run on through a silenced burst.
  function automatic void compare_stages(bit silent);
    if (silent) begin
      if (phy_valid !== 1'b0 || phy_burst_en !== 1'b0 || phy_data !== '0) begin
        $display("ERROR edge %0d: silenced, yet valid %b, burst_en %b, data %h", edge_count, phy_valid, phy_burst_en,
                 phy_data);
        errors++;
      end
    end else if (phy_valid !== open_phy_valid || phy_burst_en !== open_phy_burst_en || phy_data !== open_phy_data) begin
      $display("ERROR edge %0d: valid %b, burst_en %b, data %h, the open line %b %b %h", edge_count, phy_valid,
               phy_burst_en, phy_data, open_phy_valid, open_phy_burst_en, open_phy_data);
      errors++;
    end
    if (line_ready !== open_line_ready || line_busy !== open_line_busy || pat_wr_ack !== open_pat_wr_ack
        || ev_line_underrun !== open_ev_line_underrun || ev_burst_sent !== open_ev_burst_sent) begin
      $display("ERROR edge %0d: line_ready %b, line_busy %b, ack %b, underrun %b, sent %b differ from the open stage",
               edge_count, line_ready, line_busy, pat_wr_ack, ev_line_underrun, ev_burst_sent);
      errors++;
    end
  endfunction

  // LINE BUSY
  // line_busy after edge x is phy_burst_en of the open line after edge x, or burst_fire after one
  // of the edges x - 1 to x - 3, which bridges the fire to the first preamble word.
  bit [2:0] fire_history = '0;
  int       busy_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fire_history <= '0;
    end else begin
      if (open_line_busy !== (open_phy_burst_en || fire_history != '0)) begin
        $display("ERROR edge %0d: line_busy %b, phy_burst_en %b, fires %b", edge_count, open_line_busy,
                 open_phy_burst_en, fire_history);
        errors++;
      end
      busy_cycles += int'(open_line_busy && !open_phy_burst_en);
      fire_history <= {fire_history[1:0], burst_fire};
    end
  end

  // STIMULUS
  task automatic bridge_write(int address, logic [31:0] data);
    @(negedge clk);
    pat_wr_req = 1'b1;
    pat_wr_addr = 8'(address);
    pat_wr_data = data;
    while (!pat_wr_ack) begin
      @(negedge clk);
    end
    @(negedge clk);
    pat_wr_req = 1'b0;
    pattern[address] = data;
    repeat (3) @(negedge clk);
  endtask

  task automatic load(int profile);
    @(negedge clk);
    burst_load = 1'b1;
    burst_profile = 4'(profile);
    @(negedge clk);
    burst_load = 1'b0;
  endtask

  // The fire pulse is set just after an edge, as the engine's register does.
  int last_fire_edge = 0;

  task automatic fire();
    @(negedge clk);
    burst_fire = 1'b1;
    burst_fire_edge.push_back(edge_count);
    last_fire_edge = edge_count;
    @(negedge clk);
    burst_fire = 1'b0;
  endtask

  // TIMED CTRL[2] CHANGES
  // A change planned for edge w drives the next value in the cycle before w, as the register file
  // does in the cycle of the write.
  typedef struct {
    int at_edge;
    bit value;
  } tx_change_t;

  tx_change_t tx_plan [$];

  always @(negedge clk) begin
    while (tx_plan.size() != 0 && tx_plan[0].at_edge <= edge_count + 1) begin
      if (tx_plan[0].at_edge < edge_count + 1) begin
        $display("ERROR bench: CTRL[2] change for edge %0d planned too late", tx_plan[0].at_edge);
        errors++;
      end
      tx_disable_next = tx_plan[0].value;
      void'(tx_plan.pop_front());
    end
  end

  task automatic tx_at(bit value, int at_edge);
    tx_change_t change;
    change.at_edge = at_edge;
    change.value = value;
    tx_plan.push_back(change);
  endtask

  // Edge of the first word of the burst fired last, while the line is free
  function automatic int first_word();
    return last_fire_edge + FIRE_TO_LINE;
  endfunction

  // DUT underrun events, for the count inside silenced bursts
  int underrun_events = 0;

  always @(negedge clk) begin
    if (!reset_sampled && ev_line_underrun === 1'b1) underrun_events++;
  end

  task automatic expect_burst(int index, int silent_from, int words_seen = -1);
    if (index >= burst_log.size()) begin
      $display("ERROR burst %0d never reached the line", index);
      errors++;
    end else if (burst_log[index].silent_from != silent_from
                 || (words_seen >= 0 && burst_log[index].words_seen != words_seen)) begin
      $display("ERROR burst %0d: silent from %0d with %0d words sent, expected %0d and %0d", index,
               burst_log[index].silent_from, burst_log[index].words_seen, silent_from, words_seen);
      errors++;
    end
  endtask

  // One burst of profile 0 (three preamble words, the delimiter and 20 data words) with its data
  // in the line FIFO before the fire, so that it has no hole and its last word is taken 29 edges
  // after its first.
  localparam int FULL_WORDS = 24;
  localparam int FULL_LAST = 29;

  task automatic full_burst();
    queue_burst(0, 20);
    load(0);
    repeat (60) @(negedge clk);
    fire();
  endtask

  // Set at edge first word + offset - 1, and the words sent before the silence
  int silence_offsets [7] = '{0, 1, 2, 4, 15, FULL_LAST, FULL_LAST + 1};
  int silence_words [7] = '{0, 1, 2, 4, 12, FULL_WORDS - 1, FULL_WORDS};

  task automatic silence_cases();
    int b;
    int f;

    // Set before the fire, cleared after the burst: silent whole
    b = burst_log.size();
    tx_at(1'b1, edge_count + 10);
    full_burst();
    tx_at(1'b0, first_word() + FULL_LAST + 10);
    wait_idle();
    expect_burst(b, 0, 0);

    // Set at the edge before the first word: silent whole. Set at the first word: that word is sent.
    // Set in the preamble, before an empty slot, in the data, at the last word and at the edge of
    // the last word, which is still sent.
    foreach (silence_offsets[i]) begin
      b = burst_log.size();
      repeat (20) @(negedge clk);
      full_burst();
      f = first_word();
      tx_at(1'b1, f + silence_offsets[i] - 1);
      tx_at(1'b0, f + FULL_LAST + 10);
      wait_idle();
      repeat (12) @(negedge clk);
      if (silence_offsets[i] > FULL_LAST) expect_burst(b, -1, FULL_WORDS);
      else expect_burst(b, silence_offsets[i], silence_words[i]);
    end

    // Clear in the middle of a silenced burst: it stays silent to its end
    b = burst_log.size();
    tx_at(1'b1, edge_count + 10);
    full_burst();
    f = first_word();
    tx_at(1'b0, f + 10);
    wait_idle();
    expect_burst(b, 0, 0);

    // Clear at the edge of the first word: silent whole. Clear one edge earlier: sent whole.
    b = burst_log.size();
    tx_at(1'b1, edge_count + 10);
    full_burst();
    tx_at(1'b0, first_word());
    wait_idle();
    expect_burst(b, 0, 0);
    b = burst_log.size();
    tx_at(1'b1, edge_count + 10);
    full_burst();
    tx_at(1'b0, first_word() - 1);
    wait_idle();
    expect_burst(b, -1, FULL_WORDS);
  endtask

  // Back-to-back bursts as in the case above: A has nine line words, its last taken 10 edges after
  // its first, and B's first word follows it at 11. Each change is given as an offset from A's first
  // word, with the log entries that A and B must get.
  task automatic back_to_back_silence(int set_offset, int clear_offset, int a_from, int a_words, int b_from,
                                      int b_words);
    int b;
    b = burst_log.size();
    queue_burst(3, 7);
    queue_burst(1, 10);
    load(3);
    repeat (10) @(negedge clk);
    load(1);
    repeat (20) @(negedge clk);
    if (set_offset < 0) tx_at(1'b1, edge_count + 2);
    fire();
    if (set_offset >= 0) tx_at(1'b1, first_word() + set_offset);
    tx_at(1'b0, first_word() + clear_offset);
    repeat (9) @(negedge clk);
    fire();
    wait_idle();
    repeat (12) @(negedge clk);
    expect_burst(b, a_from, a_words);
    expect_burst(b + 1, b_from, b_words);
    if (b + 1 < burst_log.size() && burst_log[b + 1].first_edge != burst_log[b].first_edge + 11) begin
      $display("ERROR back-to-back bursts %0d edges apart", burst_log[b + 1].first_edge - burst_log[b].first_edge);
      errors++;
    end
  endtask

  // Empty slots inside a silenced burst: the encoder side stalls from before the fire until well
  // into the data, so the data words come with holes. Each is counted as an underrun.
  task automatic silenced_holes(int set_offset, int clear_offset);
    int b;
    int events_before;
    b = burst_log.size();
    events_before = underrun_events;
    queue_burst(0, 60);
    stall_from = edge_count;
    stall_to = edge_count + 120;
    load(0);
    repeat (40) @(negedge clk);
    if (set_offset < 0) tx_at(1'b1, edge_count + 2);
    fire();
    if (set_offset >= 0) tx_at(1'b1, first_word() + set_offset);
    tx_at(1'b0, first_word() + clear_offset);
    wait_idle();
    repeat (12) @(negedge clk);
    expect_burst(b, (set_offset < 0) ? 0 : set_offset + 1, (set_offset < 0) ? 0 : set_offset + 1);
    if (b < burst_log.size()) begin
      if (burst_log[b].silent_holes < 20) begin
        $display("ERROR silenced burst %0d had %0d holes after its silence, expected 20 or more", b,
                 burst_log[b].silent_holes);
        errors++;
      end
      if (underrun_events - events_before != burst_log[b].silent_holes) begin
        $display("ERROR silenced burst %0d: %0d underrun events for %0d holes", b, underrun_events - events_before,
                 burst_log[b].silent_holes);
        errors++;
      end
    end
    stall_from = -1;
    stall_to = -1;
  endtask

  function automatic int silenced_count();
    int count = 0;
    foreach (burst_log[i]) count += int'(burst_log[i].silent_from >= 0);
    return count;
  endfunction

  task automatic wait_idle();
    while (active || expect_word.size() != 0) begin
      @(negedge clk);
    end
  endtask

  initial begin
    preamble_count = '{3, 0, 40, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int p = 0; p < 16; p++) begin
      cfg_profile[24 * p +: 24] = {8'(preamble_count[p]), 3'd0, 5'd0, 8'd228};
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Patterns of profiles 0 to 3
    for (int a = 0; a < 16; a++) begin
      bridge_write(a, {$urandom()});
    end

    // Burst with a preamble of three words
    queue_burst(0, 12);
    load(0);
    repeat (20) @(negedge clk);
    fire();
    wait_idle();

    // Delimiter only, with a stalled encoder in the middle, and a bridge write during the load
    queue_burst(1, 60);
    stall_from = edge_count + 40;
    stall_to = edge_count + 120;
    fork
      load(1);
      bridge_write(100, 32'h1234_5678);
    join
    repeat (20) @(negedge clk);
    fire();
    wait_idle();

    // Long preamble, with the next burst loaded while it is still in its preamble
    queue_burst(2, 8);
    load(2);
    repeat (20) @(negedge clk);
    fire();
    repeat (10) @(negedge clk);
    load(3);
    wait_idle();
    queue_burst(3, 5);
    fire();
    wait_idle();

    // Back-to-back start: the second fire comes exactly at the end of the first burst (nine
    // line words, two of them in its last cadence period), so its preamble follows with no gap
    queue_burst(3, 7);
    queue_burst(1, 10);
    load(3);
    repeat (10) @(negedge clk);
    load(1);
    repeat (20) @(negedge clk);
    fire();
    repeat (9) @(negedge clk);
    fire();
    wait_idle();

    // TRANSMITTER DISABLE
    silence_cases();

    // Back-to-back: A silenced in its preamble and the bit cleared at A's last word, so B is sent
    // whole; the bit set at A's last word, so A is sent whole and B is silent whole; the bit set
    // before A and cleared at B's first word, so both are silent whole.
    back_to_back_silence(2, 10, 3, 3, -1, 11);
    back_to_back_silence(10, 20, -1, 9, 0, 0);
    back_to_back_silence(-1, 11, 0, 0, 0, 0);

    // Holes in a burst silenced whole, and in one silenced in its preamble and cleared among its
    // holes
    silenced_holes(-1, 40);
    silenced_holes(1, 20);
    $display("silenced bursts %0d, holes inside them %0d", silenced_count(), silent_holes_total);

    // Reset in mid-burst
    queue_burst(0, 40);
    load(0);
    repeat (20) @(negedge clk);
    fire();
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    if (acks != 17) begin
      $display("ERROR %0d write acknowledges, expected 17", acks);
      errors++;
    end
    if (sent != 6 + 19 || holes == 0) begin
      $display("ERROR bursts finished %0d, holes %0d", sent, holes);
      errors++;
    end
    if (busy_cycles != 3 * (6 + 16)) begin
      $display("ERROR line_busy ahead of phy_burst_en for %0d cycles, expected 3 for each of 22 fires on a free line",
               busy_cycles);
      errors++;
    end
    if (silenced_count() != 15) begin
      $display("ERROR %0d bursts silenced, expected 15", silenced_count());
      errors++;
    end
    $display("bursts %0d, holes %0d, acknowledges %0d, line_busy ahead of the line %0d cycles", sent, holes, acks,
             busy_cycles);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
