// Unit testbench of the allocation engine's lead times for long bursts and of an EQD write at the lock.
module alloc_engine_lead_tb;

  localparam int FRAME = 125000;
  localparam int INFO_WORDS = 228;
  localparam int EXTRA_PUNCTURE = 22;
  localparam int TABLE_RECORDS = 256;
  localparam int STROBE_DELAY = 300;      // edges from the reset release to the locking strobe
  localparam int LATE_CLOSE = 132;        // N at the edge that captures a late map's bwm_last
  localparam int SPLIT_CLOSE = 8;         // N at the edge that captures the first of two maps
  localparam int EARLY_LEAD = 3000;
  localparam int FIRST_START = 433;
  localparam int MAP_LEAD = 128;
  localparam int EQD_FIRST = 1000;
  localparam int EQD_SECOND = 1200;
  localparam int EQD_START = 500;
  localparam int EQD_CLOSE = 100;         // edges after the lock at which the EQD case's map closes

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bwm_valid = 1'b0;
  logic [7:0]   bwm_index = '0;
  logic [63:0]  bwm_record = '0;
  logic         bwm_last = 1'b0;
  logic         rng_strobe = 1'b0;
  logic         cfg_engine_en = 1'b0;
  logic [16:0]  cfg_eqd = '0;
  logic         cfg_eqd_write = 1'b0;
  logic [16:0]  cfg_eqd_old = '0;
  logic [383:0] cfg_profile = '0;
  logic         alloc_valid;
  logic         alloc_ready = 1'b1;
  logic         alloc_first;
  logic         alloc_last;
  logic [16:0]  alloc_grant;
  logic [7:0]   alloc_index;
  logic [3:0]   alloc_profile;
  logic         alloc_ploam;
  logic         alloc_report;
  logic         burst_load;
  logic [3:0]   burst_profile;
  logic         burst_fire;
  logic         line_busy = 1'b0;
  logic         status_locked;
  logic [7:0]   status_frame;
  logic [7:0]   status_raw_frame;
  logic         ev_drop_late;
  logic         ev_drop_overlap;
  logic         ev_drop_offset;
  logic         ev_table_stale;
  logic         ev_map_overrun;

  always #5 clk = !clk;

  alloc_engine u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bwm_valid        (bwm_valid),
    .bwm_index        (bwm_index),
    .bwm_record       (bwm_record),
    .bwm_last         (bwm_last),
    .rng_strobe       (rng_strobe),
    .cfg_engine_en    (cfg_engine_en),
    .cfg_eqd          (cfg_eqd),
    .cfg_eqd_write    (cfg_eqd_write),
    .cfg_eqd_old      (cfg_eqd_old),
    .cfg_profile      (cfg_profile),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_first      (alloc_first),
    .alloc_last       (alloc_last),
    .alloc_grant      (alloc_grant),
    .alloc_index      (alloc_index),
    .alloc_profile    (alloc_profile),
    .alloc_ploam      (alloc_ploam),
    .alloc_report     (alloc_report),
    .burst_load       (burst_load),
    .burst_profile    (burst_profile),
    .burst_fire       (burst_fire),
    .line_busy        (line_busy),
    .status_locked    (status_locked),
    .status_frame     (status_frame),
    .status_raw_frame (status_raw_frame),
    .ev_drop_late     (ev_drop_late),
    .ev_drop_overlap  (ev_drop_overlap),
    .ev_drop_offset   (ev_drop_offset),
    .ev_table_stale   (ev_table_stale),
    .ev_map_overrun   (ev_map_overrun)
  );

  // PROFILE 0: K 228, X 22, no preamble
  initial begin
    cfg_profile[23:0] = {8'd0, 3'd0, 5'(EXTRA_PUNCTURE), 8'(INFO_WORDS)};
  end

  // Line cycles of a profile 0 burst without PLOAM, from the sum of its grants
  function automatic int line_cycles(int grant_sum);
    int w;
    int n;
    int m;
    int r;
    w = grant_sum + 2;
    n = (w + INFO_WORDS - 1) / INFO_WORDS;
    m = 1 + w + n * (42 - EXTRA_PUNCTURE);
    r = m % 7;
    return 9 * (m / 7) + r + (r > 4 ? 1 : 0);
  endfunction

  function automatic logic [63:0] record_word(int start, int index, bit first);
    return {15'd0, first, 1'b0, 1'b0, 4'd0, 8'(index), 17'd1, 17'(start)};
  endfunction

  // Queues 0 to 7 serve indices 1, 17, ..., 113
  function automatic int record_index(int number);
    return 1 + 16 * (number % 8);
  endfunction

  // STIMULUS SCHEDULE
  // Every entry is keyed by the edge that captures it, so it is driven in the cycle before.
  logic [63:0] write_word [int];
  int          write_index [int];
  bit          write_last [int];
  int          eqd_write [int];         // keyed by the edge that ends the cycle with cfg_eqd_write high
  int          strobe_edge;

  // MONITOR
  int          edge_count = 0;
  bit          monitor_on = 1'b0;
  bit          ready_paced = 1'b0;
  int          lock_edge;
  bit          check_counter;
  int          counter_miss;            // first edge at which N left e - lock, or -1
  int          zero_edge;               // first edge after the lock with N = 0, or -1
  int          probe_edge;
  int          probe_count;
  int          fire_edges [$];
  logic [32:0] beats [$];
  int          loads;
  int          count_late;
  int          count_overlap;
  int          count_offset;
  int          count_stale;
  int          count_overrun;
  int          drop_edges [$];          // edges of drop_late and drop_overlap events
  int          line_lengths [$];
  int          line_busy_end;

  // Outputs seen at edge e were registered at edge e - 1.
  always @(posedge clk) begin
    int seen;

    edge_count++;
    seen = edge_count - 1;
    if (monitor_on) begin
      if (burst_fire) begin
        fire_edges.push_back(seen);
      end
      if (alloc_valid && alloc_ready) begin
        beats.push_back({alloc_first, alloc_last, alloc_profile, alloc_ploam, alloc_report, alloc_index, alloc_grant});
      end
      loads += int'(burst_load);
      count_late += int'(ev_drop_late);
      count_overlap += int'(ev_drop_overlap);
      count_offset += int'(ev_drop_offset);
      count_stale += int'(ev_table_stale);
      count_overrun += int'(ev_map_overrun);
      if (ev_drop_late || ev_drop_overlap) begin
        drop_edges.push_back(seen);
      end
      if (check_counter && counter_miss < 0 && lock_edge >= 0 && seen >= lock_edge
          && u_dut.count !== 17'((seen - lock_edge) % FRAME)) begin
        counter_miss = seen;
      end
      if (zero_edge < 0 && lock_edge >= 0 && seen > lock_edge && u_dut.count === '0) begin
        zero_edge = seen;
      end
      if (seen == probe_edge) begin
        probe_count = int'(u_dut.count);
      end
    end
    alloc_ready <= !ready_paced || (edge_count % 9) < 7;

    // Line stand-in, as the output stage: busy from the edge after the fire for the burst's line cycles.
    if (monitor_on && burst_fire) begin
      if (line_lengths.size() != 0 && edge_count + 2 + line_lengths[0] > line_busy_end) begin
        line_busy_end = edge_count + 2 + line_lengths.pop_front();
      end else if (line_lengths.size() != 0) begin
        void'(line_lengths.pop_front());
      end
    end
    line_busy <= rst_n && monitor_on && (burst_fire || edge_count <= line_busy_end);
  end

  // CASE CONTROL
  task automatic reset_engine(bit paced);
    @(negedge clk);
    monitor_on = 1'b0;
    rst_n = 1'b0;
    cfg_engine_en = 1'b0;
    bwm_valid = 1'b0;
    bwm_last = 1'b0;
    bwm_record = '0;
    bwm_index = '0;
    rng_strobe = 1'b0;
    cfg_eqd = '0;
    cfg_eqd_old = '0;
    cfg_eqd_write = 1'b0;
    repeat (4) @(negedge clk);
    write_word.delete();
    write_index.delete();
    write_last.delete();
    eqd_write.delete();
    fire_edges.delete();
    beats.delete();
    drop_edges.delete();
    line_lengths.delete();
    line_busy_end = -1;
    loads = 0;
    count_late = 0;
    count_overlap = 0;
    count_offset = 0;
    count_stale = 0;
    count_overrun = 0;
    lock_edge = -1;
    check_counter = 1'b0;
    counter_miss = -1;
    zero_edge = -1;
    probe_edge = -1;
    probe_count = -1;
    strobe_edge = -1;
    ready_paced = paced;
    rst_n = 1'b1;
    cfg_engine_en = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic drive_until(int last_edge);
    int e;

    while (edge_count < last_edge) begin
      e = edge_count + 1;
      bwm_valid = write_word.exists(e);
      bwm_record = write_word.exists(e) ? write_word[e] : '0;
      bwm_index = write_index.exists(e) ? 8'(write_index[e]) : '0;
      bwm_last = write_last.exists(e);
      rng_strobe = e == strobe_edge;
      if (eqd_write.exists(e)) begin
        cfg_eqd_old = cfg_eqd;
        cfg_eqd = 17'(eqd_write[e]);
        cfg_eqd_write = 1'b1;
      end else begin
        cfg_eqd_write = 1'b0;
      end
      @(negedge clk);
    end
    bwm_valid = 1'b0;
    bwm_last = 1'b0;
    rng_strobe = 1'b0;
    cfg_eqd_write = 1'b0;
  endtask

  // RESULTS
  int cases = 0;
  int failed = 0;

  function automatic string edge_list(int edges [$], int base);
    string text;
    text = "";
    foreach (edges[i]) begin
      text = {text, $sformatf("%s%0d", i == 0 ? "" : " ", edges[i] - base)};
    end
    return (edges.size() == 0) ? "none" : text;
  endfunction

  // Compares the run with the expected fires and beats and prints the case's line.
  task automatic judge(string name, int expect_fires [$], logic [32:0] expect_beats [$], int base, string label,
                       string extra, bit extra_bad);
    bit    bad;
    int    mismatch;
    string events;

    bad = extra_bad;
    if (fire_edges != expect_fires || loads != expect_fires.size()) begin
      bad = 1'b1;
    end
    mismatch = -1;
    for (int i = 0; i < beats.size() && i < expect_beats.size(); i++) begin
      if (mismatch < 0 && beats[i] !== expect_beats[i]) begin
        mismatch = i;
      end
    end
    if (beats.size() != expect_beats.size() || mismatch >= 0) begin
      bad = 1'b1;
    end
    if (count_late + count_overlap + count_offset + count_stale + count_overrun != 0) begin
      bad = 1'b1;
    end
    if (counter_miss >= 0) begin
      bad = 1'b1;
    end
    events = $sformatf("drop_late %0d drop_overlap %0d drop_offset %0d table_stale %0d map_overrun %0d",
                       count_late, count_overlap, count_offset, count_stale, count_overrun);
    if (drop_edges.size() != 0) begin
      events = {events, $sformatf(" (drop events at %s %s)", label, edge_list(drop_edges, base))};
    end
    cases++;
    if (!bad) begin
      $display("PASS %s: fires at %s %s, %0d beats in order, %0d loads, no drop%s", name, label,
               edge_list(fire_edges, base), beats.size(), loads, extra);
    end else begin
      failed++;
      $display("ERROR %s: fires at %s %s (expected %s), %0d loads, %0d beats (expected %0d)%s, %s%s%s", name, label,
               edge_list(fire_edges, base), edge_list(expect_fires, base), loads, beats.size(),
               expect_beats.size(), mismatch >= 0 ? $sformatf(", beat %0d differs", mismatch) : "", events,
               counter_miss >= 0 ? $sformatf(", N off its lock from edge lock + %0d", counter_miss - lock_edge) : "",
               extra);
    end
  endtask

  // LONG BURSTS
  // Bursts of profile 0 with a grant of 1 a record. map_of says which map holds a burst, close is the
  // N at the edge that captures each map's bwm_last, and a map's records are captured one an edge
  // up to that edge.
  task automatic run_bursts(string name, int starts [$], int records [$], int map_of [$], int close [2], bit paced);
    int          s;
    int          number;
    int          map_first [2];
    int          map_records [2];
    int          expect_fires [$];
    logic [32:0] expect_beats [$];
    int          edge_at;
    int          last_edge;

    reset_engine(paced);
    s = edge_count + STROBE_DELAY;
    strobe_edge = s;
    lock_edge = s + 3;
    check_counter = 1'b1;

    map_records = '{0, 0};
    foreach (starts[b]) begin
      map_records[map_of[b]] += records[b];
    end
    for (int m = 0; m < 2; m++) begin
      map_first[m] = lock_edge + close[m] - (map_records[m] - 1);
    end

    number = 0;
    map_records = '{0, 0};
    foreach (starts[b]) begin
      for (int r = 0; r < records[b]; r++) begin
        edge_at = map_first[map_of[b]] + map_records[map_of[b]];
        write_word[edge_at] = record_word(r == 0 ? starts[b] : 0, record_index(number), r == 0);
        write_index[edge_at] = map_records[map_of[b]];
        if (edge_at == lock_edge + close[map_of[b]]) begin
          write_last[edge_at] = 1'b1;
        end
        expect_beats.push_back({r == 0, r == records[b] - 1, 4'd0, 1'b0, 1'b0, 8'(record_index(number)), 17'd1});
        map_records[map_of[b]]++;
        number++;
      end
      expect_fires.push_back(lock_edge + starts[b]);
      line_lengths.push_back(line_cycles(records[b]));
    end

    // Long enough for the last burst to leave, and for a scanner at 4 cycles a record to reach the end.
    last_edge = lock_edge + starts[starts.size() - 1] + line_cycles(records[records.size() - 1]) + 300;
    if (lock_edge + close[1] + 4 * number + 300 > last_edge) begin
      last_edge = lock_edge + close[1] + 4 * number + 300;
    end
    drive_until(last_edge);
    judge(name, expect_fires, expect_beats, lock_edge, "N", "", 1'b0);
  endtask

  // A map whose first burst has one allocation and whose second starts at the first one's computed end,
  // optionally a third at the second one's computed end, in one map or with the first burst alone
  // in a map of its own.
  task automatic run_later_burst(string kind, int total, bit third, bit paced);
    int starts [$];
    int records [$];
    int map_of [$];
    int close [2];
    int first_start;
    int second_records;
    bit split;

    split = kind == "two maps";
    first_start = (kind == "early map") ? LATE_CLOSE + EARLY_LEAD : FIRST_START;
    second_records = total - 1;
    starts = '{first_start, first_start + line_cycles(1)};
    records = '{1, second_records};
    map_of = split ? '{0, 1} : '{0, 0};
    if (third) begin
      starts.push_back(starts[1] + line_cycles(second_records));
      records.push_back(1);
      map_of.push_back(split ? 1 : 0);
    end
    if (split) begin
      close = '{SPLIT_CLOSE, SPLIT_CLOSE + second_records + (third ? 1 : 0)};
    end else begin
      close = '{LATE_CLOSE, LATE_CLOSE};
    end
    run_bursts($sformatf("later burst, %s, %0d records, %0d bursts, alloc_ready %s", kind,
                         total + (third ? 1 : 0), third ? 3 : 2, paced ? "7/9" : "1"),
               starts, records, map_of, close, paced);
  endtask

  // EQD WRITE AT THE LOCK
  // The register file loads cfg_eqd and cfg_eqd_old and raises cfg_eqd_write at one edge, and the
  // pulse ends at the next. shift moves the write against the edge s + 3 at which the lock loads N.
  task automatic run_eqd_lock(int shift);
    int          s;
    int          expect_fires [$];
    logic [32:0] expect_beats [$];
    int          close_edge;
    bit          bad;
    string       extra;

    reset_engine(1'b0);
    eqd_write[edge_count + 20] = EQD_FIRST;
    s = edge_count + STROBE_DELAY;
    strobe_edge = s;
    lock_edge = s + 3;
    eqd_write[s + 3 + shift] = EQD_SECOND;
    probe_edge = s + 3 + EQD_SECOND;

    close_edge = s + 3 + EQD_CLOSE;
    write_word[close_edge] = record_word(EQD_START, 1, 1'b1);
    write_index[close_edge] = 0;
    write_last[close_edge] = 1'b1;
    expect_beats.push_back({1'b1, 1'b1, 4'd0, 1'b0, 1'b0, 8'd1, 17'd1});
    expect_fires.push_back(s + 3 + EQD_SECOND + EQD_START);
    line_lengths.push_back(line_cycles(1));

    drive_until(s + 3 + EQD_SECOND + EQD_START + 300);
    bad = zero_edge != s + 3 + EQD_SECOND || probe_count != 0;
    extra = $sformatf(", N = 0 first at s + 3 + %0d (expected %0d), N at s + 3 + %0d is %0d",
                      zero_edge < 0 ? -1 : zero_edge - lock_edge, EQD_SECOND, EQD_SECOND, probe_count);
    judge($sformatf("EQD write %0d to %0d with its pulse ending at edge s + %0d, map of the next frame, start %0d",
                    EQD_FIRST, EQD_SECOND, 3 + shift, EQD_START),
          expect_fires, expect_beats, lock_edge, "s + 3 +", extra, bad);
  endtask

  // SCENARIOS
  int totals [8] = '{21, 41, 61, 81, 101, 121, 201, 256};
  int first_counts [5] = '{26, 28, 64, 128, 255};
  int follow_counts [7] = '{26, 64, 128, 160, 180, 200, 255};
  int feed_counts [3] = '{26, 64, 128};
  string kinds [3] = '{"late map", "early map", "two maps"};

  initial begin
    // A later burst after a one-allocation first burst
    foreach (kinds[k]) begin
      for (int third = 0; third < 2; third++) begin
        for (int paced = 0; paced < 2; paced++) begin
          foreach (totals[t]) begin
            // one table holds at most 256 records, so the full three-burst map has 255 in its first two
            if (third && kinds[k] != "two maps" && totals[t] + 1 > TABLE_RECORDS) begin
              run_later_burst(kinds[k], TABLE_RECORDS - 1, third, paced);
            end else begin
              run_later_burst(kinds[k], totals[t], third, paced);
            end
          end
        end
      end
    end

    // A long first burst in a map closed 128 cycles before its start
    for (int paced = 0; paced < 2; paced++) begin
      foreach (first_counts[c]) begin
        int close [2];
        close = '{FIRST_START - MAP_LEAD, FIRST_START - MAP_LEAD};
        run_bursts($sformatf("first burst, map closed %0d ahead, %0d allocations, alloc_ready %s", MAP_LEAD,
                             first_counts[c], paced ? "7/9" : "1"),
                   '{FIRST_START}, '{first_counts[c]}, '{0}, close, paced);
      end
    end

    // A long first burst in a map closed 128 cycles before its start, and a burst at its computed end.
    // With a consumer at the line rate from the hand-over on, the follower of 128 or more one-word
    // allocations is read late; these cases run only with +limits.
    for (int paced = 0; paced < 2; paced++) begin
      foreach (follow_counts[c]) begin
        if (paced && follow_counts[c] >= 128 && !$test$plusargs("limits")) begin
          continue;
        end
        int close [2];
        close = '{FIRST_START - MAP_LEAD, FIRST_START - MAP_LEAD};
        run_bursts($sformatf("first burst and its follower, map closed %0d ahead, %0d + 1 allocations, alloc_ready %s",
                             MAP_LEAD, follow_counts[c], paced ? "7/9" : "1"),
                   '{FIRST_START, FIRST_START + line_cycles(follow_counts[c])}, '{follow_counts[c], 1}, '{0, 0},
                   close, paced);
      end
    end

    // A long first burst and a follower of four allocations at its end
    foreach (feed_counts[c]) begin
      int close [2];
      close = '{FIRST_START - MAP_LEAD, FIRST_START - MAP_LEAD};
      run_bursts($sformatf("first burst and a follower of 4, map closed %0d ahead, %0d + 4 allocations, alloc_ready 1",
                           MAP_LEAD, feed_counts[c]),
                 '{FIRST_START, FIRST_START + line_cycles(feed_counts[c])}, '{feed_counts[c], 4}, '{0, 0},
                 close, 1'b0);
    end

    // An EQD write one edge before, at and one edge after the lock
    for (int shift = -1; shift <= 1; shift++) begin
      run_eqd_lock(shift);
    end

    $display("%0d cases, %0d failed", cases, failed);
    if (failed == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d cases failed)", failed);
    end
    $finish;
  end

endmodule
