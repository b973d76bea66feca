// Unit testbench of the allocation engine against a cycle model of the counter and burst rules.
module alloc_engine_tb;

  localparam int FRAME = 125000;
  localparam int LEAD = 64;
  localparam int EQD_FIRST = 1000;
  localparam int EQD_SECOND = 990;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bwm_valid = 1'b0;
  logic [7:0]   bwm_index = '0;
  logic [63:0]  bwm_record = '0;
  logic         bwm_last = 1'b0;
  logic         rng_strobe = 1'b0;
  logic         cfg_engine_en = 1'b0;
  logic [16:0]  cfg_eqd = 17'(EQD_FIRST);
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

  // PROFILES
  // 0: K 228, X 0, preamble 2; 1: K 10, X 22, preamble 0; 2: K 228, X 22, preamble 0
  int profile_k [3] = '{228, 10, 228};
  int profile_x [3] = '{0, 22, 22};
  int profile_pre [3] = '{2, 0, 0};

  initial begin
    for (int p = 0; p < 3; p++) begin
      cfg_profile[24 * p +: 24] = {8'(profile_pre[p]), 3'd0, 5'(profile_x[p]), 8'(profile_k[p])};
    end
  end

  // BURST LIST
  typedef struct {
    longint start_abs;   // corrected frame * FRAME + start
    int     profile;
    bit     ploam;
    int     records;
    int     grant [4];
    int     index [4];
    bit     report [4];
  } burst_t;

  burst_t bursts [$];

  function automatic longint line_cycles(burst_t b);
    longint w;
    longint n;
    longint m;
    longint r;
    w = 2 + (b.ploam ? 8 : 0);
    for (int i = 0; i < b.records; i++) begin
      w += b.grant[i];
    end
    n = (w + profile_k[b.profile] - 1) / profile_k[b.profile];
    m = profile_pre[b.profile] + 1 + w + n * (42 - profile_x[b.profile]);
    r = m % 7;
    return 9 * (m / 7) + r + (r > 4 ? 1 : 0);
  endfunction

  function automatic logic [63:0] record_word(int start, int grant, int index, int profile, bit ploam,
                                             bit report, bit first);
    return {15'd0, first, report, ploam, 4'(profile), 8'(index), 17'(grant), 17'(start)};
  endfunction

  // MODEL OF THE CORRECTED COUNTER AND THE HAND-OVER RULES
  int     edge_count = 0;
  int     model_count = 0;
  int     model_frame = 0;
  int     model_offset = 0;
  int     raw_frame = 0;
  bit     model_locked = 1'b0;
  int     eqd_value = EQD_FIRST;
  int     lock_edge = -1;
  int     snap_edge = -1;
  int     strobe_load_edge = -1;
  int     eqd_load_edge = -1;
  int     eqd_delta = 0;
  int     snap_count = 0;
  int     snap_target = 0;
  int     busy_first = -1;
  int     busy_last = -1;
  bit     model_waiting = 1'b0;
  longint waiting_start = 0;
  int     waiting_cycles = 0;
  int     line_free_edge = -1;
  int     line_pauses = 0;
  int     resumes = 0;
  int     next_burst = 0;
  bit     have_candidate = 1'b0;
  burst_t candidate;
  bit     have_previous = 1'b0;
  longint last_end = 0;
  int     drops_late = 0;
  int     errors = 0;
  int     fires = 0;
  int     loads = 0;
  int     drops_overlap = 0;
  int     drops_offset = 0;
  int     line_lengths [$];
  int     line_busy_end = -1;
  int     expect_fire [int];
  int     expect_load [int];
  int     expect_offset [int];
  logic [63:0] expect_beat [$];

  function automatic int wrap_offset(int value);
    if (value >= FRAME / 2) return value - FRAME;
    if (value < -FRAME / 2) return value + FRAME;
    return value;
  endfunction

  function automatic int target_value(int eqd);
    return (eqd == 0) ? 0 : FRAME - eqd;
  endfunction

  always @(posedge clk) begin
    longint now;
    int     step;
    bit     correct;

    edge_count++;

    // DUT state after the previous edge against the model
    if (model_locked && (u_dut.count != 17'(model_count) || u_dut.frame != 8'(model_frame))) begin
      $display("ERROR edge %0d: counter %0d frame %0d, model %0d frame %0d", edge_count,
               u_dut.count, u_dut.frame, model_count, model_frame);
      errors++;
    end
    if (burst_fire != expect_fire.exists(edge_count)) begin
      $display("ERROR edge %0d: burst_fire %0b", edge_count, burst_fire);
      errors++;
    end
    if (burst_load != expect_load.exists(edge_count)) begin
      $display("ERROR edge %0d: burst_load %0b", edge_count, burst_load);
      errors++;
    end
    if (ev_drop_offset != expect_offset.exists(edge_count)) begin
      $display("ERROR edge %0d: ev_drop_offset %0b", edge_count, ev_drop_offset);
      errors++;
    end

    // Inputs sampled at this edge
    if (rng_strobe) begin
      raw_frame++;
      if (!model_locked && cfg_engine_en) begin
        lock_edge = edge_count + 3;
      end else if (model_locked) begin
        snap_edge = edge_count + 3;
        strobe_load_edge = edge_count + 7;
        busy_first = edge_count + 4;
        busy_last = edge_count + 7;
      end
    end
    if (cfg_eqd_write && model_locked) begin
      eqd_load_edge = edge_count + 4;
      eqd_delta = int'(cfg_eqd_old) - int'(cfg_eqd);
      busy_first = edge_count + 1;
      busy_last = edge_count + 4;
    end

    // Counter step
    if (edge_count == lock_edge) begin
      model_count = target_value(eqd_value);
      model_frame = raw_frame - (eqd_value != 0 ? 1 : 0);
      model_locked = 1'b1;
    end else begin
      correct = model_locked && model_offset != 0 && !model_waiting
              && !(edge_count >= busy_first && edge_count <= busy_last) && edge_count > line_free_edge;
      if (model_locked && model_offset != 0 && !model_waiting && edge_count <= line_free_edge) begin
        line_pauses++;
      end
      if (correct && edge_count == line_free_edge + 1) begin
        resumes++;
      end
      step = !correct ? 1 : (model_offset > 0 ? 2 : 0);
      if (correct) begin
        model_offset += (model_offset > 0) ? -1 : 1;
      end
      model_count += step;
      if (model_count >= FRAME) begin
        model_count -= FRAME;
        model_frame++;
      end
    end
    eqd_value = int'(cfg_eqd);
    if (edge_count == snap_edge) begin
      snap_count = model_count;
      snap_target = target_value(eqd_value);
    end
    if (edge_count == strobe_load_edge) begin
      model_offset = wrap_offset(snap_target - snap_count);
    end
    if (edge_count == eqd_load_edge) begin
      model_offset = wrap_offset(model_offset + eqd_delta);
    end
    // Fire, then candidates in map order: a burst is judged late or overlapping when it becomes the
    // candidate, which is when the one ahead of it leaves, and by its offset at the hand-over.
    now = longint'(model_frame) * FRAME + model_count;
    // After the fire at edge t the burst holds corrections up to edge t + 4 + its line cycles,
    // the edge at which phy_burst_en falls.
    if (model_waiting && now >= waiting_start) begin
      model_waiting = 1'b0;
      expect_fire[edge_count + 1] = 1;
      fires++;
      if (edge_count + 4 + waiting_cycles > line_free_edge) begin
        line_free_edge = edge_count + 4 + waiting_cycles;
      end
    end
    while (model_locked) begin
      if (!have_candidate) begin
        if (next_burst >= bursts.size()) begin
          break;
        end
        candidate = bursts[next_burst];
        next_burst++;
        if (candidate.start_abs - now < 80) begin
          drops_late++;
          continue;
        end
        if (have_previous && candidate.start_abs < last_end) begin
          drops_overlap++;
          continue;
        end
        have_candidate = 1'b1;
      end
      if (!model_waiting && now >= candidate.start_abs - LEAD) begin
        have_candidate = 1'b0;
        if (model_offset > 8 || model_offset < -8) begin
          expect_offset[edge_count + 2] = 1;
          drops_offset++;
          continue;
        end
        expect_load[edge_count + 2] = 1;
        loads++;
        model_waiting = 1'b1;
        waiting_start = candidate.start_abs;
        waiting_cycles = int'(line_cycles(candidate));
        line_lengths.push_back(waiting_cycles);
        have_previous = 1'b1;
        last_end = candidate.start_abs + line_cycles(candidate);
        for (int i = 0; i < candidate.records; i++) begin
          expect_beat.push_back({20'd0, i == 0, i == candidate.records - 1, 4'(candidate.profile),
                                 candidate.ploam, candidate.report[i], 8'(candidate.index[i]),
                                 17'(candidate.grant[i])});
        end
        continue;
      end
      break;
    end

    // Line stand-in, as the output stage: busy from the edge after the DUT's fire until
    // phy_burst_en would fall, with no holes on the line.
    if (burst_fire) begin
      if (line_lengths.size() == 0) begin
        $display("ERROR edge %0d: fire without a handed-over burst", edge_count);
        errors++;
      end else if (edge_count + 2 + line_lengths[0] > line_busy_end) begin
        line_busy_end = edge_count + 2 + line_lengths.pop_front();
      end else begin
        void'(line_lengths.pop_front());
      end
    end
    line_busy <= rst_n && (burst_fire || edge_count <= line_busy_end);
  end

  // ALLOCATION STREAM AND EVENTS
  logic [63:0] beats [$];
  int          count_late = 0;
  int          count_overlap = 0;
  int          count_stale = 0;
  int          count_overrun = 0;

  always @(posedge clk) begin
    if (alloc_valid && alloc_ready) begin
      beats.push_back({20'd0, alloc_first, alloc_last, alloc_profile, alloc_ploam, alloc_report, alloc_index,
                       alloc_grant});
    end
    count_late += int'(ev_drop_late);
    count_overlap += int'(ev_drop_overlap);
    count_stale += int'(ev_table_stale);
    count_overrun += int'(ev_map_overrun);
    alloc_ready <= ($urandom_range(3) != 0);
  end

  // STIMULUS
  task automatic wait_edges(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic strobe();
    rng_strobe = 1'b1;
    @(negedge clk);
    rng_strobe = 1'b0;
  endtask

  task automatic write_record(int index, logic [63:0] word, bit last);
    @(negedge clk);
    bwm_valid = 1'b1;
    bwm_index = 8'(index);
    bwm_record = word;
    bwm_last = last;
    @(negedge clk);
    bwm_valid = 1'b0;
    bwm_last = 1'b0;
  endtask

  // Writes the bursts of one frame as a map; orphans are leading records without the new-burst bit.
  task automatic write_map(int frame, int orphans, burst_t list [$], bit expect_taken);
    int index;
    index = 0;
    for (int i = 0; i < orphans; i++) begin
      write_record(index, record_word(0, 1, 0, 0, 1'b0, 1'b0, 1'b0), 1'b0);
      index++;
    end
    for (int b = 0; b < list.size(); b++) begin
      for (int r = 0; r < list[b].records; r++) begin
        write_record(index, record_word(r == 0 ? int'(list[b].start_abs - longint'(frame) * FRAME) : 0,
                                        list[b].grant[r], list[b].index[r], list[b].profile,
                                        list[b].ploam, list[b].report[r], r == 0),
                     b == list.size() - 1 && r == list[b].records - 1);
        index++;
      end
    end
    if (expect_taken) begin
      for (int b = 0; b < list.size(); b++) begin
        bursts.push_back(list[b]);
      end
    end
  endtask

  function automatic burst_t make_burst(int frame, int start, int profile, bit ploam, int records, int grant,
                                        int index);
    burst_t b;
    b.start_abs = longint'(frame) * FRAME + start;
    b.profile = profile;
    b.ploam = ploam;
    b.records = records;
    for (int i = 0; i < 4; i++) begin
      b.grant[i] = grant + 2 * i;
      b.index[i] = index + i;
      b.report[i] = ((index + i) % 2) == 1;
    end
    return b;
  endfunction

  int strobe_a;
  int strobe_b;
  int strobe_c;
  int strobe_d;

  initial begin
    burst_t map [$];
    int     target_x;
    int     target_y;

    wait_edges(5);
    rst_n = 1'b1;
    cfg_engine_en = 1'b1;
    wait_edges(40);

    // Frame 0 strobe locks the counter.
    strobe();
    strobe_a = edge_count;
    wait_edges(50);

    // Map of frame 1: one orphan record, start time 0, an overlap, bursts one cycle before and at the
    // end of the one ahead, a burst waiting across a late strobe and one at the end of the frame.
    map = {};
    map.push_back(make_burst(1, 0, 0, 1'b0, 1, 10, 5));
    map.push_back(make_burst(1, 400, 1, 1'b1, 2, 5, 6));
    map.push_back(make_burst(1, 450, 0, 1'b0, 1, 3, 9));
    map.push_back(make_burst(1, 2000, 0, 1'b0, 3, 20, 10));
    map.push_back(make_burst(1, 2144, 2, 1'b0, 1, 1, 13));
    map.push_back(make_burst(1, 2145, 2, 1'b0, 1, 1, 14));
    map.push_back(make_burst(1, 124040, 2, 1'b0, 1, 1, 20));
    map.push_back(make_burst(1, 124990, 2, 1'b0, 1, 1, 21));
    write_map(1, 1, map, 1'b1);

    // Strobe two cycles late.
    while (edge_count < strobe_a + FRAME + 1) begin
      @(negedge clk);
    end
    strobe();
    strobe_b = edge_count;
    wait_edges(50);

    // Map of frame 2 with bursts too close to be read in time, then a map that finds both tables held.
    map = {};
    map.push_back(make_burst(2, 20, 2, 1'b0, 1, 1, 30));
    map.push_back(make_burst(2, 63, 2, 1'b0, 1, 1, 31));
    map.push_back(make_burst(2, 92, 2, 1'b0, 1, 1, 32));
    map.push_back(make_burst(2, 93, 2, 1'b0, 1, 1, 33));
    write_map(2, 0, map, 1'b1);
    wait_edges(20);
    map = {};
    map.push_back(make_burst(2, 5000, 0, 1'b0, 1, 1, 40));
    write_map(2, 0, map, 1'b0);

    // EQD change near the frame wrap.
    while (!(model_frame == 1 && model_count >= 124918)) begin
      @(negedge clk);
    end
    cfg_eqd_old = cfg_eqd;
    cfg_eqd = 17'(EQD_SECOND);
    cfg_eqd_write = 1'b1;
    @(negedge clk);
    cfg_eqd_write = 1'b0;
    wait_edges(2000);

    // Second map of frame 2 with a burst handed over while a 20-cycle early strobe is being corrected.
    strobe_c = strobe_b + FRAME - 20;
    target_x = model_count + (strobe_c + 12 - edge_count) + LEAD;
    map = {};
    map.push_back(make_burst(2, target_x, 0, 1'b0, 1, 4, 50));
    map.push_back(make_burst(2, target_x + 600, 0, 1'b0, 2, 4, 51));
    write_map(2, 0, map, 1'b1);
    while (edge_count < strobe_c - 1) begin
      @(negedge clk);
    end
    strobe();
    wait_edges(3000);

    // Two long bursts with an offset that arrives while they are busy: an EQD write while the first
    // is on the line, then a strobe five cycles early while the second waits. Both offsets are held
    // until the line is free.
    if (raw_frame != model_frame) begin
      $display("ERROR raw frame %0d and corrected frame %0d differ before the long bursts", raw_frame, model_frame);
      errors++;
    end
    strobe_d = strobe_c + FRAME - 5;
    target_y = model_count + (strobe_d - 20 - edge_count) + LEAD;
    map = {};
    map.push_back(make_burst(model_frame, target_y - 6000, 1, 1'b1, 4, 200, 60));
    map.push_back(make_burst(model_frame, target_y, 0, 1'b0, 4, 300, 64));
    write_map(model_frame, 0, map, 1'b1);
    while (!(model_count >= target_y - 5000)) begin
      @(negedge clk);
    end
    cfg_eqd_old = cfg_eqd;
    cfg_eqd = cfg_eqd + 17'd3;
    cfg_eqd_write = 1'b1;
    @(negedge clk);
    cfg_eqd_write = 1'b0;
    while (edge_count < strobe_d - 1) begin
      @(negedge clk);
    end
    strobe();
    wait_edges(3000);

    // RESULTS
    if (fires != loads) begin
      $display("ERROR fires %0d loads %0d", fires, loads);
      errors++;
    end
    if (next_burst != bursts.size()) begin
      $display("ERROR only %0d of %0d bursts reached", next_burst, bursts.size());
      errors++;
    end
    if (beats.size() != expect_beat.size()) begin
      $display("ERROR %0d allocation beats, expected %0d", beats.size(), expect_beat.size());
      errors++;
    end else begin
      for (int i = 0; i < beats.size(); i++) begin
        if (beats[i] != expect_beat[i]) begin
          $display("ERROR beat %0d: %h expected %h", i, beats[i], expect_beat[i]);
          errors++;
        end
      end
    end
    // One orphan record adds a late drop that the candidate model does not see.
    if (count_late != drops_late + 1 || count_overlap != drops_overlap || count_overrun != 1 || count_stale != 0) begin
      $display("ERROR events: late %0d (model %0d + 1), overlap %0d (model %0d), overrun %0d, stale %0d",
               count_late, drops_late, count_overlap, drops_overlap, count_overrun, count_stale);
      errors++;
    end
    if (drops_late < 2 || drops_overlap < 2 || drops_offset != 1) begin
      $display("ERROR scenario did not reach its drops: late %0d overlap %0d offset %0d", drops_late,
               drops_overlap, drops_offset);
      errors++;
    end
    if (line_pauses == 0 || resumes < 2) begin
      $display("ERROR scenario did not hold offsets over a line: %0d steps held, %0d resumes", line_pauses, resumes);
      errors++;
    end
    $display("bursts %0d handed over %0d, beats %0d, late %0d overlap %0d offset %0d overrun %0d", bursts.size(),
             loads, beats.size(), count_late, count_overlap, drops_offset, count_overrun);
    $display("corrections held by a busy line %0d steps, resumed after the line %0d times", line_pauses, resumes);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
