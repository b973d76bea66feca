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

  // RESET TRACKING
  bit reset_low_at_edge = 1;
  bit reset_low_previous = 1;
  longint reset_release_edge = 0;

  always @(posedge core_clk) begin
    reset_low_previous = reset_low_at_edge;
    reset_low_at_edge = !core_rst_n;
  end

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

  function automatic void line_monitor(longint at_edge);
    int phase;
    bit slot;
    if (!phy_valid && phy_data !== 64'h0) fail($sformatf("phy_data %h while phy_valid is low", phy_data));
    if (!line_active) begin
      if (phy_valid === 1'b1 || phy_burst_en === 1'b1) begin
        if (line_queue.size() == 0) begin
          fail($sformatf("burst on the line with none expected (valid %b, burst_en %b)", phy_valid,
                         phy_burst_en));
          return;
        end
        line_current = line_queue.pop_front();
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
        line_current.started = 1;
        if (trace) $display("TRACE @%0d line start burst %0d, %0d words, exact %b", at_edge, line_current.plan.id,
                            line_current.line_words, line_current.exact);
        line_active = 1;
        line_start = at_edge;
        line_words.delete();
        line_edges.delete();
        line_cycle_valid.delete();
        burst_holes = 0;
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

    // models step with what was captured at this at_edge
    early_model.step(at_edge, drove_strobe, drove_bwm_valid, drove_bwm_index, drove_bwm_record, drove_bwm_last,
                     phy_burst_en === 1'b1);
    late_model.step(at_edge, drove_strobe, drove_bwm_valid, drove_bwm_index, drove_bwm_record, drove_bwm_last,
                    phy_burst_en === 1'b1);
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
      bit busy = (sending != null && sending.queue == q) || at_edge < last_accept_edge[q] + 32 || state.uncertain > 0;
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
  bit ahb_ready_mid = 1;
  bit ahb_accept = 0;
  bit ahb_in_data = 0;
  bit ahb_error_first = 0;
  int ahb_reset_cycles = 0;

  always @(posedge hclk) ahb_accept = hsel && htrans[1] && ahb_ready_mid && hresetn;

  always @(negedge hclk) begin
    if (!hresetn) begin
      ahb_reset_cycles++;
      if (ahb_reset_cycles > 2 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
        fail($sformatf("AHB outputs %b/%b/%h during hclk reset", hreadyout, hresp, hrdata));
      ahb_in_data = 0;
      ahb_error_first = 0;
    end else begin
      ahb_reset_cycles = 0;
      if (ahb_accept) ahb_in_data = 1;
      if (!ahb_in_data) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB hreadyout %b hresp %b with no transfer", hreadyout, hresp));
      end else if (ahb_error_first) begin
        if (hresp !== 1'b1 || hreadyout !== 1'b1) fail("AHB ERROR response missing its second cycle");
        ahb_in_data = 0;
        ahb_error_first = 0;
      end else if (hresp === 1'b1 && hreadyout === 1'b0) begin
        ahb_error_first = 1;
      end else if (hresp === 1'b1) begin
        fail("AHB ERROR response without its first cycle");
        ahb_in_data = 0;
      end else if (hreadyout === 1'b1) begin
        ahb_in_data = 0;
      end else if (hreadyout !== 1'b0 || hresp !== 1'b0) begin
        fail("AHB outputs unknown during a transfer");
      end
    end
    ahb_ready_mid = hreadyout;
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
    if (address == 16'h0004) return reg_ctrl & 3;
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
        reg_ctrl = data & 3;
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
    final_checks();
    if (early_model.table_stale != 2 || early_model.map_overrun != 1 || early_model.drop_late != 3 ||
        early_model.drop_overlap != 1)
      fail($sformatf("bench: map scenario gave drops late %0d overlap %0d stale %0d overrun %0d in the model",
                     early_model.drop_late, early_model.drop_overlap, early_model.table_stale, early_model.map_overrun));
  endtask

  // RUN: RESETS IN TRAFFIC AND AT EVERY PHASE OF THE BRIDGE HANDSHAKE
  task automatic hclk_reset_pulse(int cycles);
    @(negedge hclk);
    #(0.2 * period_ns);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    #(0.2 * period_ns);
    hresetn = 1'b1;
  endtask

  // A read sampled at the given hclk edge after hresetn rises: ERROR at the first two, served from the third.
  task automatic first_access_check(logic [15:0] address, int edge_number);
    ahb_result_t result;
    logic [31:0] data;
    repeat (edge_number - 1) @(negedge hclk);
    ahb_transfer(0, address, 0, 3'b010, result, data, 1);
    if (edge_number <= 2 && result != AHB_ERROR)
      fail($sformatf("read at hclk edge %0d after hresetn rose got %s", edge_number, result.name()));
    if (edge_number > 2 && result != AHB_OKAY)
      fail($sformatf("read at hclk edge %0d after hresetn rose got %s", edge_number, result.name()));
    if (result == AHB_OKAY && data !== expected_read(address))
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

  task automatic run_resets();
    ahb_result_t result;
    logic [31:0] data;
    watchdog_edges = 150000;
    for (int q = 0; q < 4; q++) add_frames(q, 400, 1, 64);
    resets_config();
    lock_counter(0);
    traffic_map(early_model.count + 500, 16, 1200);

    // hclk reset while bursts run
    wait_until(early_model.frame * FRAME_CYCLES + 2800);
    while (!line_active) @(negedge core_clk);
    hclk_reset_pulse(6);
    first_access_check(16'h0014, 1);
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      repeat (6) @(negedge hclk);
      hclk_reset_pulse(3);
      first_access_check(16'h0014, edge_number);
    end
    reg_check(16'h0008);

    // hclk reset at every phase of a write handshake
    for (int k = 0; k < 24; k++) begin
      logic [31:0] value = 32'h3000_0000 + k * 32'h0101_0101 + 32'h0102_0304;
      logic [31:0] previous = {8'(reg_qmap[7]), 8'(reg_qmap[6]), 8'(reg_qmap[5]), 8'(reg_qmap[4])};
      fork
        ahb_transfer(1, 16'h0018, value, 3'b010, result, data);
        begin
          repeat (k) @(negedge hclk);
          hclk_reset_pulse(3);
        end
      join
      // this read is sampled at the second hclk edge after the release
      ahb_transfer(0, 16'h0018, 0, 3'b010, result, data);
      if (result != AHB_ERROR) fail($sformatf("read at the second hclk edge after an hclk reset at phase %0d got %s", k, result.name()));
      repeat (4) @(negedge hclk);
      ahb_transfer(0, 16'h0018, 0, 3'b010, result, data);
      if (result != AHB_OKAY) fail($sformatf("read after hclk reset at phase %0d got %s", k, result.name()));
      else if (data !== value && data !== previous)
        fail($sformatf("hclk reset at phase %0d left QMAP_HI %h (old %h, written %h)", k, data, previous, value));
      else if (data === value) apply_write(16'h0018, value);
      reg_check(16'h0014);
      reg_check(16'h001C);
      reg_check(16'h0008);
      reg_check(16'h000C);
    end


    // core reset while bursts run
    wait_until(early_model.frame * FRAME_CYCLES + 13000);
    while (!line_active) @(negedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    wait_edges(30);
    ahb_transfer(0, 16'h0008, 0, 3'b010, result, data);
    if (result != AHB_ERROR) fail("access during core reset not answered with ERROR");
    ahb_transfer(1, 16'h0008, 32'h155, 3'b010, result, data);
    if (result != AHB_ERROR) fail("write during core reset not answered with ERROR");
    wait_edges(40);
    @(negedge hclk);
    #(0.4 * period_ns);
    core_rst_n = 1'b1;
    ahb_transfer(1, 16'h0008, 32'h2AA, 3'b010, result, data, 1);
    wait_edges(20);
    if (result == AHB_OKAY) apply_write(16'h0008, 32'h2AA);
    reg_check(16'h0008);
    reg_check(16'h0004);

    // traffic again after the core reset
    resets_config();
    lock_counter(0);
    traffic_map(early_model.count + 800, 4, 1500);
    wait_until(early_model.frame * FRAME_CYCLES + 7800);
    wait_line_idle();
    check_counters();
    send_enable = '{default: 0};

    // short core reset at every phase of a write handshake
    for (int k = 0; k < 24; k++) begin
      logic [31:0] value = 32'h100 + 7 * k;
      fork
        ahb_transfer(1, 16'h0008, value, 3'b010, result, data);
        begin
          repeat (k) @(negedge hclk);
          #(0.3 * period_ns);
          core_rst_n = 1'b0;
          #(2.0 * period_ns);
          core_rst_n = 1'b1;
        end
      join
      wait_edges(40);
      ahb_transfer(0, 16'h0008, 0, 3'b010, result, data);
      if (result != AHB_OKAY) fail($sformatf("read after core reset at phase %0d got %s", k, result.name()));
      else if (data !== 0 && data !== value)
        fail($sformatf("core reset at phase %0d left ONU_ID %h", k, data));
      else if (data === value && result == AHB_OKAY) apply_write(16'h0008, value);
    end
    final_checks();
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

    // the burst after two close ones is evaluated at the first one's fire, 70 cycles before its start
    write_profile(2, 228, 22, 0);
    start = 60000;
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
    start = 64000;
    for (int a = 0; a < 120; a++) map_add(start, 4, 16 + a % 2, 0, 0, 0, a == 0);
    map_add(start + profile_cycles(0, 2 + 480), 20, 98, 1);
    map_send();
    allow_holes = 1;
    wait_until(base + start + 4000);
    wait_line_idle();
    allow_holes = 0;
    $display("NOTE: %0d holes on the line, %0d bursts started on a busy line", line_holes, busy_starts);
    final_checks();
    if (bursts_done != 25) fail($sformatf("%0d bursts seen, expected 25", bursts_done));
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
