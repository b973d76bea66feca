// Unit testbench of the allocation engine's lead times, of engine_en clears and of an EQD write at the lock.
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
  localparam int HANDOVER_LEAD = 64;
  localparam int EQD_FIRST = 1000;
  localparam int EQD_SECOND = 1200;
  localparam int EQD_START = 500;
  localparam int EQD_CLOSE = 100;         // edges after the lock at which the EQD case's map closes
  localparam int PAIR_STEP = 96;          // start to start of two pairs of short bursts
  localparam int SHORT_BURSTS = 100;
  localparam int CLEAR_AFTER = 83;        // hand-over to the engine_en clear
  localparam int CLEAR_CYCLES = 18;

  // Consumers of the allocation port
  localparam int READY_ALWAYS = 0;
  localparam int READY_LINE = 1;          // 7 of 9 cycles, one-word allocations at the line rate
  localparam int READY_HALF = 2;          // every other cycle, report words alone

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

  function automatic logic [63:0] record_word(int start, int index, bit first, bit report);
    return {15'd0, first, report, 1'b0, 4'd0, 8'(index), 17'd1, 17'(start)};
  endfunction

  function automatic string consumer_name(int consumer);
    case (consumer)
      READY_LINE: return "7/9";
      READY_HALF: return "1/2";
      default: return "1";
    endcase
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
  int          engine_off_first;        // edges that capture cfg_engine_en low
  int          engine_off_last;

  // MONITOR
  int          edge_count = 0;
  bit          monitor_on = 1'b0;
  int          ready_mode = READY_ALWAYS;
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
  int          expect_overlap;
  int          pending_overlap;             // overlap drops that the next run_bursts expects
  int          count_offset;
  int          count_stale;
  int          count_overrun;
  int          drop_edges [$];          // edges of drop_late and drop_overlap events
  int          line_lengths [$];
  int          line_busy_end;
  int          either_edge;             // fire edge of a first burst that may be freed, or -1
  int          either_length;           // its line cycles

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
    case (ready_mode)
      READY_LINE: alloc_ready <= (edge_count % 9) < 7;
      READY_HALF: alloc_ready <= edge_count % 2 == 0;
      default: alloc_ready <= 1'b1;
    endcase

    // Line stand-in, as the output stage: busy from the edge after the fire for the burst's line cycles.
    if (monitor_on && burst_fire && seen == either_edge) begin
      if (edge_count + 2 + either_length > line_busy_end) begin
        line_busy_end = edge_count + 2 + either_length;
      end
    end else if (monitor_on && burst_fire) begin
      if (line_lengths.size() != 0 && edge_count + 2 + line_lengths[0] > line_busy_end) begin
        line_busy_end = edge_count + 2 + line_lengths.pop_front();
      end else if (line_lengths.size() != 0) begin
        void'(line_lengths.pop_front());
      end
    end
    line_busy <= rst_n && monitor_on && (burst_fire || edge_count <= line_busy_end);
  end

  // CASE CONTROL
  task automatic reset_engine(int consumer);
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
    either_edge = -1;
    loads = 0;
    count_late = 0;
    count_overlap = 0;
    expect_overlap = 0;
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
    engine_off_first = -1;
    engine_off_last = -1;
    ready_mode = consumer;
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
      cfg_engine_en = e < engine_off_first || e > engine_off_last;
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
    cfg_engine_en = 1'b1;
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

  function automatic string beat_text(logic [32:0] beat);
    return $sformatf("first %b last %b report %b index %0d grant %0d", beat[32], beat[31], beat[25], beat[24:17],
                     beat[16:0]);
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
    if (count_late + (count_overlap - expect_overlap) + count_offset + count_stale + count_overrun != 0) begin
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
      $display("PASS %s: fires at %s %s, %0d beats in order, %0d loads, %s%s", name, label,
               edge_list(fire_edges, base), beats.size(), loads,
               expect_overlap != 0 ? $sformatf("drop_overlap %0d as expected", count_overlap) : "no drop", extra);
    end else begin
      failed++;
      $display("ERROR %s: fires at %s %s (expected %s), %0d loads, %0d beats (expected %0d)%s, %s%s%s", name, label,
               edge_list(fire_edges, base), edge_list(expect_fires, base), loads, beats.size(),
               expect_beats.size(), mismatch >= 0 ? $sformatf(", beat %0d is %s (expected %s)", mismatch,
               beat_text(beats[mismatch]), beat_text(expect_beats[mismatch])) : "", events,
               counter_miss >= 0 ? $sformatf(", N off its lock from edge lock + %0d", counter_miss - lock_edge) : "",
               extra);
    end
  endtask

  // LONG BURSTS
  bit no_flags [$];

  // Bursts of profile 0 with a grant of 1 a record. map_of says which map holds a burst, close is the
  // N at the edge that captures each map's bwm_last, and a map's records are captured one an edge
  // up to that edge. A burst marked in report has a report word alone in every grant. off gives the
  // N at the edges at which engine_en falls and rises again (-1 for none), and a burst marked in
  // freed was not handed over before the clear, so it must never fire nor be counted. With
  // first_either set, the first burst may be either handed over (and sent whole) or freed; the run
  // is judged against the outcome whose fire it shows, and first_sent tells which.
  bit first_either = 1'b0;
  bit first_sent;

  task automatic run_bursts(string name, int starts [$], int records [$], int map_of [$], int close [2],
                            int consumer, bit report [$], bit freed [$], int off [2]);
    int          s;
    int          number;
    int          map_first [2];
    int          map_records [2];
    int          expect_fires [$];
    logic [32:0] expect_beats [$];
    int          freed_fires [$];
    logic [32:0] freed_beats [$];
    int          edge_at;
    int          last_edge;
    bit          words;
    bit          sent;

    reset_engine(consumer);
    expect_overlap = pending_overlap;
    pending_overlap = 0;
    s = edge_count + STROBE_DELAY;
    strobe_edge = s;
    lock_edge = s + 3;
    check_counter = 1'b1;
    if (off[0] >= 0) begin
      engine_off_first = lock_edge + off[0] + 1;
      engine_off_last = lock_edge + off[1];
    end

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
      words = b < report.size() && report[b];
      sent = !(b < freed.size() && freed[b]);
      for (int r = 0; r < records[b]; r++) begin
        edge_at = map_first[map_of[b]] + map_records[map_of[b]];
        write_word[edge_at] = record_word(r == 0 ? starts[b] : 0, record_index(number), r == 0, words);
        write_index[edge_at] = map_records[map_of[b]];
        if (edge_at == lock_edge + close[map_of[b]]) begin
          write_last[edge_at] = 1'b1;
        end
        if (sent) begin
          expect_beats.push_back({r == 0, r == records[b] - 1, 4'd0, 1'b0, words, 8'(record_index(number)), 17'd1});
          if (b != 0) begin
            freed_beats.push_back({r == 0, r == records[b] - 1, 4'd0, 1'b0, words, 8'(record_index(number)), 17'd1});
          end
        end
        map_records[map_of[b]]++;
        number++;
      end
      if (sent && first_either && b == 0) begin
        expect_fires.push_back(lock_edge + starts[b]);
        either_edge = lock_edge + starts[b];
        either_length = line_cycles(records[b]);
      end else if (sent) begin
        expect_fires.push_back(lock_edge + starts[b]);
        freed_fires.push_back(lock_edge + starts[b]);
        line_lengths.push_back(line_cycles(records[b]));
      end
    end

    // Long enough for the last burst to leave, and for a scanner at 4 cycles a record to reach the end.
    last_edge = lock_edge + starts[starts.size() - 1] + line_cycles(records[records.size() - 1]) + 300;
    if (lock_edge + close[1] + 4 * number + 300 > last_edge) begin
      last_edge = lock_edge + close[1] + 4 * number + 300;
    end
    if (consumer == READY_HALF) begin
      last_edge += 2 * number;
    end
    drive_until(last_edge);
    if (first_either) begin
      first_sent = 1'b0;
      foreach (fire_edges[i]) begin
        first_sent |= fire_edges[i] == either_edge;
      end
      if (first_sent) begin
        judge({name, ", first burst handed over"}, expect_fires, expect_beats, lock_edge, "N", "", 1'b0);
      end else begin
        judge({name, ", first burst freed"}, freed_fires, freed_beats, lock_edge, "N", "", 1'b0);
      end
    end else begin
      judge(name, expect_fires, expect_beats, lock_edge, "N", "", 1'b0);
    end
  endtask

  // Bursts at given starts and of given sizes, in one map, with no report words and no clear
  task automatic run_map(string name, int starts [$], int records [$], int close, int consumer);
    int map_of [$];

    foreach (starts[b]) begin
      map_of.push_back(0);
    end
    run_bursts($sformatf("%s, alloc_ready %s", name, consumer_name(consumer)), starts, records, map_of,
               '{close, close}, consumer, no_flags, no_flags, '{-1, -1});
  endtask

  // A map whose first burst has one allocation and whose second starts at the first one's computed end,
  // optionally a third at the second one's computed end, in one map or with the first burst alone
  // in a map of its own.
  task automatic run_later_burst(string kind, int total, bit third, int consumer);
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
                         total + (third ? 1 : 0), third ? 3 : 2, consumer_name(consumer)),
               starts, records, map_of, close, consumer, no_flags, no_flags, '{-1, -1});
  endtask

  // BURSTS BACK TO BACK
  // Each burst starts at the computed end of the one before, in one map whose bwm_last is captured
  // lead cycles before the first start.
  function automatic int chain_first(int lead);
    return (LATE_CLOSE + lead > FIRST_START) ? LATE_CLOSE + lead : FIRST_START;
  endfunction

  function automatic string count_list(int counts [$]);
    string text;
    text = "";
    foreach (counts[b]) begin
      text = {text, $sformatf("%s%0d", b == 0 ? "" : " / ", counts[b])};
    end
    return text;
  endfunction

  task automatic run_chain(int counts [$], bit report [$], int lead, int consumer);
    int starts [$];
    int map_of [$];
    int close;

    starts.push_back(chain_first(lead));
    for (int b = 1; b < counts.size(); b++) begin
      starts.push_back(starts[b - 1] + line_cycles(counts[b - 1]));
    end
    foreach (counts[b]) begin
      map_of.push_back(0);
    end
    close = starts[0] - lead;
    run_bursts($sformatf("bursts back to back, %s allocations%s, map closed %0d ahead, alloc_ready %s",
                         count_list(counts), report.size() != 0 && report[0] ? " (report words alone in the first)" : "",
                         lead, consumer_name(consumer)),
               starts, counts, map_of, '{close, close}, consumer, report, no_flags, '{-1, -1});
  endtask

  // SHORT BURSTS IN PAIRS
  // One-allocation bursts, the second of a pair at the end of the first, pairs PAIR_STEP apart.
  // A long burst and a one-allocation burst that starts one cycle before the long one's computed end,
  // or at it. The long burst's length needs every grant, also those that its own stream reads first.
  task automatic run_overlap(int count, int shift, int consumer);
    int starts [$];
    int map_of [$];
    bit freed [$];

    starts.push_back(chain_first(MAP_LEAD));
    starts.push_back(starts[0] + line_cycles(count) - shift);
    map_of = '{0, 0};
    freed = '{1'b0, shift > 0};
    pending_overlap = int'(shift > 0);
    run_bursts($sformatf("burst %0d cycle%s before the end of %0d allocations, map closed %0d ahead, alloc_ready %s",
                         shift, shift == 1 ? "" : "s", count, MAP_LEAD, consumer_name(consumer)),
               starts, '{count, 1}, map_of, '{starts[0] - MAP_LEAD, starts[0] - MAP_LEAD}, consumer, no_flags,
               freed, '{-1, -1});
  endtask

  task automatic run_pairs(int lead, int consumer);
    int starts [$];
    int records [$];
    int map_of [$];
    int first;
    int close;

    first = chain_first(lead);
    for (int b = 0; b < SHORT_BURSTS; b++) begin
      starts.push_back(first + PAIR_STEP * (b / 2) + line_cycles(1) * (b % 2));
      records.push_back(1);
      map_of.push_back(0);
    end
    close = first - lead;
    run_bursts($sformatf("%0d one-allocation bursts in pairs %0d apart, map closed %0d ahead, alloc_ready %s",
                         SHORT_BURSTS, PAIR_STEP, lead, consumer_name(consumer)),
               starts, records, map_of, '{close, close}, consumer, no_flags, no_flags, '{-1, -1});
  endtask

  // ENGINE_EN CLEARED AFTER A HAND-OVER
  // Bursts back to back in one map. engine_en falls clear_after cycles after the first burst's
  // hand-over (N = S - 64) and rises again at N = on. Only the first burst is handed over by then,
  // so it must leave whole and the others must be freed uncounted. A second map with one burst of
  // four allocations closes 100 cycles after the rise or after the first map's last computed end,
  // whichever is later, and must be sent.
  task automatic run_clear(int counts [$], int lead, int clear_after, int on, int consumer);
    int starts [$];
    int records [$];
    int map_of [$];
    bit freed [$];
    int close [2];
    int last_end;
    int off;

    starts.push_back(chain_first(lead));
    for (int b = 1; b < counts.size(); b++) begin
      starts.push_back(starts[b - 1] + line_cycles(counts[b - 1]));
    end
    foreach (counts[b]) begin
      records.push_back(counts[b]);
      map_of.push_back(0);
      freed.push_back(b != 0);
    end
    last_end = starts[starts.size() - 1] + line_cycles(counts[counts.size() - 1]);
    off = starts[0] - HANDOVER_LEAD + clear_after;

    close[0] = starts[0] - lead;
    close[1] = ((on > last_end) ? on : last_end) + 100;
    starts.push_back(close[1] + MAP_LEAD);
    records.push_back(4);
    map_of.push_back(1);
    freed.push_back(1'b0);
    run_bursts($sformatf("engine_en clear at hand-over + %0d up to N = S + %0d, %s allocations, map closed %0d ahead, then a map of one burst, alloc_ready %s",
                         clear_after, on - starts[0], count_list(counts), lead, consumer_name(consumer)),
               starts, records, map_of, close, consumer, no_flags, freed, '{off, on});
  endtask

  // ENGINE_EN CLEARED AT THE EDGE OF A HAND-OVER
  // A burst of count allocations in a map closed MAP_LEAD cycles ahead, so its records are still
  // being summed at its hand-over, and a one-allocation burst 200 cycles after its end. engine_en is
  // captured low from the edge with N = S - 64 + shift + 1 until after the second burst's start, so
  // the second is freed uncounted, and the first is either handed over and sent whole or freed
  // uncounted. A map of one burst of four allocations closes 100 cycles after engine_en is set
  // again and must be sent.
  int clear_shifts [$];
  bit clear_outcomes [$];

  task automatic run_clear_edge(int count, int shift, int consumer);
    int starts [$];
    int records [$];
    int map_of [$];
    bit freed [$];
    int close [2];
    int off;
    int on;

    starts.push_back(chain_first(MAP_LEAD));
    starts.push_back(starts[0] + line_cycles(count) + 200);
    starts.push_back(0);
    records = '{count, 1, 4};
    map_of = '{0, 0, 1};
    freed = '{1'b0, 1'b1, 1'b0};
    off = starts[0] - HANDOVER_LEAD + shift;
    on = starts[1] + 100;
    close[0] = starts[0] - MAP_LEAD;
    close[1] = on + 100;
    starts[2] = close[1] + MAP_LEAD;
    first_either = 1'b1;
    run_bursts($sformatf("engine_en captured low from N = S - %0d up to N = S + %0d, %0d + 1 allocations, map closed %0d ahead, then a map of one burst, alloc_ready %s",
                         HANDOVER_LEAD - shift - 1, on - starts[0], count, MAP_LEAD, consumer_name(consumer)),
               starts, records, map_of, close, consumer, no_flags, freed, '{off, on});
    first_either = 1'b0;
    clear_shifts.push_back(shift);
    clear_outcomes.push_back(first_sent);
  endtask

  // The sweep's outcomes: the first burst freed for the clears up to some edge and sent for the
  // later ones, with both seen, so that the sweep crosses the hand-over.
  task automatic judge_clear_sweep(string name);
    int  turns;
    bit  seen_freed;
    bit  seen_sent;
    string text;

    turns = 0;
    seen_freed = 1'b0;
    seen_sent = 1'b0;
    text = "";
    foreach (clear_outcomes[i]) begin
      seen_freed |= !clear_outcomes[i];
      seen_sent |= clear_outcomes[i];
      if (i > 0 && clear_outcomes[i] != clear_outcomes[i - 1]) begin
        turns++;
      end
      if (i > 0 && !clear_outcomes[i] && clear_outcomes[i - 1]) begin
        turns += 2;
      end
      text = {text, $sformatf("%s%0d:%s", i == 0 ? "" : " ", clear_shifts[i], clear_outcomes[i] ? "sent" : "freed")};
    end
    cases++;
    if (seen_freed && seen_sent && turns == 1) begin
      $display("PASS %s: %s", name, text);
    end else begin
      failed++;
      $display("ERROR %s: %s (expected freed up to one shift and sent after it)", name, text);
    end
    clear_shifts.delete();
    clear_outcomes.delete();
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

    reset_engine(READY_ALWAYS);
    eqd_write[edge_count + 20] = EQD_FIRST;
    s = edge_count + STROBE_DELAY;
    strobe_edge = s;
    lock_edge = s + 3;
    eqd_write[s + 3 + shift] = EQD_SECOND;
    probe_edge = s + 3 + EQD_SECOND;

    close_edge = s + 3 + EQD_CLOSE;
    write_word[close_edge] = record_word(EQD_START, 1, 1'b1, 1'b0);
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
  int consumers [2] = '{READY_ALWAYS, READY_LINE};

  initial begin
    // A later burst after a one-allocation first burst
    foreach (kinds[k]) begin
      for (int third = 0; third < 2; third++) begin
        foreach (consumers[c]) begin
          foreach (totals[t]) begin
            // one table holds at most 256 records, so the full three-burst map has 255 in its first two
            if (third && kinds[k] != "two maps" && totals[t] + 1 > TABLE_RECORDS) begin
              run_later_burst(kinds[k], TABLE_RECORDS - 1, third, consumers[c]);
            end else begin
              run_later_burst(kinds[k], totals[t], third, consumers[c]);
            end
          end
        end
      end
    end

    // A long first burst in a map closed 128 cycles before its start
    foreach (consumers[k]) begin
      foreach (first_counts[c]) begin
        run_map($sformatf("first burst, map closed %0d ahead, %0d allocations", MAP_LEAD, first_counts[c]),
                '{FIRST_START}, '{first_counts[c]}, FIRST_START - MAP_LEAD, consumers[k]);
      end
    end

    // A long first burst in a map closed 128 cycles before its start, and a burst at its computed end
    foreach (consumers[k]) begin
      foreach (follow_counts[c]) begin
        run_map($sformatf("first burst and its follower, map closed %0d ahead, %0d + 1 allocations", MAP_LEAD,
                          follow_counts[c]),
                '{FIRST_START, FIRST_START + line_cycles(follow_counts[c])}, '{follow_counts[c], 1},
                FIRST_START - MAP_LEAD, consumers[k]);
      end
    end

    // A long first burst and a follower of four allocations at its end
    foreach (feed_counts[c]) begin
      run_map($sformatf("first burst and a follower of 4, map closed %0d ahead, %0d + 4 allocations", MAP_LEAD,
                        feed_counts[c]),
              '{FIRST_START, FIRST_START + line_cycles(feed_counts[c])}, '{feed_counts[c], 4},
              FIRST_START - MAP_LEAD, READY_ALWAYS);
    end

    // Three bursts back to back, each after the walk of a long one
    foreach (consumers[k]) begin
      run_chain('{80, 80, 1}, no_flags, MAP_LEAD, consumers[k]);
      run_chain('{70, 70, 1}, no_flags, MAP_LEAD, consumers[k]);
      run_chain('{80, 80, 1}, no_flags, EARLY_LEAD, consumers[k]);
      run_chain('{1, 140, 1}, no_flags, MAP_LEAD, consumers[k]);
      run_chain('{1, 130, 1}, no_flags, MAP_LEAD, consumers[k]);
    end

    // A burst of report words alone, taken at one every two cycles, and a burst at its computed end
    run_chain('{214, 1}, '{1'b1, 1'b0}, MAP_LEAD, READY_HALF);

    // A burst one cycle before, and one at, the computed end of a long burst
    foreach (consumers[k]) begin
      foreach (feed_counts[c]) begin
        run_overlap(feed_counts[c], 1, consumers[k]);
        run_overlap(feed_counts[c], 0, consumers[k]);
      end
    end

    // Many short bursts, two in every 96 cycles
    foreach (consumers[k]) begin
      run_pairs(MAP_LEAD, consumers[k]);
      run_pairs(EARLY_LEAD, consumers[k]);
    end

    // engine_en cleared while the first burst's records are still being counted, for 18 cycles and
    // past the starts of the bursts after it, and cleared while later bursts of an early map wait
    foreach (consumers[k]) begin
      run_clear('{164}, MAP_LEAD, CLEAR_AFTER, FIRST_START + CLEAR_AFTER + CLEAR_CYCLES - HANDOVER_LEAD,
                consumers[k]);
    end
    run_clear('{164, 1, 1}, MAP_LEAD, CLEAR_AFTER, FIRST_START + line_cycles(164) + 2 * line_cycles(1) + 100,
              READY_LINE);
    run_clear('{4, 1, 1}, EARLY_LEAD, 20, chain_first(EARLY_LEAD) + line_cycles(4) + 2 * line_cycles(1) + 100,
              READY_LINE);

    // engine_en cleared at each edge around the hand-over of a burst whose length is still pending
    foreach (consumers[k]) begin
      for (int shift = -4; shift <= 4; shift++) begin
        run_clear_edge(139, shift, consumers[k]);
      end
      judge_clear_sweep($sformatf("engine_en clears around the hand-over of 139 allocations, alloc_ready %s",
                                  consumer_name(consumers[k])));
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
