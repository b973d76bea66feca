`timescale 1ns/1ps
module penichel_utc_tb;
  import penichel_model_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint edge_count = 0;
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;

  // PORTS
  logic [15:0] scan_out;
  logic xgem_valid = 1'b0;
  logic [63:0] xgem_data = '0;
  logic [4:0] xgem_side = '0;
  logic [7:0] xgem_ready;
  logic [143:0] tbus_out;
  logic [143:0] tbus_in = '0;
  logic [63:0] phy_data;
  logic phy_valid;
  logic phy_burst_en;
  logic bwm_valid = 1'b0;
  logic [7:0] bwm_index = '0;
  logic [63:0] bwm_record = '0;
  logic bwm_last = 1'b0;
  logic rpt_valid = 1'b0;
  logic [7:0] rpt_index = '0;
  logic [31:0] rpt_data = '0;
  logic rng_strobe = 1'b0;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  assign hready = hreadyout;

  penichel_utc dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .core_rst_n   (core_rst_n),
    .hresetn      (hresetn),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out),
    .xgem_valid   (xgem_valid),
    .xgem_data    (xgem_data),
    .xgem_side    (xgem_side),
    .xgem_ready   (xgem_ready),
    .tbus_out     (tbus_out),
    .tbus_in      (tbus_in),
    .phy_data     (phy_data),
    .phy_valid    (phy_valid),
    .phy_burst_en (phy_burst_en),
    .bwm_valid    (bwm_valid),
    .bwm_index    (bwm_index),
    .bwm_record   (bwm_record),
    .bwm_last     (bwm_last),
    .rpt_valid    (rpt_valid),
    .rpt_index    (rpt_index),
    .rpt_data     (rpt_data),
    .rng_strobe   (rng_strobe),
    .hsel         (hsel),
    .hwrite       (hwrite),
    .hready       (hready),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  // The hclk phase is a non-integer fraction of the core period, so the two clocks drift.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.37 * period_ns);
    forever #(1.25 * period_ns) hclk = ~hclk;
  end

  always @(posedge core_clk) edge_count++;

  // ERRORS AND WATCHDOG
  int errors = 0;
  longint watchdog_edges = 2_000_000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH ERROR @%0d: %s", edge_count, message);
    if (errors == 30) $display("BENCH ERROR: further errors not shown");
  endfunction

  task automatic finish_run();
    $display("NOTE: run %s ended after %0d core cycles", test_name, edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(negedge core_clk) begin
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog expired in run %s", test_name));
      finish_run();
    end
  end

  // MODELS
  frame_model early_model = new();
  frame_model late_model = new();
  framer_model framer = new();
  prng random = new(1);

  expected_burst by_id[int];
  expected_burst line_queue[$];
  int bench_counter[8];
  int burst_latency_min = 1000;
  int burst_latency_max = -1;
  longint longest_burst_cycles = 0;
  real longest_burst_mbps = 0.0;
  real slowest_burst_mbps = -1.0;
  bit report_bursts = 0;
  bit allow_holes = 0;
  int line_holes = 0;
  int bursts_done = 0;
  int length_errors_sent = 0;

  // REGISTER MODEL
  int reg_ctrl = 0;
  int reg_onu = 0;
  int reg_eqd = 0;
  int reg_qmap[8];
  int reg_qen = 0;
  int reg_profile[16];
  logic [31:0] ploam_low = '0;
  logic [31:0] bm_low = '0;

  function automatic void registers_reset();
    reg_ctrl = 0;
    reg_onu = 0;
    reg_eqd = 0;
    reg_qen = 0;
    foreach (reg_qmap[i]) reg_qmap[i] = 0;
    foreach (reg_profile[i]) reg_profile[i] = 0;
    foreach (bench_counter[i]) bench_counter[i] = 0;
  endfunction

  function automatic void publish_profiles();
    for (int p = 0; p < 16; p++) begin
      early_model.profile_k[p] = reg_profile[p] & 8'hFF;
      early_model.profile_x[p] = (reg_profile[p] >> 8) & 5'h1F;
      early_model.profile_pre[p] = (reg_profile[p] >> 16) & 8'hFF;
      late_model.profile_k[p] = early_model.profile_k[p];
      late_model.profile_x[p] = early_model.profile_x[p];
      late_model.profile_pre[p] = early_model.profile_pre[p];
      framer.profile_k[p] = early_model.profile_k[p];
      framer.profile_x[p] = early_model.profile_x[p];
      framer.profile_pre[p] = early_model.profile_pre[p];
    end
    for (int q = 0; q < 8; q++) begin
      framer.qmap[q] = reg_qmap[q];
      framer.qen[q] = reg_qen[q];
    end
    framer.onu_id = reg_onu;
  endfunction

  // INGRESS MODEL (PACKET ENGINE)
  xgem_frame pending_frames[8][$];
  bit send_enable[8];
  int gap_percent = 10;
  xgem_frame sending = null;
  int sending_word = 0;
  bit drove_valid = 0;
  int drove_queue = 0;
  logic [7:0] ready_seen = '0;
  longint last_accept_edge[8];

  // CORE-SIDE DRIVER QUEUES
  typedef struct {
    bit valid;
    int index;
    word_t record;
    bit last;
  } bwm_beat_t;
  bwm_beat_t bwm_pending[$];
  bit drove_bwm_valid = 0;
  int drove_bwm_index = 0;
  word_t drove_bwm_record = '0;
  bit drove_bwm_last = 0;
  longint strobe_requests[$];
  longint strobe_log[$];
  bit drove_strobe = 0;
  int report_pending_index[$];
  logic [31:0] report_pending_value[$];
  longint last_report_edge = 0;

  // THROUGH BUS HISTORY
  logic [143:0] tbus_history[3];
  int tbus_filled = 0;

  // LINE MONITOR STATE
  bit line_active = 0;
  expected_burst line_current = null;
  longint line_start = 0;
  word_t line_words[$];
  longint line_edges[$];
  bit line_cycle_valid[$];
  int burst_holes = 0;
  int first_hole = 0;
  longint last_word_edge = -1;
  int busy_starts = 0;
  bit unexpected_burst = 0;

  // RESET TRACKING
  bit reset_low_at_edge = 1;
  bit reset_low_previous = 1;
  longint reset_release_edge = 0;

  always @(posedge core_clk) begin
    reset_low_previous = reset_low_at_edge;
    reset_low_at_edge = !core_rst_n;
  end

  // TRANSMITTER DISABLE
  // CTRL[2] as the core sees it. The bench places every CTRL write at its core edge w from the transfer's
  // start edge, so tx_held is the bit in the cycle before an edge, which decides that edge's PHY outputs.
  localparam int CTRL_WRITE_EDGES = 10;

  typedef struct {
    longint at_edge;
    bit value;
  } tx_change_t;

  typedef struct {
    int id;
    longint start;
    longint silent_from;
    int words_seen;
  } silenced_t;

  tx_change_t tx_changes[$];
  bit tx_value = 0;
  bit tx_held = 0;
  bit tx_scheduled = 0;
  bit ctrl_write_armed = 0;
  logic [31:0] ctrl_write_value = '0;
  longint ctrl_planned_start = -1;
  longint ctrl_last_change = -1;
  longint ahb_last_busy = 0;
  longint model_shift = 0;
  bit line_silent = 0;
  longint silent_from = 0;
  int silent_slots = 0;
  bit queue_unknown[8];
  silenced_t silenced_log[$];

  function automatic void core_domain_reset();
    early_model.reset();
    late_model.reset();
    framer.reset();
    registers_reset();
    bench_counter[5] = length_errors_sent;
    bench_counter[6] = line_holes;
    bench_counter[7] = bursts_done;
    publish_profiles();
    by_id.delete();
    line_queue.delete();
    line_active = 0;
    line_current = null;
    line_silent = 0;
    tx_changes.delete();
    tx_value = 0;
    tx_held = 0;
    tx_scheduled = 0;
    foreach (queue_unknown[q]) queue_unknown[q] = 0;
    sending = null;
    sending_word = 0;
    bwm_pending.delete();
    report_pending_index.delete();
    report_pending_value.delete();
  endfunction

  function automatic bit queue_quiet(int q);
    if (!send_enable[q]) return 1;
    if (pending_frames[q].size() > 0) return 0;
    if (sending != null && sending.queue == q) return 0;
    return 1;
  endfunction

  function automatic longint consumed_now(int q);
    queue_state state = framer.queues[q];
    return state.consumed_words + ((state.line_sent > 0) ? 1 + state.line_sent : 0);
  endfunction

  function automatic int room_lower(int q);
    queue_state state = framer.queues[q];
    return 512 - int'(state.written_words - consumed_now(q)) - 2;
  endfunction

  // ENGINE EVENTS
  function automatic void take_events(int which, frame_model model, longint at_edge);
    while (model.events.size() > 0) begin
      engine_event item = model.events.pop_front();
      if (trace)
        $display("TRACE @%0d model %0d %s burst %0d at %0d (P %0d)", at_edge, which, item.kind.name(),
                 (item.burst != null) ? item.burst.id : -1, item.now, model.offset);
      case (item.kind)
        EV_HANDOVER: begin
          if (which == 0) begin
            bit quiet[8];
            expected_burst burst;
            for (int q = 0; q < 8; q++) quiet[q] = queue_quiet(q);
            burst = framer.predict(item.burst, at_edge, quiet);
            by_id[item.burst.id] = burst;
            line_queue.push_back(burst);
          end else if (!by_id.exists(item.burst.id)) begin
            fail($sformatf("burst %0d handed over only with the late correction start", item.burst.id));
          end
        end
        EV_FIRE: begin
          if (by_id.exists(item.burst.id)) begin
            by_id[item.burst.id].fire_edge[which] = at_edge;
            by_id[item.burst.id].fired[which] = 1;
          end
        end
        default: ;
      endcase
    end
  endfunction

  // LINE MONITOR
  function automatic void finish_burst(longint at_edge);
    string notes[$];
    int found = framer.check(line_current, line_words, line_edges, notes);
    if (burst_holes > 0 && !allow_holes)
      fail($sformatf("burst %0d: %0d holes on the line, the first before word %0d", line_current.plan.id, burst_holes,
                     first_hole));
    foreach (notes[i]) fail(notes[i]);
    bursts_done++;
    last_word_edge = at_edge;
    void'(by_id.delete(line_current.plan.id));
    line_active = 0;
    line_current = null;
  endfunction

  // Edge of the first word of the next burst, or -1 while its fire is not known.
  function automatic longint head_start_edge();
    expected_burst head;
    if (line_queue.size() == 0) return -1;
    head = line_queue[0];
    if (!head.fired[0] || !head.fired[1] || head.fire_edge[0] != head.fire_edge[1]) return -1;
    if (last_word_edge >= head.fire_edge[0] + FIRE_LATENCY) return last_word_edge + 1;
    return head.fire_edge[0] + FIRE_LATENCY;
  endfunction

  // The burst that the engine and the counters see at this edge, silenced or not.
  function automatic bit silent_line_busy(longint at_edge);
    if (line_active) return line_silent || tx_held;
    return tx_held && head_start_edge() == at_edge;
  endfunction

  // A silenced burst is checked up to its last visible word, and its queues advance as predicted. One whose
  // fragments depend on ingress timing leaves its queues unknown until the next core reset.
  function automatic void finish_silent(longint at_edge);
    word_t expected[$];
    int known = framer.expected_line(line_current, expected);
    silenced_t entry;
    if (burst_holes > 0 && !allow_holes)
      fail($sformatf("burst %0d: %0d holes on the line, the first before word %0d", line_current.plan.id, burst_holes,
                     first_hole));
    foreach (line_words[i]) begin
      if (i < known && line_words[i] !== expected[i])
        fail($sformatf("burst %0d: line word %0d is %h before the silence, expected %h", line_current.plan.id, i,
                       line_words[i], expected[i]));
    end
    for (int q = 0; q < 8; q++) begin
      if (!line_current.touched[q]) continue;
      if (line_current.exact) begin
        framer.advance_line(q, line_current.post_frame[q], line_current.post_sent[q]);
      end else begin
        queue_unknown[q] = 1;
        framer.queues[q].uncertain--;
      end
    end
    entry.id = line_current.plan.id;
    entry.start = line_start;
    entry.silent_from = silent_from;
    entry.words_seen = line_words.size();
    silenced_log.push_back(entry);
    if (trace)
      $display("TRACE @%0d silenced burst %0d ends, first word at %0d, silent from %0d after %0d words", at_edge,
               entry.id, line_start, silent_from, entry.words_seen);
    bursts_done++;
    last_word_edge = at_edge;
    void'(by_id.delete(line_current.plan.id));
    line_active = 0;
    line_current = null;
    line_silent = 0;
  endfunction

  function automatic void begin_burst(longint at_edge, bit silent);
    line_current = line_queue.pop_front();
    for (int q = 0; q < 8; q++)
      if (line_current.touched[q] && queue_unknown[q])
        fail($sformatf("bench scenario: burst %0d reads queue %0d, which a silenced burst left unknown",
                       line_current.plan.id, q));
    line_current.started = 1;
    line_active = 1;
    line_silent = silent;
    silent_from = at_edge;
    silent_slots = 0;
    line_start = at_edge;
    line_words.delete();
    line_edges.delete();
    line_cycle_valid.delete();
    burst_holes = 0;
  endfunction

  // Slots of a silenced burst carry its words in order. Its holes are not seen, so the bench silences no
  // burst where holes are allowed.
  function automatic void silent_edge(longint at_edge, bit slot);
    if (phy_valid !== 1'b0 || phy_burst_en !== 1'b0 || phy_data !== 64'h0)
      fail($sformatf("burst %0d: silenced from edge %0d, yet valid %b, burst_en %b, data %h", line_current.plan.id,
                     silent_from, phy_valid, phy_burst_en, phy_data));
    if (allow_holes) fail($sformatf("bench scenario: burst %0d silenced where holes are allowed", line_current.plan.id));
    if (slot) silent_slots++;
    if (line_words.size() + silent_slots == line_current.line_words) finish_silent(at_edge);
  endfunction

  function automatic void line_monitor(longint at_edge);
    int phase;
    bit slot;
    if (!phy_valid && phy_data !== 64'h0) fail($sformatf("phy_data %h while phy_valid is low", phy_data));
    if (tx_held && (phy_valid !== 1'b0 || phy_burst_en !== 1'b0 || phy_data !== 64'h0))
      fail($sformatf("valid %b, burst_en %b, data %h while tx_disable is set since edge %0d", phy_valid, phy_burst_en,
                     phy_data, ctrl_last_change));
    if (phy_valid !== 1'b1 && phy_burst_en !== 1'b1) unexpected_burst = 0;
    if (line_active && line_silent) begin
      phase = int'((at_edge - line_start) % 9);
      silent_edge(at_edge, phase != 4 && phase != 8);
      return;
    end
    if (!line_active) begin
      longint due = head_start_edge();
      if (tx_held && due == at_edge) begin
        // whole burst silenced: the bit was set in the cycle before its first word
        if (due != line_queue[0].fire_edge[0] + FIRE_LATENCY) busy_starts++;
        begin_burst(at_edge, 1);
        silent_edge(at_edge, 1);
        return;
      end
      if (phy_valid === 1'b1 || phy_burst_en === 1'b1) begin
        if (line_queue.size() == 0) begin
          if (!unexpected_burst)
            fail($sformatf("burst on the line with none expected (valid %b, burst_en %b)", phy_valid,
                           phy_burst_en));
          unexpected_burst = 1;
          return;
        end
        line_current = line_queue[0];
        if (!line_current.fired[0] && !line_current.fired[1])
          fail($sformatf("burst %0d on the line before its start time was reached", line_current.plan.id));
        else if (!line_current.fired[0] || !line_current.fired[1] ||
                 line_current.fire_edge[0] != line_current.fire_edge[1])
          fail($sformatf("burst %0d: bench scenario leaves its fire edge open (%0d or %0d, fired %b%b)",
                         line_current.plan.id, line_current.fire_edge[0], line_current.fire_edge[1],
                         line_current.fired[0], line_current.fired[1]));
        else if (last_word_edge >= line_current.fire_edge[0] + FIRE_LATENCY) begin
          // the line was still busy at t + 4, so the burst follows the last word of the one before
          if (at_edge != last_word_edge + 1)
            fail($sformatf("burst %0d starts at edge %0d on a busy line, the burst before ended at %0d",
                           line_current.plan.id, at_edge, last_word_edge));
          busy_starts++;
        end else begin
          int latency = int'(at_edge - line_current.fire_edge[0]);
          if (latency != FIRE_LATENCY)
            fail($sformatf("burst %0d starts at edge %0d, %0d edges after its fire at %0d", line_current.plan.id,
                           at_edge, latency, line_current.fire_edge[0]));
          if (latency < burst_latency_min) burst_latency_min = latency;
          if (latency > burst_latency_max) burst_latency_max = latency;
        end
        if (phy_burst_en !== 1'b1 || phy_valid !== 1'b1)
          fail($sformatf("burst %0d: first word with valid %b, burst_en %b", line_current.plan.id, phy_valid,
                         phy_burst_en));
        begin_burst(at_edge, 0);
        if (trace) $display("TRACE @%0d line start burst %0d, %0d words, exact %b", at_edge, line_current.plan.id,
                            line_current.line_words, line_current.exact);
      end else begin
        if (line_queue.size() > 0) begin
          expected_burst head = line_queue[0];
          if (head.fired[0] && head.fired[1]) begin
            longint latest = (head.fire_edge[0] > head.fire_edge[1]) ? head.fire_edge[0] : head.fire_edge[1];
            if (at_edge > latest + FIRE_LATENCY && at_edge > last_word_edge + 1) begin
              fail($sformatf("burst %0d did not start (fire at %0d)", head.plan.id, latest));
              void'(line_queue.pop_front());
            end
          end
        end
        return;
      end
    end
    phase = int'((at_edge - line_start) % 9);
    slot = (phase != 4 && phase != 8);
    if (tx_held) begin
      // set in the middle of the burst: silent from this edge to its end
      line_silent = 1;
      silent_from = at_edge;
      silent_edge(at_edge, slot);
      return;
    end
    if (phy_burst_en !== 1'b1) fail($sformatf("burst %0d: burst_en low inside the burst", line_current.plan.id));
    if (phy_valid === 1'b1 && !slot)
      fail($sformatf("burst %0d: phy_valid in idle phase %0d", line_current.plan.id, phase));
    if (phy_valid !== 1'b1 && slot) begin
      line_holes++;
      burst_holes++;
      if (burst_holes == 1) first_hole = line_words.size();
    end
    line_cycle_valid.push_back(phy_valid === 1'b1);
    if (phy_valid === 1'b1) begin
      line_words.push_back(phy_data);
      line_edges.push_back(at_edge);
    end
    if (line_words.size() == line_current.line_words) begin
      longint cycles = at_edge - line_start + 1;
      longint periods = cycles / 9;
      int counted = 0;
      real mbps = 0.0;

      // line rate over the whole cadence periods of the burst
      for (int i = 0; i < 9 * periods; i++) counted += line_cycle_valid[i];
      if (periods > 0) begin
        mbps = 64.0 * counted / real'(9 * periods) * (1000.0 / period_ns);
        if (slowest_burst_mbps < 0.0 || mbps < slowest_burst_mbps) slowest_burst_mbps = mbps;
      end
      if (cycles > longest_burst_cycles) begin
        longest_burst_cycles = cycles;
        if (periods > 0) longest_burst_mbps = mbps;
      end
      if (report_bursts)
        $display("NOTE: burst %0d (K %0d, X %0d) %0d line words in %0d cycles, %0d holes, %0.1f Mb/s",
                 line_current.plan.id, line_current.k, line_current.x, line_words.size(), cycles, burst_holes, mbps);
      finish_burst(at_edge);
    end
  endfunction

  // CORE CYCLE
  always @(negedge core_clk) core_cycle();

  task automatic core_cycle();
    longint at_edge = edge_count;
    bit in_reset = reset_low_at_edge || reset_low_previous;
    bit accepted;
    bit line_busy;

    // CTRL[2] in the cycle before this edge, then its value after it
    tx_held = tx_value;
    while (tx_changes.size() > 0 && tx_changes[0].at_edge <= at_edge) begin
      tx_change_t change = tx_changes.pop_front();
      if (change.value != tx_value) ctrl_last_change = change.at_edge;
      tx_value = change.value;
    end

    // through bus, no reset
    if (tbus_filled >= 3 && tbus_out !== tbus_history[2])
      fail($sformatf("through bus out %h, expected %h", tbus_out, tbus_history[2]));
    tbus_history[2] = tbus_history[1];
    tbus_history[1] = tbus_history[0];
    tbus_history[0] = {random.word(), random.word(), random.word()};
    tbus_in = tbus_history[0];
    if (tbus_filled < 3) tbus_filled++;

    // outputs are quiet from the first edge after core_rst_n falls
    if (in_reset) begin
      if (at_edge > 4 && reset_low_at_edge) begin
        if (xgem_ready !== 8'h0) fail($sformatf("xgem_ready %b during core reset", xgem_ready));
        if (phy_valid !== 1'b0 || phy_burst_en !== 1'b0) fail("phy port active during core reset");
        if (phy_data !== 64'h0) fail("phy_data not zero during core reset");
      end
      core_domain_reset();
      reset_release_edge = at_edge;
      drive_idle();
      return;
    end

    // models step with what was captured at this at_edge; a silenced burst holds the line as if it were sent
    line_busy = phy_burst_en === 1'b1 || silent_line_busy(at_edge);
    early_model.step(at_edge, drove_strobe, drove_bwm_valid, drove_bwm_index, drove_bwm_record, drove_bwm_last,
                     line_busy);
    late_model.step(at_edge, drove_strobe, drove_bwm_valid, drove_bwm_index, drove_bwm_record, drove_bwm_last,
                    line_busy);
    model_shift = early_model.now() - at_edge;
    if (trace && (early_model.offset != 0 || early_model.increment != 1))
      $display("TRACE @%0d model 0 count %0d offset %0d increment %0d waiting %b line %b", at_edge,
               early_model.count, early_model.offset, early_model.increment, early_model.waiting != null,
               phy_burst_en);
    take_events(0, early_model, at_edge);
    take_events(1, late_model, at_edge);

    // ingress word accepted at this at_edge
    accepted = drove_valid && ready_seen[drove_queue];
    if (accepted && sending != null) begin
      queue_state state = framer.queues[sending.queue];
      if (sending_word == 0) state.frames.push_back(sending);
      state.accept(at_edge, sending_word == sending.words());
      last_accept_edge[sending.queue] = at_edge;
      sending_word++;
      if (sending_word > sending.words()) begin
        sending.done_edge = at_edge;
        sending = null;
      end
    end

    for (int q = 0; q < 8; q++) framer.queues[q].settle(at_edge);
    line_monitor(at_edge);
    ready_checks(at_edge);

    // next inputs
    ready_seen = xgem_ready;
    drive_ingress(at_edge);
    drive_bwm();
    drive_report(at_edge);
    drive_strobe(at_edge);
  endtask

  task automatic drive_idle();
    xgem_valid = 1'b0;
    xgem_data = random.word();
    xgem_side = random.below(32);
    bwm_valid = 1'b0;
    bwm_last = 1'b0;
    rpt_valid = 1'b0;
    rng_strobe = 1'b0;
    drove_valid = 0;
    drove_bwm_valid = 0;
    drove_bwm_last = 0;
    drove_strobe = 0;
    ready_seen = xgem_ready;
  endtask

  task automatic drive_ingress(longint at_edge);
    if (sending == null) begin
      int choices[$];
      for (int q = 0; q < 8; q++) begin
        if (send_enable[q] && pending_frames[q].size() > 0 && xgem_ready[q]) begin
          xgem_frame next = pending_frames[q][0];
          if (next.not_before > at_edge) continue;
          if (next.oversize || next.words() == 0 || room_lower(q) >= next.words() + 9) choices.push_back(q);
        end
      end
      if (choices.size() > 0) begin
        int q = choices[random.below(choices.size())];
        sending = pending_frames[q].pop_front();
        sending_word = 0;
      end
    end
    if (sending != null && random.below(100) >= gap_percent) begin
      bit last_word = (sending_word == sending.words());
      xgem_valid = 1'b1;
      xgem_data = (sending_word == 0) ? sending.descriptor(random.below(16384) | 14'h2000) : sending.data[sending_word - 1];
      xgem_side = {last_word && !sending.bad_eof, sending_word == 0, sending.queue[2:0]};
      drove_valid = 1;
      drove_queue = sending.queue;
    end else begin
      xgem_valid = 1'b0;
      xgem_data = random.word();
      xgem_side = random.below(32);
      drove_valid = 0;
    end
  endtask

  task automatic drive_bwm();
    if (bwm_pending.size() > 0) begin
      bwm_beat_t beat = bwm_pending.pop_front();
      bwm_valid = beat.valid;
      bwm_index = beat.index;
      bwm_record = beat.record;
      bwm_last = beat.last;
      drove_bwm_valid = beat.valid;
      drove_bwm_index = beat.index;
      drove_bwm_record = beat.record;
      drove_bwm_last = beat.last;
    end else begin
      bwm_valid = 1'b0;
      bwm_last = 1'b0;
      bwm_index = random.below(256);
      bwm_record = random.word();
      drove_bwm_valid = 0;
      drove_bwm_last = 0;
    end
  endtask

  task automatic drive_report(longint at_edge);
    if (report_pending_index.size() > 0 && at_edge >= last_report_edge + 2) begin
      int index = report_pending_index.pop_front();
      logic [31:0] value = report_pending_value.pop_front();
      rpt_valid = 1'b1;
      rpt_index = index;
      rpt_data = value;
      framer.report_update(at_edge + 1, index, value);
      last_report_edge = at_edge;
    end else begin
      rpt_valid = 1'b0;
      rpt_index = random.below(256);
      rpt_data = random.word();
    end
  endtask

  task automatic drive_strobe(longint at_edge);
    drove_strobe = 0;
    while (strobe_requests.size() > 0 && strobe_requests[0] < at_edge + 1) void'(strobe_requests.pop_front());
    if (strobe_requests.size() > 0 && strobe_requests[0] == at_edge + 1) begin
      void'(strobe_requests.pop_front());
      drove_strobe = 1;
      strobe_log.push_back(at_edge + 1);
    end
    rng_strobe = drove_strobe;
  endtask

  // A queue that has seen no traffic for a while must show ready exactly when it has room for 8 words.
  function automatic void ready_checks(longint at_edge);
    if (at_edge < reset_release_edge + 16) return;
    for (int q = 0; q < 8; q++) begin
      queue_state state = framer.queues[q];
      longint stored_low;
      longint stored_high;
      bit busy = (sending != null && sending.queue == q) || at_edge < last_accept_edge[q] + 32 || state.uncertain > 0 ||
                 queue_unknown[q];
      foreach (line_queue[i]) if (line_queue[i].touched[q]) busy = 1;
      if (line_current != null && line_current.touched[q]) busy = 1;
      if (busy) continue;
      stored_low = state.written_words - consumed_now(q) - 2;
      stored_high = state.written_words - consumed_now(q) + 2;
      if (stored_high <= 504 && xgem_ready[q] !== 1'b1)
        fail($sformatf("xgem_ready[%0d] low with at most %0d words stored", q, stored_high));
      if (stored_low > 504 && xgem_ready[q] !== 1'b0)
        fail($sformatf("xgem_ready[%0d] high with at least %0d words stored", q, stored_low));
    end
  endfunction

  // AHB MONITOR
  // The slave is in reset from the first hclk edge with hresetn low through the second edge after it
  // rises. A transfer sampled at the first reset edge began before the reset and is dropped there with
  // hreadyout staying 1, as is one in its data phase. A transfer that starts later in that window is
  // held until it ends, unless it started with hresetn low and still finds the slave in reset at its
  // third edge, where it is dropped. A size or alignment fault keeps its ERROR in data-phase cycles 2
  // and 3 even when it starts in the slave's reset.
  bit ahb_ready_mid = 1;
  bit ahb_in_data = 0;
  bit ahb_error_first = 0;
  bit ahb_held = 0;
  bit ahb_fault = 0;
  bit ahb_low_edge = 1;
  bit ahb_reset_edge = 1;
  int ahb_edges_since_low = 0;
  int ahb_power_edges = 0;
  int ahb_data_edges = 0;
  int ahb_last_cycles = 0;
  int ahb_start_edge = 0;                // hclk edges from the release of hresetn to the last start
  realtime ahb_start_at = 0.0;
  int ahb_drops = 0;
  int ahb_first_edge_drops = 0;
  event ahb_started;
  longint hclk_edges = 0;

  always @(posedge hclk) begin
    bit start;
    bit first_reset_edge;
    start = hsel && htrans[1] && ahb_ready_mid;
    hclk_edges++;
    if (ahb_power_edges < 3) ahb_power_edges++;
    first_reset_edge = !hresetn && !ahb_low_edge;
    ahb_low_edge = !hresetn;
    if (!hresetn) ahb_edges_since_low = 0;
    else if (ahb_edges_since_low < 1000) ahb_edges_since_low++;
    ahb_reset_edge = (ahb_edges_since_low <= 2);
    ahb_data_edges++;
    if (start && first_reset_edge) begin
      ahb_in_data = 0;
      ahb_error_first = 0;
      ahb_first_edge_drops++;
      ahb_start_edge = ahb_edges_since_low;
      ahb_start_at = $realtime;
    end else if (start) begin
      ahb_in_data = 1;
      ahb_error_first = 0;
      ahb_held = ahb_reset_edge;
      ahb_fault = (hsize != 3'b010 || haddr[1:0] != 2'b00);
      ahb_data_edges = 0;
      ahb_start_edge = ahb_edges_since_low;
      ahb_start_at = $realtime;
    end
    if (start && ctrl_write_armed && hwrite && haddr == 16'h0004) begin
      ctrl_write_armed = 0;
      if (ctrl_write_value[2] != tx_scheduled && (first_reset_edge || ahb_edges_since_low < 10 ||
          hclk_edges - ahb_last_busy < 3 || edge_count < reset_release_edge + 20))
        fail("bench: CTRL write of tx_disable starts while the bridge may still be busy or in reset");
      tx_scheduled = ctrl_write_value[2];
      if (ctrl_planned_start >= 0 && edge_count != ctrl_planned_start)
        fail($sformatf("bench: CTRL write starts after core edge %0d, planned %0d", edge_count, ctrl_planned_start));
      ctrl_planned_start = -1;
      tx_changes.push_back('{edge_count + CTRL_WRITE_EDGES, ctrl_write_value[2]});
    end
    if (start) -> ahb_started;
  end

  always @(negedge hclk) begin
    if (ahb_in_data && ahb_reset_edge && (!ahb_held || ahb_data_edges == 3)) begin
      if (ahb_held) ahb_drops++;
      ahb_in_data = 0;
      ahb_error_first = 0;
    end
    if (ahb_in_data && ahb_reset_edge && !ahb_fault) begin
      if (hreadyout !== 1'b0 || hresp !== 1'b0)
        fail($sformatf("AHB hreadyout %b hresp %b for a transfer held in the slave's reset", hreadyout, hresp));
    end else if (!ahb_in_data) begin
      // judged from the third edge of power-up, when both resets have acted
      if (ahb_power_edges >= 3 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("AHB hreadyout %b hresp %b with no transfer", hreadyout, hresp));
      if (ahb_power_edges >= 3 && ahb_low_edge && hrdata !== 32'h0)
        fail($sformatf("AHB hrdata %h during hclk reset", hrdata));
    end else if (ahb_error_first) begin
      if (hresp !== 1'b1 || hreadyout !== 1'b1) fail("AHB ERROR response missing its second cycle");
      ahb_in_data = 0;
      ahb_error_first = 0;
      ahb_last_cycles = ahb_data_edges + 1;
    end else if (hresp === 1'b1 && hreadyout === 1'b0) begin
      ahb_error_first = 1;
    end else if (hresp === 1'b1) begin
      fail("AHB ERROR response without its first cycle");
      ahb_in_data = 0;
    end else if (hreadyout === 1'b1) begin
      ahb_in_data = 0;
      ahb_last_cycles = ahb_data_edges + 1;
    end else if (hreadyout !== 1'b0 || hresp !== 1'b0) begin
      fail("AHB outputs unknown during a transfer");
    end
    ahb_ready_mid = hreadyout;
    if (hreadyout !== 1'b1) ahb_last_busy = hclk_edges;
  end

  // AHB MASTER
  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_result_t;

  task automatic ahb_bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input logic [2:0] size, output ahb_result_t result, output logic [31:0] read_data,
                                  input bit immediate);
    int waits = 0;
    read_data = '0;
    if (!immediate) @(negedge hclk);
    while (hreadyout !== 1'b1 || !hresetn) @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = random.below(65536);
    hwdata = write ? data : random.word();
    forever begin
      if (!hresetn) begin
        result = AHB_ABORTED;
        return;
      end
      if (hreadyout === 1'b1) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB transfer to %h never completed", address));
        result = AHB_ABORTED;
        return;
      end
      @(negedge hclk);
    end
    result = (hresp === 1'b1) ? AHB_ERROR : AHB_OKAY;
    read_data = hrdata;
    @(negedge hclk);
  endtask

  function automatic bit write_refused(logic [15:0] address, logic [31:0] data);
    if (address == 16'h000C) return data >= 125000;
    if (address >= 16'h0100 && address <= 16'h013C) return (data[7:0] == 0 || data[7:0] > 228 || data[12:8] > 22);
    if (address >= 16'h1000 && address <= 16'h11FC) return address[2] && framer.ploam_ready[address[8:6]];
    if (address >= 16'h3000 && address <= 16'h33FC) begin
      if (reg_ctrl[1]) return 1;
      if (address[2]) begin
        logic [63:0] value = {data, bm_low};
        for (int e = 0; e < 4; e++) if (value[16 * e + 15] && value[16 * e + 8 +: 4] > 11) return 1;
      end
      return 0;
    end
    return !mapped(address, 1);
  endfunction

  function automatic bit mapped(logic [15:0] address, bit write);
    if (address[1:0] != 0) return 0;
    if (address <= 16'h0024) return !(write && (address == 16'h0000 || address == 16'h0010 || address == 16'h0024));
    if (address >= 16'h0040 && address <= 16'h005C) return 1;
    if (address >= 16'h0100 && address <= 16'h013C) return 1;
    if (address >= 16'h1000 && address <= 16'h11FC) return 1;
    if (address >= 16'h2000 && address <= 16'h23FC) return 1;
    if (address >= 16'h3000 && address <= 16'h33FC) return 1;
    return 0;
  endfunction

  // Events since power-on; bench_counter holds the total at the last clear.
  function automatic int event_total(int index);
    case (index)
      0: return early_model.drop_late;
      1: return early_model.drop_overlap;
      2: return early_model.drop_offset;
      3: return early_model.table_stale;
      4: return early_model.map_overrun;
      5: return length_errors_sent;
      6: return line_holes;
      default: return bursts_done;
    endcase
  endfunction

  function automatic logic [31:0] counter_value(int index);
    int count = event_total(index) - bench_counter[index];
    return (count > 16'hFFFF) ? 32'hFFFF : count;
  endfunction

  function automatic logic [31:0] expected_read(logic [15:0] address);
    if (address == 16'h0000) return 32'h5054_0001;
    if (address == 16'h0004) return reg_ctrl & 7;
    if (address == 16'h0008) return reg_onu & 10'h3FF;
    if (address == 16'h000C) return reg_eqd;
    if (address == 16'h0010)
      return {8'h0, 8'(early_model.raw), 8'(early_model.frame), 7'h0, early_model.locked};
    if (address == 16'h0014) return {8'(reg_qmap[3]), 8'(reg_qmap[2]), 8'(reg_qmap[1]), 8'(reg_qmap[0])};
    if (address == 16'h0018) return {8'(reg_qmap[7]), 8'(reg_qmap[6]), 8'(reg_qmap[5]), 8'(reg_qmap[4])};
    if (address == 16'h001C) return reg_qen & 8'hFF;
    if (address == 16'h0020) begin
      logic [31:0] flags = '0;
      for (int s = 0; s < 8; s++) flags[s] = framer.ploam_ready[s];
      return flags;
    end
    if (address == 16'h0024) return 8;
    if (address >= 16'h0040 && address <= 16'h005C) return counter_value((address - 16'h0040) >> 2);
    if (address >= 16'h0100 && address <= 16'h013C) return reg_profile[(address - 16'h0100) >> 2] & 24'hFF1FFF;
    return 0;
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    case (address)
      16'h0004: begin
        reg_ctrl = data & 7;
        early_model.engine_en = data[0];
        late_model.engine_en = data[0];
      end
      16'h0008: reg_onu = data & 10'h3FF;
      16'h000C: begin
        reg_eqd = data;
        late_model.eqd_write(edge_count, data);
      end
      16'h0014: for (int i = 0; i < 4; i++) reg_qmap[i] = data[8 * i +: 8];
      16'h0018: for (int i = 0; i < 4; i++) reg_qmap[4 + i] = data[8 * i +: 8];
      16'h001C: reg_qen = data & 8'hFF;
      16'h0020: for (int s = 0; s < 8; s++) if (data[s]) framer.ploam_ready[s] = 1;
      default: begin
        if (address >= 16'h0040 && address <= 16'h005C)
          bench_counter[(address - 16'h0040) >> 2] = event_total((address - 16'h0040) >> 2);
        if (address >= 16'h0100 && address <= 16'h013C) reg_profile[(address - 16'h0100) >> 2] = data & 24'hFF1FFF;
        if (address >= 16'h1000 && address <= 16'h11FC) begin
          if (!address[2]) ploam_low = data;
          else framer.ploam_store[address[8:3]] = {data, ploam_low};
        end
        if (address >= 16'h2000 && address <= 16'h23FC) framer.pattern[address[9:2]] = data;
        if (address >= 16'h3000 && address <= 16'h33FC) begin
          if (!address[2]) bm_low = data;
          else framer.code.store[address[9:3]] = {data, bm_low};
        end
      end
    endcase
    publish_profiles();
  endfunction

  // AHB EXECUTOR
  // Every access runs in this one process, so each call site stays small after task inlining.
  typedef enum int {KIND_RAW, KIND_WRITE, KIND_READ, KIND_CHECK} ahb_kind_t;
  typedef struct {
    ahb_kind_t kind;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit immediate;
  } ahb_request_t;
  ahb_request_t ahb_requests[$];
  int ahb_issued = 0;
  int ahb_done = 0;
  ahb_result_t ahb_last_result;
  logic [31:0] ahb_last_data;
  event ahb_kick;
  event ahb_finished;

  task automatic ahb_call(input ahb_kind_t kind, input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, input bit immediate, output ahb_result_t result,
                          output logic [31:0] read_data);
    int ticket;
    ahb_requests.push_back('{kind, write, address, data, size, immediate});
    ahb_issued++;
    ticket = ahb_issued;
    -> ahb_kick;
    while (ahb_done < ticket) @(ahb_finished);
    result = ahb_last_result;
    read_data = ahb_last_data;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output ahb_result_t result, output logic [31:0] read_data,
                              input bit immediate = 0);
    ahb_call(KIND_RAW, write, address, data, size, immediate, result, read_data);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    ahb_result_t result;
    logic [31:0] ignored;
    ahb_call(KIND_WRITE, 1, address, data, 3'b010, 0, result, ignored);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_call(KIND_READ, 0, address, 0, 3'b010, 0, result, data);
  endtask

  task automatic reg_check(logic [15:0] address);
    ahb_result_t result;
    logic [31:0] data;
    ahb_call(KIND_CHECK, 0, address, 0, 3'b010, 0, result, data);
  endtask

  function automatic void before_access(ahb_request_t request);
    if (request.write && request.address == 16'h0004) begin
      ctrl_write_armed = 1;
      ctrl_write_value = request.data;
    end
    if (request.kind == KIND_WRITE && request.address == 16'h000C && !write_refused(request.address, request.data))
      early_model.eqd_write(edge_count + 1, request.data);
  endfunction

  // Outcome that the register map predicts.
  function automatic void after_access(ahb_request_t request, ahb_result_t result, logic [31:0] data);
    bit refused;
    logic [31:0] expected;
    if (result == AHB_ABORTED || request.kind == KIND_RAW) return;
    refused = request.write ? write_refused(request.address, request.data) : !mapped(request.address, 0);
    if ((result == AHB_ERROR) != refused) begin
      fail($sformatf("%s %h at %h got %s, expected %s", request.write ? "write" : "read", request.data,
                     request.address, result.name(), refused ? "ERROR" : "OKAY"));
      return;
    end
    if (request.kind == KIND_WRITE && !refused) apply_write(request.address, request.data);
    if (request.kind == KIND_CHECK) begin
      expected = expected_read(request.address);
      if (data !== expected) fail($sformatf("register %h reads %h, expected %h", request.address, data, expected));
    end
  endfunction

  initial begin
    forever begin
      ahb_request_t request;
      ahb_result_t result;
      logic [31:0] data;
      while (ahb_requests.size() == 0) @(ahb_kick);
      request = ahb_requests.pop_front();
      before_access(request);
      ahb_bus_transfer(request.write, request.address, request.data, request.size, result, data, request.immediate);
      after_access(request, result, data);
      ahb_last_result = result;
      ahb_last_data = data;
      ahb_done++;
      -> ahb_finished;
    end
  end

  task automatic check_counters();
    for (int i = 0; i < 8; i++) reg_check(16'h0040 + 4 * i);
    if (early_model.drop_late != late_model.drop_late || early_model.drop_overlap != late_model.drop_overlap ||
        early_model.drop_offset != late_model.drop_offset || early_model.table_stale != late_model.table_stale)
      fail("bench scenario is ambiguous: the two correction timings drop different bursts");
  endtask

  // SCENARIO HELPERS
  task automatic wait_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint time_abs);
    while (!early_model.locked || early_model.now() < time_abs) @(negedge core_clk);
  endtask

  task automatic wait_line_idle(int limit = 200000);
    int waited = 0;
    while ((line_queue.size() > 0 || line_active || early_model.waiting != null || early_model.candidate != null ||
            early_model.closed.size() > 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("bursts still pending at the end of the wait");
  endtask

  task automatic wait_ingress(int q, int limit = 20000);
    int waited = 0;
    while ((pending_frames[q].size() > 0 || (sending != null && sending.queue == q)) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("frames for queue %0d not accepted", q));
    wait_edges(40);
  endtask

  // TIMED CTRL WRITES
  // With the bridge idle, the slave raises its request at the second hclk edge after the start edge, five
  // core edges later. The request crosses two core_clk flops, loads the command register and the decode
  // register, and CTRL takes the new value at the next edge, so w is the tenth core edge after the start
  // edge. The hclk edges sit at fixed points of the core period, so only some core edges can be w.
  function automatic longint hclk_start_edge(longint k);
    return longint'($floor(2.12 + 2.5 * k));
  endfunction

  function automatic bit ctrl_edge_reachable(longint w);
    longint k = longint'($floor((w - CTRL_WRITE_EDGES - 2.12) / 2.5));
    return hclk_start_edge(k) == w - CTRL_WRITE_EDGES || hclk_start_edge(k + 1) == w - CTRL_WRITE_EDGES;
  endfunction

  // The address phase goes out in the hclk low half before the start edge. Without exact, the write takes
  // the first reachable edge from w on.
  task automatic ctrl_write_at(logic [31:0] value, longint w, bit exact = 1);
    ahb_result_t result;
    logic [31:0] ignored;
    longint next_edge;
    if (ahb_requests.size() != 0 || ahb_done != ahb_issued) fail("bench: bus busy before a timed CTRL write");
    forever begin
      @(negedge hclk);
      next_edge = longint'($floor($realtime / period_ns + 1.75));
      if (next_edge == w - CTRL_WRITE_EDGES || (!exact && next_edge > w - CTRL_WRITE_EDGES)) break;
      if (next_edge > w - CTRL_WRITE_EDGES) begin
        fail($sformatf("bench: no hclk edge puts a CTRL write at core edge %0d", w));
        break;
      end
    end
    ctrl_planned_start = next_edge;
    ahb_call(KIND_WRITE, 1, 16'h0004, value, 3'b010, 1, result, ignored);
  endtask

  // First word of a burst that starts at time_abs, with the counter running one a cycle.
  function automatic longint first_word_edge(longint time_abs);
    if (early_model.offset != 0 || early_model.pendings.size() > 0) fail("bench: an offset moves the first word");
    return time_abs - model_shift + FIRE_LATENCY;
  endfunction

  // Start time, moved by up to four cycles, at which the core edge d after the first word can be w.
  function automatic longint aligned_start(longint time_abs, int d);
    for (int shift = 0; shift < 5; shift++)
      if (ctrl_edge_reachable(first_word_edge(time_abs + shift) + d)) return time_abs + shift;
    fail("bench: no aligned start");
    return time_abs;
  endfunction

  function automatic void expect_silenced(int index, int id, longint silent_after, int words_seen);
    if (index >= silenced_log.size()) begin
      fail($sformatf("burst %0d was not silenced", id));
    end else if (silenced_log[index].id != id || silenced_log[index].silent_from - silenced_log[index].start != silent_after ||
                 silenced_log[index].words_seen != words_seen) begin
      fail($sformatf("silenced burst %0d: silent %0d edges after its first word with %0d words sent, expected burst %0d, %0d edges and %0d words",
                     silenced_log[index].id, silenced_log[index].silent_from - silenced_log[index].start,
                     silenced_log[index].words_seen, id, silent_after, words_seen));
    end
  endfunction

  alloc_record map_staging[$];

  function automatic void map_add(int start, int grant, int alloc_id, int profile, bit ploam = 0, bit report = 0,
                                  bit new_burst = 1);
    alloc_record item = new();
    item.start = start;
    item.grant = grant;
    item.alloc_id = alloc_id;
    item.profile = profile;
    item.ploam = ploam;
    item.report = report;
    item.new_burst = new_burst;
    map_staging.push_back(item);
  endfunction

  // Without close the map stays open, and a later map_send(1) closes it alone.
  task automatic map_send(bit last_alone = 0, bit close = 1);
    if (map_staging.size() > 256) fail($sformatf("bench: map of %0d records", map_staging.size()));
    foreach (map_staging[i]) begin
      bwm_beat_t beat;
      alloc_record item = map_staging[i];
      beat.valid = 1;
      beat.index = i;
      beat.record = bwm_pack(item.start, item.grant, item.alloc_id, item.profile, item.ploam, item.report,
                             item.new_burst);
      beat.last = close && !last_alone && (i == map_staging.size() - 1);
      bwm_pending.push_back(beat);
    end
    if (close && (last_alone || map_staging.size() == 0)) begin
      bwm_beat_t beat;
      beat.valid = 0;
      beat.index = 0;
      beat.record = '0;
      beat.last = 1;
      bwm_pending.push_back(beat);
    end
    map_staging.delete();
    while (bwm_pending.size() > 0) @(negedge core_clk);
    wait_edges(3);
  endtask

  function automatic xgem_frame make_frame(int q, int bytes, int port = -1);
    xgem_frame item = new(q, bytes, random.below(4), (port >= 0) ? port : 16'h1000 + 16'h100 * q + random.below(256),
                          random.below(1 << 17));
    item.fill(random);
    return item;
  endfunction

  function automatic void add_frames(int q, int count, int min_bytes, int max_bytes);
    for (int i = 0; i < count; i++) pending_frames[q].push_back(make_frame(q, random.range(min_bytes, max_bytes)));
  endfunction

  task automatic strobe_at(longint at_edge);
    strobe_requests.push_back(at_edge);
    while (edge_count < at_edge + 2) @(negedge core_clk);
  endtask

  // Lock the counter with a strobe; with EQD e the first wrap follows e cycles later.
  task automatic lock_counter(int eqd);
    reg_write(16'h000C, eqd);
    reg_write(16'h0004, 32'h3);
    wait_edges(20);
    strobe_at(edge_count + 5);
    wait_edges(10);
    if (!early_model.locked) fail("bench did not lock its counter model");
  endtask


  function automatic longint last_strobe_edge();
    return strobe_log[strobe_log.size() - 1];
  endfunction

  // CONFIGURATION
  task automatic write_profile(int p, int k, int x, int pre, int preamble_seed = -1);
    reg_write(16'h0100 + 4 * p, {8'h0, pre[7:0], 3'b000, x[4:0], k[7:0]});
    for (int i = 0; i < 4; i++) reg_write(16'h2000 + 4 * (4 * p + i), random.word());
  endtask

  // With repeats, every third column holds one row twice, in the order a, b, a.
  task automatic write_base_matrix(int max_weight, bit repeats = 0, bit full = 0);
    for (int column = 0; column < 57; column++) begin
      logic [15:0] entries[8];
      int weight = (full || column % 7 == 0) ? max_weight : random.range(1, max_weight);
      int rows[$];
      for (int r = 0; r < 12; r++) rows.push_back(r);
      rows.shuffle();
      if (repeats && column % 3 == 1) begin
        rows[2] = rows[0];
        rows[5] = rows[3];
      end
      for (int e = 0; e < 8; e++) begin
        entries[e] = '0;
        if (e < weight) entries[e] = {1'b1, 3'b000, 4'(rows[e]), 8'(random.below(256))};
      end
      reg_write(16'h3000 + 16 * column, {entries[1], entries[0]});
      reg_write(16'h3004 + 16 * column, {entries[3], entries[2]});
      reg_write(16'h3008 + 16 * column, {entries[5], entries[4]});
      reg_write(16'h300C + 16 * column, {entries[7], entries[6]});
    end
  endtask

  task automatic write_queue_map(int first_alloc_id, int enables);
    reg_write(16'h0014, {8'(first_alloc_id + 3), 8'(first_alloc_id + 2), 8'(first_alloc_id + 1), 8'(first_alloc_id)});
    reg_write(16'h0018, {8'(first_alloc_id + 7), 8'(first_alloc_id + 6), 8'(first_alloc_id + 5), 8'(first_alloc_id + 4)});
    reg_write(16'h001C, enables);
  endtask

  task automatic write_reports(int first, int count);
    for (int i = 0; i < count; i++) begin
      report_pending_index.push_back(first + i);
      report_pending_value.push_back(random.word());
    end
    while (report_pending_index.size() > 0) @(negedge core_clk);
    wait_edges(4);
  endtask

  task automatic basic_config(int max_weight = 8, bit full = 0);
    reg_write(16'h0004, 32'h0);
    reg_write(16'h0008, random.below(1024));
    write_base_matrix(max_weight, 0, full);
    write_queue_map(16, 8'hFF);
    write_reports(0, 64);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    foreach (send_enable[i]) send_enable[i] = 1;
    foreach (last_accept_edge[i]) last_accept_edge[i] = 0;
    registers_reset();
    #(20.3 * period_ns);
    core_rst_n = 1'b1;
    #(3.1 * period_ns);
    hresetn = 1'b1;
    wait_edges(12);
  endtask

  task automatic final_checks();
    wait_line_idle();
    wait_edges(50);
    check_counters();
    for (int q = 0; q < 8; q++)
      if (framer.queues[q].uncertain != 0) fail($sformatf("queue %0d still has unchecked bursts", q));
  endtask

  // RUN: SUSTAINED WORKLOAD
  // Full codewords of 228 words with frames of one to three payload words in all eight queues.
  task automatic run_workload();
    int grants[8];
    longint start;
    watchdog_edges = 200000;
    for (int q = 0; q < 8; q++) add_frames(q, 900, 1, 24);
    basic_config(8);
    write_profile(0, 228, 22, 4);
    write_profile(1, 228, 0, 8);
    write_profile(2, 228, 11, 2);
    reg_check(16'h0100);
    reg_check(16'h0104);
    reg_check(16'h0024);
    lock_counter(0);
    wait_edges(6000);
    start = early_model.count + 400;
    // 14 full codewords: header, eight allocations of 3,190 words in all, trailer
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 8; a++) begin
        map_add(start + 9000 * b, (a == 7) ? 397 : 399, 16 + a, (b == 3) ? 0 : b, 0, (a % 3) == b % 3, a == 0);
      end
    end
    map_send();
    wait_until(early_model.frame * FRAME_CYCLES + start + 9000 * 3 + 6000);
    final_checks();
    $display("FIGURE burst_mbps %0.1f", longest_burst_mbps);
    $display("FIGURE burst_start_cycles %0d", burst_latency_max);
    if (burst_latency_min != burst_latency_max || burst_latency_max != FIRE_LATENCY)
      fail($sformatf("burst start latency from %0d to %0d cycles", burst_latency_min, burst_latency_max));
    if (bursts_done != 4) fail($sformatf("%0d bursts seen, expected 4", bursts_done));
    if (longest_burst_mbps < 49766.4) fail($sformatf("line rate %0.1f Mb/s below the goal", longest_burst_mbps));
  endtask

  // RUN: FRAME WRAP, STROBE JITTER, EQD CHANGES, FRAGMENT REST ACROSS FRAMES
  task automatic run_frames();
    longint s1;
    longint s2;
    longint s3;
    longint frame1 = FRAME_CYCLES;
    longint frame2 = 2 * FRAME_CYCLES;
    longint frame3 = 3 * FRAME_CYCLES;
    longint b_accepted;
    int a_ready_high = 0;
    watchdog_edges = 320000;
    pending_frames[0].push_back(make_frame(0, 800));
    add_frames(0, 600, 0, 0);
    add_frames(1, 200, 1, 60);
    add_frames(2, 200, 1, 60);
    basic_config(6);
    write_profile(0, 228, 22, 0);
    write_profile(1, 100, 10, 3);
    reg_write(16'h001C, 8'h07);
    lock_counter(1000);
    s1 = last_strobe_edge();

    // frame 1 map, look-ahead from the lock frame
    map_add(0, 1, 18, 0);
    map_add(63, 40, 16, 1);
    map_add(63, 200, 17, 1, 0, 1, 0);
    map_add(124040, 5, 18, 0);
    map_add(124076, 10, 17, 0);
    map_add(124990, 1, 18, 0);
    map_send();

    // a rest of queue 0 is held while queue 1 refills and queue 0 stays full
    wait_until(frame1 - 200);
    b_accepted = framer.queues[1].accepted_words;
    if (trace)
      for (int q = 0; q < 3; q++)
        $display("TRACE queue %0d accepted %0d consumed %0d pending %0d ready %b", q, framer.queues[q].accepted_words,
                 consumed_now(q), pending_frames[q].size(), xgem_ready[q]);
    while (early_model.now() < frame1 + 3000) begin
      @(negedge core_clk);
      if (!xgem_ready[0] && pending_frames[0].size() > 0 && framer.queues[1].accepted_words > b_accepted) a_ready_high++;
      b_accepted = framer.queues[1].accepted_words;
    end
    if (trace) $display("TRACE cycles with queue 1 accepting while queue 0 is full: %0d", a_ready_high);
    if (trace)
      for (int q = 0; q < 3; q++)
        $display("TRACE queue %0d accepted %0d consumed %0d pending %0d ready %b room %0d sending %0d", q,
                 framer.queues[q].accepted_words, consumed_now(q), pending_frames[q].size(), xgem_ready[q],
                 room_lower(q), (sending != null) ? sending.queue : -1);
    if (a_ready_high == 0) fail("queue 1 accepted nothing while queue 0 was full");

    // strobe two cycles early while a burst waits
    s2 = s1 + FRAME_CYCLES - 2;
    strobe_at(s2);
    wait_until(frame1 + 124200);
    map_add(20, 1, 18, 0);
    map_add(500, 80, 16, 1);
    map_add(500, 50, 17, 1, 0, 0, 0);
    map_add(500, 30, 18, 1, 0, 1, 0);
    map_add(3300, 5, 17, 0);
    map_add(5000, 20, 18, 0);
    map_add(124450, 4, 18, 0);
    map_add(124700, 6, 17, 0);
    map_send();

    // EQD change while the bursts around the wrap wait
    wait_until(frame1 + 124930);
    reg_write(16'h000C, 1006);
    if (early_model.now() >= frame2 + 20 - 6) fail("bench: EQD write finished outside the waiting window");
    wait_until(frame2 + 3000);
    reg_check(16'h0010);
    reg_write(16'h000C, 510);
    wait_until(frame2 + 6000);

    // strobe two cycles late, then the next frame's map
    s3 = s2 + FRAME_CYCLES + 2;
    strobe_at(s3);
    wait_edges(20);
    map_add(3, 1, 18, 0);
    map_add(1000, 20, 16, 1);
    map_add(1000, 100, 17, 1, 0, 1, 0);
    map_send();
    wait_until(frame3 + 2000);
    final_checks();
    if (bursts_done != 12) fail($sformatf("%0d bursts seen, expected 12", bursts_done));
  endtask

  // RUN: MAPS CLOSED LATE, OVERRUN, STALE AND LOST MAPS
  // A map of one burst of one-word allocations, closed with its last record the given number of cycles
  // before the burst's start. A map closed 128 cycles or more ahead is sent whatever its allocations.
  task automatic long_burst_late_map(int allocations, int lead, bit dropped);
    int start;
    int model_before = early_model.drop_late;
    logic [31:0] late_before;
    logic [31:0] late_after;
    reg_read(16'h0040, late_before);
    @(negedge core_clk);
    #(0.1 * period_ns);
    start = early_model.count + allocations + 1 + lead;
    for (int a = 0; a < allocations; a++) map_add(start, 1, 40 + a, 0, 0, 0, a == 0);
    map_send();
    if (early_model.frame * FRAME_CYCLES + start - early_model.last_closed_at != lead)
      fail($sformatf("bench: map closed %0d cycles before its start, not %0d",
                     early_model.frame * FRAME_CYCLES + start - early_model.last_closed_at, lead));
    wait_edges(lead + 300);
    wait_line_idle();
    if (early_model.drop_late - model_before != dropped)
      fail($sformatf("bench: the model %s a first burst of %0d allocations closed %0d cycles ahead",
                     dropped ? "sends" : "drops", allocations, lead));
    reg_read(16'h0040, late_after);
    if (late_after - late_before != early_model.drop_late - model_before)
      fail($sformatf("first burst of %0d allocations in a map closed %0d cycles before it: drop_late counted %0d, expected %0d",
                     allocations, lead, late_after - late_before, early_model.drop_late - model_before));
  endtask

  task automatic run_maps();
    longint s1;
    longint s2;
    longint frame1 = FRAME_CYCLES;
    longint frame2 = 2 * FRAME_CYCLES;
    watchdog_edges = 200000;
    add_frames(0, 100, 1, 40);
    add_frames(1, 100, 1, 40);
    basic_config(4);
    write_profile(0, 228, 22, 1);
    write_profile(1, 60, 12, 2);
    reg_write(16'h001C, 8'h07);
    lock_counter(1000);
    s1 = last_strobe_edge();

    // map for frame 1 closed just after its frame started
    wait_until(frame1 + 2);
    map_add(100, 3, 18, 0, 0, 0, 0);
    map_add(40, 3, 18, 0);
    map_add(60, 3, 18, 0);
    map_add(2000, 3, 18, 0);
    map_add(3000, 20, 16, 1);
    map_add(3050, 5, 17, 0);
    map_add(4000, 10, 17, 0);
    map_send();

    // a second map waits while the first is read, a third one overruns
    wait_until(frame1 + 300);
    map_add(10000, 2, 18, 0);
    map_add(10500, 30, 16, 1);
    map_send();
    wait_until(frame1 + 400);
    map_add(12000, 8, 17, 0);
    map_add(13000, 8, 17, 0);
    map_send(1);
    wait_until(frame1 + 20000);
    map_add(30000, 12, 17, 1, 0, 1);
    map_send(1);
    wait_until(frame1 + 40000);
    reg_check(16'h0010);
    check_counters();

    // maps whose tags are two and three frames away are discarded
    s2 = s1 + FRAME_CYCLES;
    strobe_at(s2);
    wait_edges(40);
    strobe_at(edge_count + 10);
    wait_edges(100);
    map_add(400, 3, 18, 0);
    map_send();
    strobe_at(edge_count + 10);
    wait_edges(100);
    map_add(600, 3, 18, 0);
    map_send();
    strobe_at(edge_count + 10);
    wait_edges(100);

    // the frame 2 map is lost; later maps are still taken
    strobe_at(edge_count + 10);
    wait_edges(100);
    map_add(500, 4, 18, 0);
    map_add(2000, 40, 16, 1, 0, 1);
    map_send();
    wait_until(frame2 + 4000);
    reg_check(16'h0010);

    // a map closed while the engine is disabled is freed without a count
    reg_write(16'h0004, 32'h2);
    map_add(early_model.count + 3000, 3, 18, 0);
    map_send();
    wait_edges(20);
    reg_write(16'h0004, 32'h3);
    wait_edges(4000);

    // long first bursts in late maps are sent
    long_burst_late_map(26, 130, 0);
    long_burst_late_map(27, 130, 0);
    long_burst_late_map(28, 134, 0);
    final_checks();
    if (early_model.table_stale != 2 || early_model.map_overrun != 1 || early_model.drop_late != 3 ||
        early_model.drop_overlap != 1)
      fail($sformatf("bench: map scenario gave drops late %0d overlap %0d stale %0d overrun %0d in the model",
                     early_model.drop_late, early_model.drop_overlap, early_model.table_stale, early_model.map_overrun));
  endtask

  // RUN: RESETS IN TRAFFIC AND AT EVERY PHASE OF THE BRIDGE HANDSHAKE
  // hresetn rises just after a falling hclk edge, or just after a rising one.
  task automatic hclk_reset_pulse(int cycles, bit after_rise = 0);
    @(negedge hclk);
    #(0.2 * period_ns);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    if (after_rise) begin
      @(posedge hclk);
      #(0.1 * period_ns);
    end else begin
      #(0.2 * period_ns);
    end
    hresetn = 1'b1;
  endtask

  // A read whose start edge is the given hclk edge after hresetn rises. Those at the first two edges are
  // held in the slave's reset, and every one is served. The master holds an address phase from one
  // falling hclk edge to the next, so it is driven in the low half of the cycle.
  int first_end_edge[2][4];

  task automatic first_access_check(logic [15:0] address, int edge_number);
    ahb_result_t result;
    logic [31:0] data;
    repeat (edge_number - 1) @(posedge hclk);
    if (hclk) @(negedge hclk);
    ahb_transfer(0, address, 0, 3'b010, result, data, 1);
    if (ahb_start_edge != edge_number)
      fail($sformatf("bench: read started at hclk edge %0d after hresetn rose, not %0d", ahb_start_edge, edge_number));
    if (result != AHB_OKAY)
      fail($sformatf("read at hclk edge %0d after hresetn rose got %s", edge_number, result.name()));
    else if (data !== expected_read(address))
      fail($sformatf("first access after reset read %h from %h, expected %h", data, address, expected_read(address)));
  endtask

  task automatic traffic_map(longint first, int count, int spacing);
    for (int b = 0; b < count; b++) begin
      map_add(first + spacing * b, 30 + 10 * (b % 4), 16 + (b % 4), b % 2, 0, b % 3 == 0);
      map_add(first + spacing * b, 20, 16 + ((b + 1) % 4), b % 2, 0, 0, 0);
    end
    map_send();
  endtask

  task automatic resets_config();
    basic_config(5);
    write_profile(0, 228, 22, 2);
    write_profile(1, 40, 8, 3);
    reg_write(16'h001C, 8'h0F);
    reg_write(16'h0018, 32'h2A2B2C2D);
  endtask

  // ACCESS CHAIN ACROSS A CORE RESET
  // Accesses to PROFILE[12] to PROFILE[15], which no burst uses, and to ID, each address phase in the
  // last data-phase cycle of the access before.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    realtime start;
    logic [31:0] old_value;                 // register value at the start edge
  } chain_access_t;

  chain_access_t chain[$];
  realtime chain_first_start = 0.0;
  realtime hresetn_rise_time = 0.0;
  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;
  int chain_kinds[6];
  string chain_kind_names[6] = '{"ended before the fall", "on its way at the fall", "served, rise within 7 ns",
                                 "rise 7 to 14 ns after the start", "ERROR, rise over 14 ns after the start",
                                 "started after the rise"};

  // Outcome by the start edge against core_rst_n (AHB accesses and resets). An access that started by the
  // first hclk edge after the fall and had not ended may get either answer, and from the second edge on
  // the time from the start edge to the rise decides.
  function automatic void chain_outcome(chain_access_t access, bit error, logic [31:0] data, int cycles,
                                        realtime finish);
    int kind;
    bit refused = access.write ? write_refused(access.address, access.data) : !mapped(access.address, 0);
    logic [31:0] expected = expected_read(access.address);
    if (core_fall_time < 0.0 || finish < core_fall_time) begin
      kind = 0;
    end else if (access.start - core_fall_time <= 2.5 * period_ns) begin
      kind = 1;
    end else begin
      realtime to_rise = (core_rise_time < 0.0) ? 1.0e9 : core_rise_time - access.start;
      if (to_rise < 0.0) kind = 5;
      else if (to_rise <= 7.0) kind = 2;
      else if (to_rise <= 14.0) kind = 3;
      else kind = 4;
    end
    chain_kinds[kind]++;
    if (trace)
      $display("TRACE chain %s %h start %0.2f end %0.2f (fall %0.2f rise %0.2f): %s after %0d cycles, %s",
               access.write ? "write" : "read", access.address, access.start, finish, core_fall_time,
               core_rise_time, error ? "ERROR" : "OKAY", cycles, chain_kind_names[kind]);
    if (kind == 4 || (kind == 3 && error)) begin
      if (!error) fail($sformatf("%s %h %0.1f ns before core_rst_n rose got OKAY", access.write ? "write" : "read",
                                 access.address, core_rise_time - access.start));
      else if (cycles != 10)
        fail($sformatf("%s %h during a core reset got ERROR after %0d cycles, expected 10",
                       access.write ? "write" : "read", access.address, cycles));
      return;
    end
    if (kind != 1 && error != refused) begin
      fail($sformatf("%s %h got %s across a core reset (%s), expected %s", access.write ? "write" : "read",
                     access.address, error ? "ERROR" : "OKAY", chain_kind_names[kind], refused ? "ERROR" : "OKAY"));
      return;
    end
    if (error) return;
    if (access.write) apply_write(access.address, access.data);
    else if (data !== expected && (kind != 1 || data !== access.old_value))
      fail($sformatf("read %h across a core reset (%s) got %h, expected %h", access.address, chain_kind_names[kind],
                     data, expected));
  endfunction

  // With immediate, the first address phase goes out now, or at the next falling edge if hclk is high.
  task automatic run_chain(bit immediate = 0);
    int active = -1;
    int issued = 0;
    int edges = 0;
    int waited = 0;
    if (immediate) begin
      if (hclk) @(negedge hclk);
    end else begin
      @(negedge hclk);
      while (hreadyout !== 1'b1) @(negedge hclk);
    end
    forever begin
      bit ending = (active >= 0) && hreadyout === 1'b1;
      bit error = (hresp === 1'b1);
      logic [31:0] data = hrdata;
      int addressed = -1;
      if (active < 0 || ending) begin
        if (issued < chain.size()) begin
          addressed = issued++;
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = chain[addressed].address;
          hwrite = chain[addressed].write;
          hsize = 3'b010;
        end else if (active < 0) begin
          break;
        end
      end
      @(posedge hclk);
      edges++;
      if (ending) begin
        chain_outcome(chain[active], error, data, edges, $realtime);
        active = -1;
      end
      if (addressed >= 0) begin
        chain[addressed].start = $realtime;
        if (addressed == 0) chain_first_start = $realtime;
        chain[addressed].old_value = expected_read(chain[addressed].address);
        active = addressed;
        edges = 0;
        waited = 0;
      end
      @(negedge hclk);
      if (addressed >= 0) begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = random.below(65536);
        hwdata = chain[active].write ? chain[active].data : random.word();
      end
      if (++waited > 400) begin
        fail("AHB access of a chain never completed");
        break;
      end
    end
    chain.delete();
  endtask

  // A chain of writes and reads, with core_rst_n low from the given delay for the given time.
  task automatic chain_across_core_reset(int count, real delay_ns, real length_ns);
    for (int i = 0; i < count; i++) begin
      chain_access_t access;
      int profile = 12 + (i / 3) % 4;
      access.write = (i % 3 == 0);
      access.address = (i % 3 == 2) ? 16'h0000 : 16'h0100 + 4 * profile;
      access.data = {8'h0, 8'(random.below(256)), 3'b000, 5'(random.below(23)), 8'(random.range(1, 228))};
      chain.push_back(access);
    end
    fork
      run_chain();
      begin
        #(delay_ns);
        core_rst_n = 1'b0;
        core_fall_time = $realtime;
        #(length_ns);
        core_rst_n = 1'b1;
        core_rise_time = $realtime;
      end
    join
    core_fall_time = -1.0;
    core_rise_time = -1.0;
    for (int p = 12; p < 16; p++) reg_check(16'h0100 + 4 * p);
  endtask

  // core_rst_n rises just after a falling hclk edge or just after a rising one, and an access starts at the
  // first hclk edge after it.
  task automatic core_release_access(bit after_rise, bit write, logic [15:0] address, logic [31:0] data);
    ahb_result_t result;
    logic [31:0] read_data;
    realtime rise;
    if (after_rise) begin
      @(posedge hclk);
      #(0.1 * period_ns);
    end else begin
      @(negedge hclk);
      #(0.4 * period_ns);
    end
    core_rst_n = 1'b1;
    rise = $realtime;
    if (hclk) @(negedge hclk);
    ahb_transfer(write, address, data, 3'b010, result, read_data, 1);
    if (ahb_start_at - rise > 2.5 * period_ns) fail("bench: access after core_rst_n rose missed the first hclk cycle");
    if (result != AHB_OKAY) begin
      fail($sformatf("%s %h in the first hclk cycle after core_rst_n rose got %s", write ? "write" : "read",
                     address, result.name()));
    end else if (write) begin
      apply_write(address, data);
    end else if (read_data !== expected_read(address)) begin
      fail($sformatf("read %h in the first hclk cycle after core_rst_n rose got %h, expected %h", address,
                     read_data, expected_read(address)));
    end
  endtask

  // RAISED REQUEST AND A CORE RESET
  // A write of ONU_ID raises its request at the end of data-phase cycle 2, and core_rst_n falls just after
  // that edge. The request is refused, so the write is never carried out. A core reset that the bridge still
  // sees at the end of cycle 8 ends the transfer with ERROR in cycles 9 and 10. A shorter one may instead
  // end it with ERROR once the core, out of reset, has refused it, which is more than 6 ns after core_rst_n
  // rises (see late_request_short_core_reset). After a long reset a read of ONU_ID starts in the first hclk
  // cycle after core_rst_n rises, or, with next_lead_ns, that long before the rise, so that it waits past
  // cycle 8 for the refusal of the old request. It is served either way, unless a second core reset of
  // second_reset_ns follows.
  task automatic raised_request_core_reset(real length_ns, bit after_rise, real next_lead_ns = 0.0,
                                           real second_reset_ns = 0.0);
    ahb_result_t result;
    logic [31:0] data;
    logic [31:0] value = 32'h300 + $rtoi(length_ns);
    realtime start = 0.0;
    realtime fall = 0.0;
    realtime rise = -1.0;
    bit long_reset = length_ns > 30.0 * period_ns;
    int cycles = 0;
    wait_edges(30);
    fork
      begin
        ahb_transfer(1, 16'h0008, value, 3'b010, result, data);
        cycles = ahb_last_cycles;
      end
      begin
        @(ahb_started);
        start = $realtime;
        #(5.2 * period_ns);
        core_rst_n = 1'b0;
        fall = $realtime;
        #(length_ns);
        if (long_reset && next_lead_ns > 0.0 && ahb_done == ahb_issued) begin
          read_before_core_release(16'h0008, next_lead_ns, second_reset_ns);
        end else if (long_reset && next_lead_ns > 0.0) begin
          // the write still waits, which fails below, and the read could not start before the rise
          core_rst_n = 1'b1;
        end else if (long_reset) begin
          core_release_access(after_rise, 0, 16'h0008, 0);
        end else begin
          core_rst_n = 1'b1;
          rise = $realtime;
        end
      end
    join
    if (trace)
      $display("TRACE raised request, core reset of %0.1f ns from %0.2f ns after the start: %s after %0d cycles",
               length_ns, fall - start, result.name(), cycles);
    if (result != AHB_ERROR) begin
      fail($sformatf("write with its request raised when a core reset of %0.1f ns began got %s", length_ns,
                     result.name()));
    end else if (long_reset && cycles != 10) begin
      fail($sformatf("write with its request raised when a long core reset began got ERROR after %0d cycles, expected 10",
                     cycles));
    end else if (!long_reset && cycles != 10 && start + (cycles - 2) * 2.5 * period_ns <= rise + 6.0 * period_ns) begin
      fail($sformatf("write with its request raised when a core reset of %0.1f ns began got ERROR %s",
                     length_ns, "before the core could refuse it"));
    end
    if (long_reset) reg_write(16'h0008, value + 1);
    reg_check(16'h0008);
  endtask

  // A read whose start edge comes lead_ns before core_rst_n rises: served. With second_reset_ns, core_rst_n
  // falls again just after the end of data-phase cycle 8 for that long. The read, still waiting, then gets
  // ERROR once the bridge has seen the core in reset, by the end of cycle 16 with a late synchronizer stage,
  // unless the core had answered it. An access in the first hclk cycle after the second reset is served.
  task automatic read_before_core_release(logic [15:0] address, real lead_ns, real second_reset_ns = 0.0);
    ahb_result_t result;
    logic [31:0] data;
    realtime start;
    realtime fall;
    @(negedge hclk);
    fork
      ahb_transfer(0, address, 0, 3'b010, result, data, 1);
      begin
        @(ahb_started);
        start = $realtime;
        #(lead_ns);
        core_rst_n = 1'b1;
        if (second_reset_ns > 0.0) begin
          #(start + 20.2 * period_ns - $realtime);
          core_rst_n = 1'b0;
          fall = $realtime;
        end
      end
    join
    if (trace)
      $display("TRACE read %h started %0.2f ns before core_rst_n rose: %s after %0d cycles", address, lead_ns,
               result.name(), ahb_last_cycles);
    if (second_reset_ns > 0.0) begin
      if (result == AHB_ERROR && ahb_last_cycles > 16)
        fail($sformatf("read %h waiting when the core was reset after data-phase cycle 8 got ERROR after %0d cycles",
                       address, ahb_last_cycles));
      else if (result == AHB_OKAY && data !== expected_read(address))
        fail($sformatf("read %h waiting when the core was reset got %h, expected %h", address, data,
                       expected_read(address)));
      if (fall + second_reset_ns > $realtime) #(fall + second_reset_ns - $realtime);
      core_release_access(1, 0, 16'h0000, 0);
      return;
    end
    if (result != AHB_OKAY)
      fail($sformatf("read %h started %0.1f ns before core_rst_n rose got %s after %0d cycles", address, lead_ns,
                     result.name(), ahb_last_cycles));
    else if (data !== expected_read(address))
      fail($sformatf("read %h started %0.1f ns before core_rst_n rose got %h, expected %h", address, lead_ns, data,
                     expected_read(address)));
  endtask

  // A read of ONU_ID that starts while the core is in reset, with core_rst_n rising 10 ns after its start
  // edge, is served and raises its request by the end of data-phase cycle 8. A core reset of at most 2.5 ns
  // just after that edge lasts under two hclk periods inside the core, too short for the bound, so the read
  // ends with the core's answer, or with ERROR once the core, out of reset, has refused the request. The
  // refusal crosses the acknowledge synchronizer, so that ERROR starts more than 6 ns (one core_clk and two
  // hclk periods) after core_rst_n rose.
  task automatic late_request_short_core_reset(bit odd_edge, real length_ns);
    ahb_result_t result;
    logic [31:0] data;
    realtime start;
    realtime rise = 0.0;
    wait_edges(30);
    core_rst_n = 1'b0;
    wait_edges(40);
    @(negedge hclk);
    if (hclk_edges % 2 != odd_edge) @(negedge hclk);
    fork
      ahb_transfer(0, 16'h0008, 0, 3'b010, result, data, 1);
      begin
        @(ahb_started);
        start = $realtime;
        #(10.0 * period_ns);
        core_rst_n = 1'b1;
        #(start + 20.2 * period_ns - $realtime);
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
        rise = $realtime;
      end
    join
    if (trace)
      $display("TRACE read started in a core reset, %0.1f ns reset after data-phase cycle 8: %s after %0d cycles",
               length_ns, result.name(), ahb_last_cycles);
    if (result == AHB_ERROR && start + (ahb_last_cycles - 2) * 2.5 * period_ns <= rise + 6.0 * period_ns)
      fail($sformatf("read with its request raised before a %0.1f ns core reset got ERROR after %0d cycles, %s",
                     length_ns, ahb_last_cycles, $sformatf("%0.1f ns after core_rst_n rose",
                     start + (ahb_last_cycles - 2) * 2.5 * period_ns - rise)));
    else if (result == AHB_OKAY && data !== expected_read(16'h0008))
      fail($sformatf("read with its request raised before a %0.1f ns core reset got %h, expected %h", length_ns, data,
                     expected_read(16'h0008)));
    reg_check(16'h0008);
  endtask

  // BOTH RESETS AROUND AN ACCESS IN FLIGHT
  // A write of ONU_ID is cut by hresetn in its data-phase cycle phase. core_rst_n falls 0.5 ns after hresetn
  // and rises core_offset_ns after it, and a chain of accesses starts at the first hclk edge after hresetn
  // rises. The cut write is never seen after the resets, and every access of the chain is judged by its
  // start edge as in a core reset alone, so none is carried out twice or after an ERROR.
  task automatic both_resets_access(int phase, real core_offset_ns, bit after_rise);
    ahb_result_t result;
    logic [31:0] data;
    logic [31:0] cut_value = 32'h280 + 4 * phase;
    real release_ns = after_rise ? 8.85 * period_ns : 7.7 * period_ns;
    for (int i = 0; i < 5; i++) begin
      chain_access_t access;
      access.write = (i == 0 || i == 2);
      access.address = (i == 4) ? 16'h0000 : 16'h0008;
      access.data = 32'h1A0 + 16 * phase + i;
      chain.push_back(access);
    end
    wait_edges(30);
    fork
      ahb_transfer(1, 16'h0008, cut_value, 3'b010, result, data);
      begin
        @(ahb_started);
        repeat (phase) @(negedge hclk);
        fork
          begin
            #(0.2 * period_ns);
            hresetn = 1'b0;
            #(release_ns - 0.2 * period_ns);
            hresetn = 1'b1;
            hresetn_rise_time = $realtime;
          end
          begin
            #(0.7 * period_ns);
            core_rst_n = 1'b0;
            core_fall_time = $realtime;
            #(release_ns + core_offset_ns - 0.7 * period_ns);
            core_rst_n = 1'b1;
            core_rise_time = $realtime;
          end
          begin
            #(release_ns);
            run_chain(1);
          end
        join
      end
    join
    if (result != AHB_ABORTED)
      fail($sformatf("write cut by hresetn in data-phase cycle %0d got %s", phase, result.name()));
    if (chain_first_start - hresetn_rise_time > 2.5 * period_ns)
      fail("bench: chain after both resets missed the first hclk edge after hresetn rose");
    core_fall_time = -1.0;
    core_rise_time = -1.0;
    reg_check(16'h0008);
    reg_check(16'h0004);
  endtask

  task automatic run_resets();
    ahb_result_t result;
    logic [31:0] data;
    watchdog_edges = 150000;
    for (int q = 0; q < 4; q++) add_frames(q, 400, 1, 64);
    resets_config();
    lock_counter(0);
    traffic_map(early_model.count + 500, 16, 1200);

    // hclk reset while bursts run, and a read at each of the first four edges after it. Reads at the first
    // three edges all raise their request at the third edge after the slave's reset, so with the same
    // clock phase they end at the same edge. Two hclk periods are five core_clk periods, so the phase
    // repeats every second hclk edge.
    wait_until(early_model.frame * FRAME_CYCLES + 2800);
    while (!line_active) @(negedge core_clk);
    hclk_reset_pulse(6);
    first_access_check(16'h0014, 1);
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      for (int after_rise = 0; after_rise < 2; after_rise++) begin
        repeat (6) @(negedge hclk);
        if (hclk_edges % 2 != 0) @(negedge hclk);
        hclk_reset_pulse(3, after_rise);
        first_access_check(16'h0014, edge_number);
        first_end_edge[after_rise][edge_number - 1] = ahb_start_edge + ahb_last_cycles;
      end
    end
    for (int after_rise = 0; after_rise < 2; after_rise++)
      if (first_end_edge[after_rise][1] != first_end_edge[after_rise][0] ||
          first_end_edge[after_rise][2] != first_end_edge[after_rise][0])
        fail($sformatf("reads at the first three hclk edges after hresetn rose ended at edges %0d, %0d and %0d",
                       first_end_edge[after_rise][0], first_end_edge[after_rise][1], first_end_edge[after_rise][2]));
    reg_check(16'h0008);

    // byte reads and misaligned writes at the first two edges after hresetn rises, both release phases:
    // ERROR in data-phase cycles 2 and 3 while the slave is still in reset
    for (int trial = 0; trial < 8; trial++) begin
      int edge_number = 1 + trial % 2;
      bit after_rise = (trial / 2) % 2;
      bit misaligned = trial / 4;
      repeat (6) @(negedge hclk);
      hclk_reset_pulse(3, after_rise);
      repeat (edge_number - 1) @(posedge hclk);
      if (hclk) @(negedge hclk);
      if (misaligned) ahb_transfer(1, 16'h000A, 32'h3FF, 3'b010, result, data, 1);
      else ahb_transfer(0, 16'h0008, 0, 3'b000, result, data, 1);
      if (ahb_start_edge != edge_number)
        fail($sformatf("bench: faulty access started at hclk edge %0d after hresetn rose, not %0d", ahb_start_edge,
                       edge_number));
      if (result != AHB_ERROR || ahb_last_cycles != 3)
        fail($sformatf("%s at hclk edge %0d after hresetn rose got %s after %0d cycles, expected ERROR after 3",
                       misaligned ? "misaligned write" : "byte read", edge_number, result.name(), ahb_last_cycles));
    end
    reg_check(16'h0008);

    // a write driven at the second reset edge with hresetn still low, against AHB-Lite: held with hreadyout
    // low, dropped at its third edge and never carried out
    for (int after_rise = 0; after_rise < 2; after_rise++) begin
      int drops = ahb_drops;
      repeat (6) @(negedge hclk);
      fork
        hclk_reset_pulse(3, after_rise);
        begin
          repeat (2) @(negedge hclk);
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = 16'h0018;
          hwrite = 1'b1;
          hsize = 3'b010;
          @(negedge hclk);
          hsel = 1'b0;
          htrans = 2'b00;
          haddr = random.below(65536);
          hwdata = 32'h4455_6677;
        end
      join
      reg_check(16'h0018);
      if (ahb_drops != drops + 1) fail("bench: write driven in the hclk reset was not held to its third edge");
    end

    // hclk reset at every phase of a write handshake
    for (int k = 0; k < 24; k++) begin
      logic [31:0] value = 32'h3000_0000 + k * 32'h0101_0101 + 32'h0102_0304;
      logic [31:0] previous = {8'(reg_qmap[7]), 8'(reg_qmap[6]), 8'(reg_qmap[5]), 8'(reg_qmap[4])};
      logic [31:0] first_data;
      int drops = ahb_drops + ahb_first_edge_drops;
      fork
        ahb_transfer(1, 16'h0018, value, 3'b010, result, data);
        begin
          repeat (k) @(negedge hclk);
          hclk_reset_pulse(3);
        end
      join

      // this read starts at the second hclk edge after the release and is held there
      ahb_transfer(0, 16'h0018, 0, 3'b010, result, first_data);
      if (ahb_start_edge != 2) fail($sformatf("bench: read started at hclk edge %0d after the release", ahb_start_edge));
      if (result != AHB_OKAY)
        fail($sformatf("read at the second hclk edge after an hclk reset at phase %0d got %s", k, result.name()));
      repeat (4) @(negedge hclk);
      ahb_transfer(0, 16'h0018, 0, 3'b010, result, data);
      if (result != AHB_OKAY) fail($sformatf("read after hclk reset at phase %0d got %s", k, result.name()));
      else if (data !== value && data !== previous)
        fail($sformatf("hclk reset at phase %0d left QMAP_HI %h (old %h, written %h)", k, data, previous, value));
      else if (data !== first_data)
        fail($sformatf("hclk reset at phase %0d: QMAP_HI read %h at the second edge after it, then %h", k,
                       first_data, data));
      else if (ahb_drops + ahb_first_edge_drops != drops && data !== previous)
        fail($sformatf("hclk reset at phase %0d: a write dropped by the reset was carried out", k));
      else if (data === value) apply_write(16'h0018, value);
      reg_check(16'h0014);
      reg_check(16'h001C);
      reg_check(16'h0008);
      reg_check(16'h000C);
    end
    if (ahb_first_edge_drops == 0) fail("bench: no write sampled at the first edge of an hclk reset");

    // core reset while bursts run, across a chain of accesses
    // with tx_disable set, so that the reset also clears it
    wait_until(early_model.frame * FRAME_CYCLES + 13000);
    while (!line_active) @(negedge core_clk);
    reg_write(16'h0004, 32'h7);
    #(0.3 * period_ns);
    chain_across_core_reset(24, 60.0, 83.0);

    // core reset longer than the bound: ERROR in data-phase cycles 9 and 10, and no register changed
    @(negedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    wait_edges(30);
    ahb_transfer(0, 16'h0008, 0, 3'b010, result, data);
    if (result != AHB_ERROR) fail("access during core reset not answered with ERROR");
    else if (ahb_last_cycles != 10) fail($sformatf("read during core reset got ERROR after %0d cycles", ahb_last_cycles));
    ahb_transfer(1, 16'h0008, 32'h155, 3'b010, result, data);
    if (result != AHB_ERROR) fail("write during core reset not answered with ERROR");
    else if (ahb_last_cycles != 10) fail($sformatf("write during core reset got ERROR after %0d cycles", ahb_last_cycles));
    ahb_transfer(1, 16'h013C, 32'h0004_0A30, 3'b010, result, data);
    if (result != AHB_ERROR) fail("write during core reset not answered with ERROR");
    else if (ahb_last_cycles != 10) fail($sformatf("write during core reset got ERROR after %0d cycles", ahb_last_cycles));
    wait_edges(40);
    core_release_access(0, 1, 16'h0008, 32'h2AA);
    wait_edges(20);
    reg_check(16'h0008);
    reg_check(16'h0004);
    reg_check(16'h013C);
    reg_check(16'h0014);

    // short core reset released just after a rising hclk edge
    @(negedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    wait_edges(25);
    core_release_access(1, 0, 16'h0000, 0);
    reg_check(16'h0008);

    // chains that meet core resets of 30 to 54 ns at different points, so that start edges fall at every
    // distance from the rise
    for (int i = 0; i < 9; i++) begin
      real delays[9] = '{0.0, 3.4, 6.5, 8.9, 12.0, 15.4, 18.5, 20.9, 24.0};
      wait_edges(20);
      #(0.3 * period_ns);
      chain_across_core_reset(6, delays[i], 30.0 + 3.0 * i);
    end
    foreach (chain_kinds[i])
      if (chain_kinds[i] == 0) fail($sformatf("bench: no chain access %s", chain_kind_names[i]));
    $display("NOTE: chain accesses by their start against core_rst_n: %p", chain_kinds);

    // a raised request when a core reset starts: long resets get ERROR at once, shorter ones once the core
    // has refused the request
    raised_request_core_reset(100.0 * period_ns, 0);
    raised_request_core_reset(100.0 * period_ns, 1);
    raised_request_core_reset(100.0 * period_ns, 0, 4.0 * period_ns);
    raised_request_core_reset(100.0 * period_ns, 0, 6.5 * period_ns);
    raised_request_core_reset(100.0 * period_ns, 0, 6.5 * period_ns, 60.0 * period_ns);
    raised_request_core_reset(2.0 * period_ns, 0);
    raised_request_core_reset(5.0 * period_ns, 0);
    raised_request_core_reset(9.0 * period_ns, 0);
    raised_request_core_reset(13.0 * period_ns, 0);
    for (int trial = 0; trial < 4; trial++)
      late_request_short_core_reset(trial % 2, (2.0 + 0.5 * (trial / 2)) * period_ns);

    // both resets around an access in flight, core_rst_n ending near hresetn's rise
    for (int trial = 0; trial < 24; trial++) begin
      real offsets[4] = '{-2.0, 0.5, 2.0, 3.5};
      both_resets_access(1 + trial % 6, offsets[trial / 6] * period_ns, (trial + trial / 6) % 2);
    end

    // traffic again after the core reset
    resets_config();
    lock_counter(0);
    traffic_map(early_model.count + 800, 4, 1500);
    wait_until(early_model.frame * FRAME_CYCLES + 7800);
    wait_line_idle();
    check_counters();
    send_enable = '{default: 0};

    // tx_disable reads back and keeps its value through an hclk reset; the core resets below clear it
    reg_write(16'h0004, 32'h7);
    reg_check(16'h0004);
    repeat (6) @(negedge hclk);
    hclk_reset_pulse(3);
    repeat (12) @(negedge hclk);
    reg_check(16'h0004);

    // short core reset at every phase of a write handshake: a write whose start edge comes after the fall
    // is served, and one answered with ERROR is never carried out
    for (int k = 0; k < 24; k++) begin
      logic [31:0] value = 32'h100 + 7 * k;
      ahb_result_t write_result;
      realtime fall = 0.0;
      realtime write_start;
      fork
        ahb_transfer(1, 16'h0008, value, 3'b010, write_result, data);
        begin
          repeat (k) @(negedge hclk);
          #(0.3 * period_ns);
          core_rst_n = 1'b0;
          fall = $realtime;
          #(2.0 * period_ns);
          core_rst_n = 1'b1;
        end
      join
      write_start = ahb_start_at;
      wait_edges(40);
      ahb_transfer(0, 16'h0008, 0, 3'b010, result, data);
      if (trace)
        $display("TRACE core reset at phase %0d, %0.2f ns after the start edge: write %s, ONU_ID %h", k,
                 fall - write_start, write_result.name(), data);
      if (result != AHB_OKAY) fail($sformatf("read after core reset at phase %0d got %s", k, result.name()));
      else if (data !== 0 && data !== value)
        fail($sformatf("core reset at phase %0d left ONU_ID %h", k, data));
      else if (write_result == AHB_ERROR && data === value)
        fail($sformatf("core reset at phase %0d: write answered with ERROR was carried out", k));
      else if (fall <= write_start && (write_result != AHB_OKAY || data !== value))
        fail($sformatf("core reset at phase %0d before the start edge: write got %s and left ONU_ID %h", k,
                       write_result.name(), data));
      else if (data === value && result == AHB_OKAY) apply_write(16'h0008, value);
    end

    reg_check(16'h0004);

    // a read word with its top bits set, which no other register returns
    reg_write(16'h0018, 32'hA55A_C33C);
    reg_check(16'h0018);
    final_checks();
  endtask

  // TRANSMITTER DISABLE CASES
  // Bursts of idle fill 500 cycles apart, each met by a set or a clear of CTRL[2] at a chosen edge. The line
  // monitor applies the rule at every edge; the silenced bursts are then matched one by one.
  task automatic transmitter_disable_cases();
    localparam int COUNT = 12;
    int profile[COUNT] = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 2, 2};
    int exact_at[COUNT];
    longint start[COUNT];
    longint first[COUNT];
    longint base = early_model.frame * FRAME_CYCLES;
    int logged = silenced_log.size();
    int length;
    int table_seq;
    longint at;
    write_profile(4, 16, 22, 6);
    length = profile_cycles(4, 22);
    exact_at = '{0, 2, 3, 20, length - 2, length - 1, 30, 0, 0, 0, -1, 0};
    at = early_model.now() + 400;
    foreach (start[i]) begin
      start[i] = aligned_start(at + 500 * i, exact_at[i]);
      first[i] = first_word_edge(start[i]);
      map_add(int'(start[i] - base), (profile[i] == 2) ? 1 : 20, 99, profile[i]);
    end
    map_send();
    table_seq = early_model.table_seq - 1;

    // set before a burst, read back, cleared in the gap
    ctrl_write_at(32'h7, first[0] - 150, 0);
    reg_check(16'h0004);
    ctrl_write_at(32'h3, first[0] + length + 60, 0);

    // set in the preamble, at the first empty slot, in the data, at the last word and just after it
    for (int i = 1; i <= 5; i++) begin
      ctrl_write_at(32'h7, first[i] + exact_at[i]);
      ctrl_write_at(32'h3, first[i] + length + 60, 0);
    end

    // clear in the middle of a silenced burst, then the next burst
    ctrl_write_at(32'h7, first[6] - 150, 0);
    ctrl_write_at(32'h3, first[6] + exact_at[6]);

    // clear at the first word of a burst, and one edge before it (preamble count 0)
    ctrl_write_at(32'h7, first[7] + length + 60, 0);
    ctrl_write_at(32'h3, first[8] + exact_at[8]);
    ctrl_write_at(32'h7, first[9] + length + 60, 0);
    ctrl_write_at(32'h3, first[10] + exact_at[10]);

    // set at the first word: that word is still sent
    ctrl_write_at(32'h7, first[11] + exact_at[11]);
    ctrl_write_at(32'h3, first[11] + length + 60, 0);
    wait_line_idle();
    expect_silenced(logged, 256 * table_seq, 0, 0);
    expect_silenced(logged + 1, 256 * table_seq + 1, 3, 3);
    expect_silenced(logged + 2, 256 * table_seq + 2, 4, 4);
    expect_silenced(logged + 3, 256 * table_seq + 3, 21, 17);
    expect_silenced(logged + 4, 256 * table_seq + 4, length - 1, 68);
    expect_silenced(logged + 5, 256 * table_seq + 6, 0, 0);
    expect_silenced(logged + 6, 256 * table_seq + 8, 0, 0);
    expect_silenced(logged + 7, 256 * table_seq + 11, 1, 1);
    if (silenced_log.size() != logged + 8)
      fail($sformatf("%0d bursts silenced, expected 8", silenced_log.size() - logged));
    check_counters();

    // One write clears engine_en and sets tx_disable between a hand-over and its fire: that burst is
    // silent whole and the rest of its table is dropped. Then both bits set at once silence the new map.
    logged = silenced_log.size();
    at = early_model.now() + 400;
    map_add(int'(at - base), 20, 99, 4);
    map_add(int'(at + 1500 - base), 20, 99, 4);
    map_send();
    table_seq = early_model.table_seq - 1;
    ctrl_write_at(32'h6, first_word_edge(at) - 40, 0);
    reg_check(16'h0004);
    wait_line_idle();
    reg_write(16'h0004, 32'h2);
    ctrl_write_at(32'h7, edge_count + 40, 0);
    at = early_model.now() + 400;
    for (int i = 0; i < 3; i++) map_add(int'(at + 500 * i - base), 20, 99, 4);
    map_send();
    ctrl_write_at(32'h3, first_word_edge(at + 500) + length + 60, 0);
    wait_line_idle();
    expect_silenced(logged, 256 * table_seq, 0, 0);
    expect_silenced(logged + 1, 256 * (table_seq + 1), 0, 0);
    expect_silenced(logged + 2, 256 * (table_seq + 1) + 1, 0, 0);
    if (silenced_log.size() != logged + 3)
      fail($sformatf("%0d bursts silenced by the joint writes, expected 3", silenced_log.size() - logged));
    check_counters();
  endtask

  // RUN: PLOAM, IDLE FILL, SHORTENING, REGISTER ERRORS, COUNTERS, LONG FRAMES
  task automatic run_features();
    ahb_result_t result;
    logic [31:0] data;
    longint base;
    watchdog_edges = 150000;
    for (int q = 0; q < 3; q++) add_frames(q, 60, 1, 90);
    add_frames(7, 150, 0, 0);
    basic_config(8);
    write_profile(0, 228, 22, 1);
    write_profile(1, 50, 5, 2);
    write_profile(2, 1, 22, 0);
    write_profile(3, 7, 0, 5);
    reg_write(16'h001C, 8'hBF);
    for (int w = 0; w < 32; w++) begin
      reg_write(16'h1000 + 8 * w, random.word());
      reg_write(16'h1004 + 8 * w, random.word());
    end
    reg_write(16'h0020, 32'h3);
    reg_check(16'h0020);

    // register map errors and read-only windows
    reg_check(16'h0000);
    reg_check(16'h0024);
    reg_check(16'h1008);
    reg_check(16'h2010);
    reg_check(16'h3020);
    reg_read(16'h0028, data);
    reg_read(16'h0400, data);
    reg_write(16'h0060, 32'h1);
    reg_write(16'h000C, 125000);
    reg_write(16'h000C, 124999);
    reg_check(16'h000C);
    reg_write(16'h000C, 0);
    reg_write(16'h0114, 32'h0000_0000);
    reg_write(16'h0114, 32'h0000_00E5);
    reg_write(16'h0114, 32'h0000_17E4);
    reg_write(16'h0114, 32'h0003_16E4);
    reg_check(16'h0114);
    ahb_transfer(0, 16'h0008, 0, 3'b000, result, data);
    if (result != AHB_ERROR) fail("byte read not answered with ERROR");
    reg_read(16'h0009, data);
    reg_read(16'h000E, data);
    reg_write(16'h0006, 32'h3);
    reg_write(16'h2003, 32'h1234_5678);
    reg_check(16'h0004);
    ahb_transfer(1, 16'h0008, 32'h3FF, 3'b001, result, data);
    if (result != AHB_ERROR) fail("halfword write not answered with ERROR");
    reg_check(16'h0008);
    reg_write(16'h1004 + 8 * 3, 32'h1234);
    reg_write(16'h0004, 32'h2);
    reg_write(16'h3004, 32'h8000_0000);
    reg_write(16'h0004, 32'h0);
    reg_write(16'h3000, framer.code.store[0][31:0]);
    reg_write(16'h3004, {16'h8C01, framer.code.store[0][47:32]});
    reg_write(16'h3004, framer.code.store[0][63:32]);

    // bursts
    lock_counter(0);
    base = early_model.frame * FRAME_CYCLES;
    map_add(3000, 30, 16, 0, 1);
    map_add(3000, 10, 99, 0, 0, 0, 0);
    map_add(3000, 5, 22, 0, 0, 1, 0);
    map_add(4000, 120, 17, 1, 1);
    map_add(5000, 2, 18, 2, 1);
    map_add(8000, 20, 19, 3, 1);
    map_add(9000, 6, 20, 0);
    map_add(9038, 120, 16, 0);
    map_add(9200, 3, 17, 0);
    map_add(9300, 3, 18, 0);
    map_send();
    wait_until(base + 6000);
    reg_check(16'h0020);
    reg_write(16'h0020, 32'h0C);
    reg_check(16'h0020);
    reg_write(16'h1004 + 8 * 24, 32'h55);
    wait_until(base + 10000);

    // a frame longer than the queue and a frame whose eof is missing
    begin
      xgem_frame long_frame = make_frame(5, 6000);
      xgem_frame bad_frame = make_frame(4, 40);
      long_frame.oversize = 1;
      bad_frame.bad_eof = 1;
      pending_frames[4].push_back(bad_frame);
      pending_frames[4].push_back(make_frame(4, 16));
      wait_ingress(4);
      pending_frames[5].push_back(long_frame);
      add_frames(5, 20, 1, 30);
      length_errors_sent++;
    end
    map_add(13000, 300, 21, 0);
    map_add(15000, 300, 21, 1, 0, 1);
    map_add(17000, 300, 21, 0);
    map_add(17000, 12, 20, 0, 0, 0, 0);

    // header-only frames and allocations of two words, each back to back on the line
    map_add(18000, 120, 23, 0);
    for (int a = 0; a < 40; a++) map_add(18500, 2, a, 0, 0, 1, a == 0);
    map_send();
    wait_until(base + 19500);
    final_checks();
    reg_check(16'h0010);
    transmitter_disable_cases();

    // 16-byte SDUs into slowly filled queues, below the smallest SDU of the interface: one every
    // 200 cycles into queue 3 for a grant of 100 words, then three queues for five codewords
    foreach (pending_frames[q]) if (pending_frames[q].size() != 0) fail("bench: queues not drained");
    for (int q = 3; q < 6; q++)
      if (framer.queues[q].line_frame != framer.queues[q].frames.size())
        fail($sformatf("bench: queue %0d not drained", q));
    allow_holes = 1;
    for (int i = 0; i < 34; i++) begin
      pending_frames[3].push_back(make_frame(3, 16));
      wait_edges(200);
    end
    map_add(early_model.count + 300, 100, 19, 0);
    map_send();
    wait_edges(600);
    wait_line_idle();
    $display("NOTE: grant of 100 words from 16-byte SDUs, %0d holes on the line", line_holes);
    for (int i = 0; i < 3 * 124; i++) begin
      pending_frames[3 + i % 3].push_back(make_frame(3 + i % 3, 16));
      wait_edges(5);
    end
    wait_edges(100);
    map_add(early_model.count + 300, 360, 19, 0);
    map_add(early_model.count + 300, 360, 20, 0, 0, 0, 0);
    map_add(early_model.count + 300, 360, 21, 0, 0, 0, 0);
    map_send();
    wait_edges(2000);
    wait_line_idle();
    allow_holes = 0;
    $display("NOTE: after five codewords of 16-byte SDUs, %0d holes on the line", line_holes);
    final_checks();
    for (int i = 0; i < 8; i++) reg_write(16'h0040 + 4 * i, 32'hFFFF);
    check_counters();
  endtask

  // RUN: OFFSETS WHILE BURSTS WAIT OR ARE ON THE LINE, EQD WRITES MEETING STROBES, LARGE STEPS
  function automatic int profile_cycles(int p, int fs_words);
    int k = reg_profile[p] & 8'hFF;
    int x = (reg_profile[p] >> 8) & 5'h1F;
    int pre = (reg_profile[p] >> 16) & 8'hFF;
    return line_cycles(burst_line_words(pre, fs_words, k, x));
  endfunction

  // A long burst X, then X + 1 from the cycle X ends and D later; the EQD write lands while X is
  // handed over, so X + 1 sees the new offset at its own hand-over.
  task automatic offset_pair(longint frame_base, int start, int new_eqd);
    int length = profile_cycles(0, 302);
    wait_until(frame_base + start - 60);
    if (early_model.waiting == null) fail("bench: burst X of an offset pair is not waiting");
    reg_write(16'h000C, new_eqd);
    if (early_model.now() >= frame_base + start) fail("bench: EQD write of an offset pair ended after the fire");
    wait_until(frame_base + start + length + 200);
  endtask

  task automatic run_offsets();
    longint s1;
    longint s2;
    longint frame1;
    longint frame2;
    int length_a;
    int starts[5];
    int values[5] = '{2009, 2000, 2008, 2000, 2005};
    watchdog_edges = 330000;
    basic_config(8);
    write_profile(0, 228, 0, 4);
    write_profile(1, 60, 12, 2);
    reg_write(16'h001C, 8'h00);
    for (int w = 0; w < 64; w++) begin
      reg_write(16'h1000 + 8 * w, random.word());
      reg_write(16'h1004 + 8 * w, random.word());
    end
    reg_write(16'h0020, 32'hFF);
    lock_counter(2000);
    s1 = last_strobe_edge();
    frame1 = (early_model.frame + 1) * FRAME_CYCLES;
    frame2 = frame1 + FRAME_CYCLES;

    // A strobe 5 cycles early gives P = +5 while X waits. X + 1 starts exactly at the end of X and
    // Y 20 cycles after X + 1, so the offset stays pending through all three and is applied before C.
    // Applied while X is on the line, it would start Y 5 cycles early.
    length_a = profile_cycles(0, 302);
    map_add(123020, 300, 40, 0);
    map_add(123020 + length_a, 40, 41, 1);
    map_add(123020 + length_a + profile_cycles(1, 42) + 20, 12, 43, 1);
    map_add(124600, 10, 42, 1);
    map_send();
    s2 = s1 + FRAME_CYCLES - 5;
    strobe_requests.push_back(s2);
    wait_until(frame1 + 123020 - 10);
    if (early_model.offset != 5) fail($sformatf("bench: offset %0d while X waits, expected 5", early_model.offset));
    wait_until(frame1 + 124980);
    if (early_model.offset != 0) fail("bench: the offset of the early strobe was not applied before C");

    // EQD writes while X waits: P of 9 drops X + 1, P of 8 keeps it. X + 1 carries a PLOAM message,
    // which meets the encoder still draining the parity of X into a full line FIFO.
    wait_until(frame2 + 200);
    for (int i = 0; i < 5; i++) begin
      starts[i] = 10000 + 6000 * i;
      map_add(starts[i], 300, 40, 0);
      map_add(starts[i] + profile_cycles(0, 302), 20, 41, 1, 1);
      map_add(starts[i] + 3000, 5, 42, 1);
    end
    for (int i = 0; i < 12; i++) map_add(50300, 97000, 80 + i, 0, 0, 0, i == 0);
    map_add(70000, 30, 43, 0);
    map_send();
    for (int i = 0; i < 5; i++) offset_pair(frame2, starts[i], values[i]);
    if (early_model.drop_offset != 2) fail($sformatf("bench: %0d offset drops in the model, expected 2",
                                                     early_model.drop_offset));
    check_counters();

    // EQD writes landing around the offset computations of strobes that come 400 cycles apart
    wait_until(frame2 + 40000);
    for (int k = 0; k < 8; k++) begin
      longint strobe_edge = edge_count + 400;
      strobe_requests.push_back(strobe_edge);
      while (edge_count < strobe_edge - 30 + 5 * k) @(negedge core_clk);
      reg_write(16'h000C, 2000 + 3 * k);
      while (edge_count < strobe_edge + 20) @(negedge core_clk);
    end
    wait_until(frame2 + 45000);
    if (early_model.offset != 0 || late_model.offset != 0 || early_model.count != late_model.count)
      fail("bench: the two EQD timings disagree after the strobe series");
    reg_check(16'h0010);

    // EQD steps beyond half a frame wrap the offset both ways; a burst of 12 x 97,000 words is
    // handed over meanwhile and dropped for its offset
    wait_until(frame2 + 49800);
    reg_write(16'h000C, 80000);
    wait_edges(500);
    reg_write(16'h000C, 2026);
    wait_until(frame2 + 55000);
    if (early_model.offset != 0 || early_model.count != late_model.count)
      fail("bench: the large EQD steps left an offset");
    if (early_model.drop_offset != 3) fail("bench: the long burst was not dropped for its offset");
    reg_check(16'h0010);
    reg_check(16'h000C);
    wait_until(frame2 + 71000);

    // Steps of 2 after burst A has left the line. B's map closes 140 counts before its start while
    // the counter runs at 2 a cycle, so its 30 records are still being read when the counter has
    // passed A's end by more than B's gap of 200. B must be dropped for its offset, not as an overlap.
    begin
      int start_a = 73000;
      int start_b = start_a + profile_cycles(1, 12) + 200;
      map_add(start_a, 10, 44, 1);
      map_send();
      for (int i = 0; i < 30; i++) map_add(start_b, 4, 50 + i, 1, 0, 0, i == 0);
      map_send(0, 0);
      wait_until(frame2 + start_a - 60);
      if (early_model.waiting == null) fail("bench: burst A is not waiting");
      reg_write(16'h000C, 1526);
      wait_until(frame2 + start_b - 140);
      if (early_model.offset < 100) fail($sformatf("bench: offset %0d when B's map closes", early_model.offset));
      map_send(1);
      wait_until(frame2 + start_b + 400);
      wait_line_idle();
      if (early_model.drop_offset != 4) fail("bench: burst B was not dropped for its offset in the model");
    end
    final_checks();
    if (bursts_done != 19) fail($sformatf("%0d bursts seen, expected 19", bursts_done));
  endtask

  // RUN: SATURATING COUNTERS AND RECORDS IN THE UPPER HALF OF BOTH TABLES
  // While both tables hold a burst far ahead, every lone bwm_last is a map that overruns, so
  // map_overrun counts once a cycle and saturates after 65,535 of them.
  task automatic overrun_beats(int count);
    bwm_beat_t beat;
    beat.valid = 0;
    beat.index = 0;
    beat.record = '0;
    beat.last = 1;
    for (int i = 0; i < count; i++) bwm_pending.push_back(beat);
    while (bwm_pending.size() > 0) @(negedge core_clk);
    wait_edges(3);
  endtask

  task automatic run_counters();
    longint s1;
    longint frame1;
    watchdog_edges = 150000;
    basic_config(4);
    write_profile(0, 40, 20, 1);
    write_profile(1, 228, 22, 0);
    reg_write(16'h001C, 8'h00);
    lock_counter(1000);
    s1 = last_strobe_edge();
    strobe_requests.push_back(s1 + FRAME_CYCLES);
    frame1 = (early_model.frame + 1) * FRAME_CYCLES;

    // two maps with bursts behind 128 orphans, one in each table
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 128; i++) map_add(0, 1, 50, 0, 0, 0, 0);
      for (int i = 0; i < 12; i++) map_add(3000 + 6000 * t + 300 * i, 3 + i, 60 + i, i % 2, 0, 0, 1);
      map_send();
    end
    wait_until(frame1 + 14000);
    wait_line_idle();

    // an empty map; then, with both tables held, a one-record map and an empty map overrun
    map_send();
    wait_edges(50);
    map_add(20000, 4, 61, 0);
    map_send();
    map_add(21000, 4, 62, 1);
    map_send();
    wait_edges(30);
    map_add(22000, 4, 63, 0);
    map_send();
    map_send();
    if (early_model.map_overrun != 2) fail("bench: the short maps did not overrun in the model");

    // a late burst of 12 allocations of 97,000 words ends the table
    wait_until(frame1 + 21500);
    for (int i = 0; i < 12; i++) map_add(5000, 97000, 70 + i, 0, 0, 0, i == 0);
    map_send();
    wait_edges(200);
    wait_line_idle();

    // both tables held by bursts 95,000 cycles ahead, then a lone bwm_last every cycle
    map_add(118000, 4, 64, 0);
    map_send();
    map_add(118500, 4, 65, 1);
    map_send();
    wait_edges(100);
    overrun_beats(65600);
    wait_edges(100);
    for (int i = 0; i < 8; i++) reg_check(16'h0040 + 4 * i);
    if (counter_value(4) != 16'hFFFF) fail("bench: map_overrun did not reach saturation");

    // a further event leaves it at the top, a clear starts it again
    overrun_beats(3);
    reg_check(16'h0050);
    reg_write(16'h0050, 32'h0);
    reg_check(16'h0050);
    overrun_beats(5);
    reg_check(16'h0050);
    wait_until(frame1 + 119000);
    final_checks();
    if (bursts_done != 28) fail($sformatf("%0d bursts seen, expected 28", bursts_done));
  endtask

  // RUN: IDLE FILL BEYOND 2,048 WORDS, FRAMES OF 2,048 PAYLOAD WORDS, PADS IN EVERY QUEUE
  task automatic run_long();
    longint base;
    longint start;
    watchdog_edges = 200000;
    basic_config(8);
    write_profile(0, 228, 22, 2);
    write_profile(1, 200, 10, 1);
    reg_write(16'h001C, 8'hFF);
    lock_counter(0);
    base = early_model.frame * FRAME_CYCLES;
    watchdog_edges = 150000;

    // idle fill of one word, 2,047 to 2,050 words, 4,097 words and a report with 2,048 words
    map_add(2000, 1, 99, 0);
    map_add(2000, 2047, 98, 0, 0, 0, 0);
    map_add(2000, 2048, 97, 0, 0, 0, 0);
    map_add(2000, 2049, 96, 0, 0, 0, 0);
    map_add(2000, 2050, 95, 0, 0, 0, 0);
    map_add(2000, 4097, 94, 0, 0, 0, 0);
    map_add(2000, 2049, 5, 0, 0, 1, 0);
    map_add(2000, 2, 93, 0, 0, 0, 0);
    map_send();

    // every queue ends on a frame with an odd word count and then stays quiet, so each last
    // frame is stored only once its pad has been written
    for (int q = 0; q < 8; q++) begin
      pending_frames[q].push_back(make_frame(q, 16));
      pending_frames[q].push_back(make_frame(q, 1));
      pending_frames[q].push_back(make_frame(q, 17 + 8 * q));
    end
    wait_until(base + 26000);
    for (int q = 0; q < 8; q++) map_add(28000, 20, 16 + q, 1, 0, 0, q == 0);
    map_send();
    wait_until(base + 28500);

    // frames of 16,383, 16,377 and 16,376 bytes are sent in fragments over many allocations
    foreach (pending_frames[q]) if (pending_frames[q].size() != 0) fail("bench: queues not drained");
    begin
      int lengths[3] = '{16383, 16377, 16376};
      foreach (lengths[i]) begin
        xgem_frame item = make_frame(0, lengths[i]);
        item.oversize = 1;
        pending_frames[0].push_back(item);
      end
      pending_frames[0].push_back(make_frame(0, 24));
      add_frames(1, 40, 1, 64);
    end
    start = 30000;
    for (int b = 0; b < 18; b++) begin
      if (b % 2 == 0) begin
        map_add(start + 1400 * b, 700, 16, 0);
      end else begin
        map_add(start + 1400 * b, 350, 16, 1);
        map_add(start + 1400 * b, 350, 16, 1, 0, 0, 0);
      end
      map_add(start + 1400 * b, 30, 17, b % 2, 0, b % 3 == 0, 0);
    end
    map_send();
    wait_until(base + start + 1400 * 18 + 2000);
    wait_line_idle();
    if (framer.queues[0].line_frame != framer.queues[0].frames.size())
      fail($sformatf("queue 0 sent %0d of %0d frames", framer.queues[0].line_frame, framer.queues[0].frames.size()));

    // frames that reach the empty queue 0 one by one while a burst of two-word allocations from it
    // is under way, so some allocation finds a first slot stored before it is at the head
    start = 58000;
    begin
      longint handover_edge;
      int sent_before = framer.queues[0].line_frame;
      int released = 0;
      for (int a = 0; a < 150; a++) map_add(start, 2, 16, 0, 0, 0, a == 0);
      map_send();
      handover_edge = edge_count + base + start - 64 - early_model.now();
      for (longint at = handover_edge + 8; at < handover_edge + 260; at += random.range(9, 21)) begin
        xgem_frame item = make_frame(0, (random.below(4) == 0) ? random.range(17, 24) : random.range(1, 8));
        item.not_before = at;
        pending_frames[0].push_back(item);
        released++;
      end
      wait_until(base + start + 600);
      wait_line_idle();
      if (pending_frames[0].size() != 0 || framer.queues[0].line_frame - sent_before != released)
        fail($sformatf("queue 0 sent %0d of the %0d frames released during its burst",
                       framer.queues[0].line_frame - sent_before, released));
      $display("NOTE: %0d frames reached the empty queue 0 during its burst of two-word allocations", released);
    end

    // the burst after two close ones is evaluated at the first one's fire, 70 cycles before its start
    write_profile(2, 228, 22, 0);
    start = 62000;
    map_add(start, 1, 99, 2);
    map_add(start + profile_cycles(2, 3), 1, 98, 2);
    map_add(start + 70, 1, 97, 2);
    map_add(start + 700, 1, 96, 2);

    // short allocations that alternate between queues leave holes, so the burst after them finds
    // the line busy at its fire
    add_frames(0, 150, 1, 24);
    add_frames(1, 150, 1, 24);
    wait_ingress(0);
    wait_ingress(1);
    start = 66000;
    for (int a = 0; a < 120; a++) map_add(start, 4, 16 + a % 2, 0, 0, 0, a == 0);
    map_add(start + profile_cycles(0, 2 + 480), 20, 98, 1);
    map_send();
    allow_holes = 1;
    wait_until(base + start + 4000);
    wait_line_idle();
    allow_holes = 0;
    $display("NOTE: %0d holes on the line, %0d bursts started on a busy line", line_holes, busy_starts);
    final_checks();
    if (bursts_done != 26) fail($sformatf("%0d bursts seen, expected 26", bursts_done));
    if (early_model.drop_late != 1) fail("bench: the third close burst was not late in the model");
  endtask

  // RUN: BRIDGE WRITES MEETING PATTERN LOADS, REPORT UPDATES MEETING REPORT READS
  bit report_stream_on = 0;

  // Updates of the indices that the bursts read, two or three cycles apart.
  task automatic report_stream(int first, int count);
    while (report_stream_on) begin
      report_pending_index.push_back(first + random.below(count));
      report_pending_value.push_back(random.word());
      while (report_pending_index.size() > 0) @(negedge core_clk);
      wait_edges(1 + random.below(2));
    end
  endtask

  task automatic run_collisions();
    longint base;
    int starts[12];
    int start;
    watchdog_edges = 100000;
    add_frames(0, 200, 1, 40);
    reg_write(16'h0004, 32'h0);
    reg_write(16'h0008, random.below(1024));
    write_base_matrix(8, 1);
    write_queue_map(16, 8'hFF);
    write_reports(0, 256);
    for (int w = 0; w < 64; w++) begin
      reg_write(16'h1000 + 8 * w, random.word());
      reg_write(16'h1004 + 8 * w, random.word());
    end
    reg_write(16'h0020, 32'hFF);
    write_profile(12, 20, 0, 1);
    for (int p = 0; p < 4; p++) write_profile(p, 60 + 40 * p, 4 * p, p);
    for (int p = 8; p < 12; p++) write_profile(p, 100 + p, 20 - p, 2 * p);
    reg_write(16'h001C, 8'h01);
    lock_counter(0);
    base = early_model.frame * FRAME_CYCLES;

    // bursts of 20 report allocations, 600 cycles apart
    for (int b = 0; b < 12; b++) begin
      starts[b] = 3000 + 600 * b;
      for (int a = 0; a < 20; a++) map_add(starts[b], (a == 5) ? 30 : 3, (a == 5) ? 16 : 100 + a, b % 4, 0, 1, a == 0);
    end
    map_add(starts[11] + 1500, 40, 16, 8);
    map_add(starts[11] + 2000, 40, 16, 9, 0, 1);
    map_add(starts[11] + 2500, 40, 16, 10);
    map_add(starts[11] + 3000, 40, 16, 11, 0, 1);
    map_send();

    // one pattern write of an idle profile around every hand-over, at a phase that moves 3 cycles a burst
    report_stream_on = 1;
    fork
      report_stream(100, 20);
    join_none
    for (int b = 0; b < 12; b++) begin
      int word = 4 * (8 + b % 4) + b % 4;
      wait_until(base + starts[b] - 64 - 36 + 6 * b);
      reg_write(16'h2000 + 4 * word, random.word());
    end
    report_stream_on = 0;
    wait_edges(10);
    wait_until(base + starts[11] + 3500);

    // back-to-back pairs with a PLOAM message and a report first in the second burst; the second
    // starts 0 to 7 cycles after the first ends, while the encoder drains the first one's parity
    start = starts[11] + 4000;
    for (int d = 0; d < 8; d++) begin
      int length = profile_cycles(12, 1 + 8 + 100 + 1);
      map_add(start, 100, 120, 12, 1);
      map_add(start + length + d, 3, 121, 12, 1, 1);
      map_add(start + length + d, 20, 16, 12, 0, 0, 0);
      start += 1500;
    end

    // many allocations of one word, some of them a report alone
    for (int a = 0; a < 60; a++) map_add(start, 1, 100 + a, 1, 0, a % 3 == 0, a == 0);
    map_add(start + 1000, 2, 99, 1);
    for (int a = 0; a < 60; a++) map_add(start + 1000, 1, 100 + a, 1, 0, 0, 0);
    map_send();
    reg_write(16'h0020, 32'hFF);
    wait_until(base + start + 2500);

    // chains of short bursts, each handed over at the fire of the one before while the line FIFO
    // is full of that one's parity, so the next FS header and PLOAM message wait for the encoder
    write_profile(13, 228, 10, 0);
    reg_write(16'h0020, 32'hFF);
    start += 3000;
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 6; k++) begin
        bit ploam = (k == 1 || k == 2);
        map_add(start, ploam ? 2 : 8, 100 + k, 13, ploam, k % 2 == 1);
        start += profile_cycles(13, ploam ? 12 : 10) + d;
      end
      start += 1000;
    end
    map_send();
    wait_until(base + start);
    final_checks();
    if (bursts_done != 58) fail($sformatf("%0d bursts seen, expected 58", bursts_done));
  endtask

  // RUN: REPORT UPDATES AT THE FULL RATE DURING BURSTS
  task automatic run_reports();
    longint base;
    watchdog_edges = 100000;
    for (int q = 0; q < 2; q++) add_frames(q, 80, 1, 40);
    basic_config(8);
    write_profile(0, 228, 22, 2);
    write_profile(1, 64, 14, 1);
    reg_write(16'h001C, 8'h03);
    lock_counter(0);
    base = early_model.frame * FRAME_CYCLES;
    for (int b = 0; b < 6; b++) begin
      for (int a = 0; a < 36; a++) map_add(2500 + 500 * b, 4, (a < 16) ? a : a + 8, b % 2, 0, 1, a == 0);
      map_add(2500 + 500 * b, 12, 16 + (b % 2), b % 2, 0, 1, 0);
    end
    map_send();
    wait_until(base + 2300);
    for (int i = 0; i < 1800; i++) begin
      report_pending_index.push_back(random.below(64));
      report_pending_value.push_back(random.word());
    end
    wait_until(base + 7000);
    for (int a = 0; a < 64; a++) map_add((a < 32) ? 8000 : 8500, 4, a, 0, 0, 1, a % 32 == 0);
    map_send();
    wait_until(base + 9500);
    final_checks();
  endtask

  // RUN: SHORT ALLOCATIONS ON ALTERNATING QUEUES, SHORTEST PROFILES, BACK-TO-BACK BURSTS
  // Frames for one queue, up to the given number of stored words.
  function automatic void fill_queue(int q, int words, int min_bytes, int max_bytes);
    int total = 0;
    forever begin
      xgem_frame item = make_frame(q, random.range(min_bytes, max_bytes));
      if (total + item.words() + 1 > words) break;
      total += item.words() + 1;
      pending_frames[q].push_back(item);
    end
  endfunction

  // Frames of one, three, five or seven payload words end on a slot boundary, so the refill
  // writes no pad however the queues interleave.
  function automatic void add_even_frames(int q, int count);
    for (int i = 0; i < count; i++) begin
      int payload_words = 1 + 2 * random.below(4);
      pending_frames[q].push_back(make_frame(q, random.range(8 * payload_words - 7, 8 * payload_words)));
    end
  endfunction

  // Allocations of up to 50 words for the payload of one burst, in turn over queues 2 to 7.
  function automatic void stress_allocations(int start, int profile, int payload, ref int next_queue);
    for (int a = 0; payload > 0; a++) begin
      int grant = (payload > 50) ? 50 : payload;
      map_add(start, grant, 16 + next_queue, profile, 0, 0, a == 0);
      next_queue = (next_queue == 7) ? 2 : next_queue + 1;
      payload -= grant;
    end
  endfunction

  task automatic run_stress();
    longint base;
    int start;
    int payload;
    int next_queue = 2;
    int short_profiles[4] = '{2, 1, 3, 4};
    int short_words[4] = '{400, 300, 300, 300};
    logic [31:0] underruns;
    watchdog_edges = 80000;
    gap_percent = 0;
    report_bursts = 1;
    basic_config(8, 1);
    write_profile(0, 228, 22, 1);
    write_profile(1, 1, 22, 0);
    write_profile(2, 5, 22, 1);
    write_profile(3, 6, 22, 2);
    write_profile(4, 9, 22, 0);
    lock_counter(0);
    reg_check(16'h0004);
    base = early_model.frame * FRAME_CYCLES;

    // each queue filled at the full ingress rate without a pause, queues 0 and 1 with 64-byte frames
    for (int q = 0; q < 8; q++) begin
      if (q < 2) fill_queue(q, 480, 64, 64);
      else fill_queue(q, 400, 8, 64);
      wait_ingress(q);
    end
    for (int q = 0; q < 8; q++) add_even_frames(q, 60);

    // 16 allocations of 14 words served in turn by queues 0 and 1 (K = 228, X = 22, one preamble
    // word); every burst starts at the computed end of the one before
    start = early_model.count + 600;
    for (int a = 0; a < 16; a++) map_add(start, 14, 16 + a % 2, 0, 0, 0, a == 0);
    start += profile_cycles(0, 2 + 16 * 14);

    // the same over two codewords
    for (int a = 0; a < 32; a++) map_add(start, 14, 16 + a % 2, 0, 0, 0, a == 0);
    start += profile_cycles(0, 2 + 32 * 14);

    // 48 allocations of 8 to 20 words in turn over all eight queues
    payload = 0;
    for (int a = 0; a < 48; a++) begin
      int grant = random.range(8, 20);
      map_add(start, grant, 16 + a % 8, 0, 0, 0, a == 0);
      payload += grant;
    end
    start += profile_cycles(0, 2 + payload);

    // the shortest codewords at X = 22
    foreach (short_profiles[i]) begin
      stress_allocations(start, short_profiles[i], short_words[i] - 2, next_queue);
      start += profile_cycles(short_profiles[i], short_words[i]);
    end
    map_send();
    wait_until(base + start + 1000);
    final_checks();

    reg_read(16'h0058, underruns);
    if (underruns !== 0) fail($sformatf("LINE_UNDERRUN reads %0d after the stress bursts, expected 0", underruns));
    $display("FIGURE stress_burst_mbps %0.1f", slowest_burst_mbps);
    if (slowest_burst_mbps < 49766.4)
      fail($sformatf("slowest burst at %0.1f Mb/s, below the line rate", slowest_burst_mbps));
    if (bursts_done != 7) fail($sformatf("%0d bursts seen, expected 7", bursts_done));
  endtask

  initial begin
    random = new(seed);
    power_on();
    case (test_name)
      "workload": run_workload();
      "frames": run_frames();
      "maps": run_maps();
      "resets": run_resets();
      "features": run_features();
      "reports": run_reports();
      "offsets": run_offsets();
      "counters": run_counters();
      "long": run_long();
      "collisions": run_collisions();
      "stress": run_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
