diff -ruN a/tb/penichel_model_pkg.sv b/tb/penichel_model_pkg.sv
--- a/tb/penichel_model_pkg.sv
+++ b/tb/penichel_model_pkg.sv
@@ -891,6 +891,37 @@
       return result;
     endfunction
 
+    // Line words of a burst as sent, up to the first one that depends on a report word or on ingress timing;
+    // returns how many are known. A silenced burst is checked against them up to its silence.
+    function int expected_line(expected_burst burst, ref word_t words[$]);
+      scrambler key = new();
+      word_t codeword[$];
+      word_t parity[$];
+      word_t bip = '0;
+      int position = 0;
+      words.delete();
+      for (int i = 0; i < burst.pre; i++) words.push_back(burst.preamble);
+      words.push_back(burst.delimiter);
+      if (!burst.exact) return words.size();
+      while (position < burst.fs.size()) begin
+        int take = burst.fs.size() - position;
+        if (take > burst.k) take = burst.k;
+        codeword.delete();
+        for (int i = 0; i < take; i++) begin
+          word_t value = burst.fs[position];
+          if (burst.report_index[position] >= 0) return words.size();
+          if (burst.report_index[position] == -2) value = bip;
+          bip ^= value;
+          codeword.push_back(value);
+          words.push_back(value ^ key.next_word());
+          position++;
+        end
+        code.parity(codeword, burst.x, parity);
+        foreach (parity[i]) words.push_back(parity[i] ^ key.next_word());
+      end
+      return words.size();
+    endfunction
+
     // Compare one finished burst with its expectation; returns the number of errors.
     // observed_edges holds the edge at which each line word was on phy_data; a report word is read
     // before its place in the FS burst, so no update after that edge can be in it.
diff -ruN a/tb/penichel_utc_tb.sv b/tb/penichel_utc_tb.sv
--- a/tb/penichel_utc_tb.sv
+++ b/tb/penichel_utc_tb.sv
@@ -239,6 +239,39 @@
     reset_low_at_edge = !core_rst_n;
   end
 
+  // TRANSMITTER DISABLE
+  // CTRL[2] as the core sees it. The bench places every CTRL write at its core edge w from the transfer's
+  // start edge, so tx_held is the bit in the cycle before an edge, which decides that edge's PHY outputs.
+  localparam int CTRL_WRITE_EDGES = 10;
+
+  typedef struct {
+    longint at_edge;
+    bit value;
+  } tx_change_t;
+
+  typedef struct {
+    int id;
+    longint start;
+    longint silent_from;
+    int words_seen;
+  } silenced_t;
+
+  tx_change_t tx_changes[$];
+  bit tx_value = 0;
+  bit tx_held = 0;
+  bit tx_scheduled = 0;
+  bit ctrl_write_armed = 0;
+  logic [31:0] ctrl_write_value = '0;
+  longint ctrl_planned_start = -1;
+  longint ctrl_last_change = -1;
+  longint ahb_last_busy = 0;
+  longint model_shift = 0;
+  bit line_silent = 0;
+  longint silent_from = 0;
+  int silent_slots = 0;
+  bit queue_unknown[8];
+  silenced_t silenced_log[$];
+
   function automatic void core_domain_reset();
     early_model.reset();
     late_model.reset();
@@ -252,6 +285,12 @@
     line_queue.delete();
     line_active = 0;
     line_current = null;
+    line_silent = 0;
+    tx_changes.delete();
+    tx_value = 0;
+    tx_held = 0;
+    tx_scheduled = 0;
+    foreach (queue_unknown[q]) queue_unknown[q] = 0;
     sending = null;
     sending_word = 0;
     bwm_pending.delete();
@@ -322,12 +361,112 @@
     line_current = null;
   endfunction
 
+  // Edge of the first word of the next burst, or -1 while its fire is not known.
+  function automatic longint head_start_edge();
+    expected_burst head;
+    if (line_queue.size() == 0) return -1;
+    head = line_queue[0];
+    if (!head.fired[0] || !head.fired[1] || head.fire_edge[0] != head.fire_edge[1]) return -1;
+    if (last_word_edge >= head.fire_edge[0] + FIRE_LATENCY) return last_word_edge + 1;
+    return head.fire_edge[0] + FIRE_LATENCY;
+  endfunction
+
+  // The burst that the engine and the counters see at this edge, silenced or not.
+  function automatic bit silent_line_busy(longint at_edge);
+    if (line_active) return line_silent || tx_held;
+    return tx_held && head_start_edge() == at_edge;
+  endfunction
+
+  // A silenced burst is checked up to its last visible word, and its queues advance as predicted. One whose
+  // fragments depend on ingress timing leaves its queues unknown until the next core reset.
+  function automatic void finish_silent(longint at_edge);
+    word_t expected[$];
+    int known = framer.expected_line(line_current, expected);
+    silenced_t entry;
+    if (burst_holes > 0 && !allow_holes)
+      fail($sformatf("burst %0d: %0d holes on the line, the first before word %0d", line_current.plan.id, burst_holes,
+                     first_hole));
+    foreach (line_words[i]) begin
+      if (i < known && line_words[i] !== expected[i])
+        fail($sformatf("burst %0d: line word %0d is %h before the silence, expected %h", line_current.plan.id, i,
+                       line_words[i], expected[i]));
+    end
+    for (int q = 0; q < 8; q++) begin
+      if (!line_current.touched[q]) continue;
+      if (line_current.exact) begin
+        framer.advance_line(q, line_current.post_frame[q], line_current.post_sent[q]);
+      end else begin
+        queue_unknown[q] = 1;
+        framer.queues[q].uncertain--;
+      end
+    end
+    entry.id = line_current.plan.id;
+    entry.start = line_start;
+    entry.silent_from = silent_from;
+    entry.words_seen = line_words.size();
+    silenced_log.push_back(entry);
+    if (trace)
+      $display("TRACE @%0d silenced burst %0d ends, first word at %0d, silent from %0d after %0d words", at_edge,
+               entry.id, line_start, silent_from, entry.words_seen);
+    bursts_done++;
+    last_word_edge = at_edge;
+    void'(by_id.delete(line_current.plan.id));
+    line_active = 0;
+    line_current = null;
+    line_silent = 0;
+  endfunction
+
+  function automatic void begin_burst(longint at_edge, bit silent);
+    line_current = line_queue.pop_front();
+    for (int q = 0; q < 8; q++)
+      if (line_current.touched[q] && queue_unknown[q])
+        fail($sformatf("bench scenario: burst %0d reads queue %0d, which a silenced burst left unknown",
+                       line_current.plan.id, q));
+    line_current.started = 1;
+    line_active = 1;
+    line_silent = silent;
+    silent_from = at_edge;
+    silent_slots = 0;
+    line_start = at_edge;
+    line_words.delete();
+    line_edges.delete();
+    line_cycle_valid.delete();
+    burst_holes = 0;
+  endfunction
+
+  // Slots of a silenced burst carry its words in order. Its holes are not seen, so the bench silences no
+  // burst where holes are allowed.
+  function automatic void silent_edge(longint at_edge, bit slot);
+    if (phy_valid !== 1'b0 || phy_burst_en !== 1'b0 || phy_data !== 64'h0)
+      fail($sformatf("burst %0d: silenced from edge %0d, yet valid %b, burst_en %b, data %h", line_current.plan.id,
+                     silent_from, phy_valid, phy_burst_en, phy_data));
+    if (allow_holes) fail($sformatf("bench scenario: burst %0d silenced where holes are allowed", line_current.plan.id));
+    if (slot) silent_slots++;
+    if (line_words.size() + silent_slots == line_current.line_words) finish_silent(at_edge);
+  endfunction
+
   function automatic void line_monitor(longint at_edge);
     int phase;
     bit slot;
     if (!phy_valid && phy_data !== 64'h0) fail($sformatf("phy_data %h while phy_valid is low", phy_data));
+    if (tx_held && (phy_valid !== 1'b0 || phy_burst_en !== 1'b0 || phy_data !== 64'h0))
+      fail($sformatf("valid %b, burst_en %b, data %h while tx_disable is set since edge %0d", phy_valid, phy_burst_en,
+                     phy_data, ctrl_last_change));
     if (phy_valid !== 1'b1 && phy_burst_en !== 1'b1) unexpected_burst = 0;
+    if (line_active && line_silent) begin
+      phase = int'((at_edge - line_start) % 9);
+      silent_edge(at_edge, phase != 4 && phase != 8);
+      return;
+    end
     if (!line_active) begin
+      longint due = head_start_edge();
+      if (tx_held && due == at_edge) begin
+        // whole burst silenced: the bit was set in the cycle before its first word
+        if (due != line_queue[0].fire_edge[0] + FIRE_LATENCY) busy_starts++;
+        begin_burst(at_edge, 1);
+        silent_edge(at_edge, 1);
+        return;
+      end
       if (phy_valid === 1'b1 || phy_burst_en === 1'b1) begin
         if (line_queue.size() == 0) begin
           if (!unexpected_burst)
@@ -336,7 +475,7 @@
           unexpected_burst = 1;
           return;
         end
-        line_current = line_queue.pop_front();
+        line_current = line_queue[0];
         if (!line_current.fired[0] && !line_current.fired[1])
           fail($sformatf("burst %0d on the line before its start time was reached", line_current.plan.id));
         else if (!line_current.fired[0] || !line_current.fired[1] ||
@@ -361,15 +500,9 @@
         if (phy_burst_en !== 1'b1 || phy_valid !== 1'b1)
           fail($sformatf("burst %0d: first word with valid %b, burst_en %b", line_current.plan.id, phy_valid,
                          phy_burst_en));
-        line_current.started = 1;
+        begin_burst(at_edge, 0);
         if (trace) $display("TRACE @%0d line start burst %0d, %0d words, exact %b", at_edge, line_current.plan.id,
                             line_current.line_words, line_current.exact);
-        line_active = 1;
-        line_start = at_edge;
-        line_words.delete();
-        line_edges.delete();
-        line_cycle_valid.delete();
-        burst_holes = 0;
       end else begin
         if (line_queue.size() > 0) begin
           expected_burst head = line_queue[0];
@@ -386,6 +519,13 @@
     end
     phase = int'((at_edge - line_start) % 9);
     slot = (phase != 4 && phase != 8);
+    if (tx_held) begin
+      // set in the middle of the burst: silent from this edge to its end
+      line_silent = 1;
+      silent_from = at_edge;
+      silent_edge(at_edge, slot);
+      return;
+    end
     if (phy_burst_en !== 1'b1) fail($sformatf("burst %0d: burst_en low inside the burst", line_current.plan.id));
     if (phy_valid === 1'b1 && !slot)
       fail($sformatf("burst %0d: phy_valid in idle phase %0d", line_current.plan.id, phase));
@@ -429,6 +569,15 @@
     longint at_edge = edge_count;
     bit in_reset = reset_low_at_edge || reset_low_previous;
     bit accepted;
+    bit line_busy;
+
+    // CTRL[2] in the cycle before this edge, then its value after it
+    tx_held = tx_value;
+    while (tx_changes.size() > 0 && tx_changes[0].at_edge <= at_edge) begin
+      tx_change_t change = tx_changes.pop_front();
+      if (change.value != tx_value) ctrl_last_change = change.at_edge;
+      tx_value = change.value;
+    end
 
     // through bus, no reset
     if (tbus_filled >= 3 && tbus_out !== tbus_history[2])
@@ -452,11 +601,13 @@
       return;
     end
 
-    // models step with what was captured at this at_edge
+    // models step with what was captured at this at_edge; a silenced burst holds the line as if it were sent
+    line_busy = phy_burst_en === 1'b1 || silent_line_busy(at_edge);
     early_model.step(at_edge, drove_strobe, drove_bwm_valid, drove_bwm_index, drove_bwm_record, drove_bwm_last,
-                     phy_burst_en === 1'b1);
+                     line_busy);
     late_model.step(at_edge, drove_strobe, drove_bwm_valid, drove_bwm_index, drove_bwm_record, drove_bwm_last,
-                    phy_burst_en === 1'b1);
+                    line_busy);
+    model_shift = early_model.now() - at_edge;
     if (trace && (early_model.offset != 0 || early_model.increment != 1))
       $display("TRACE @%0d model 0 count %0d offset %0d increment %0d waiting %b line %b", at_edge,
                early_model.count, early_model.offset, early_model.increment, early_model.waiting != null,
@@ -591,7 +742,8 @@
       queue_state state = framer.queues[q];
       longint stored_low;
       longint stored_high;
-      bit busy = (sending != null && sending.queue == q) || at_edge < last_accept_edge[q] + 32 || state.uncertain > 0;
+      bit busy = (sending != null && sending.queue == q) || at_edge < last_accept_edge[q] + 32 || state.uncertain > 0 ||
+                 queue_unknown[q];
       foreach (line_queue[i]) if (line_queue[i].touched[q]) busy = 1;
       if (line_current != null && line_current.touched[q]) busy = 1;
       if (busy) continue;
@@ -656,6 +808,17 @@
       ahb_start_edge = ahb_edges_since_low;
       ahb_start_at = $realtime;
     end
+    if (start && ctrl_write_armed && hwrite && haddr == 16'h0004) begin
+      ctrl_write_armed = 0;
+      if (ctrl_write_value[2] != tx_scheduled && (first_reset_edge || ahb_edges_since_low < 10 ||
+          hclk_edges - ahb_last_busy < 3 || edge_count < reset_release_edge + 20))
+        fail("bench: CTRL write of tx_disable starts while the bridge may still be busy or in reset");
+      tx_scheduled = ctrl_write_value[2];
+      if (ctrl_planned_start >= 0 && edge_count != ctrl_planned_start)
+        fail($sformatf("bench: CTRL write starts after core edge %0d, planned %0d", edge_count, ctrl_planned_start));
+      ctrl_planned_start = -1;
+      tx_changes.push_back('{edge_count + CTRL_WRITE_EDGES, ctrl_write_value[2]});
+    end
     if (start) -> ahb_started;
   end
 
@@ -691,6 +854,7 @@
       fail("AHB outputs unknown during a transfer");
     end
     ahb_ready_mid = hreadyout;
+    if (hreadyout !== 1'b1) ahb_last_busy = hclk_edges;
   end
 
   // AHB MASTER
@@ -779,7 +943,7 @@
 
   function automatic logic [31:0] expected_read(logic [15:0] address);
     if (address == 16'h0000) return 32'h5054_0001;
-    if (address == 16'h0004) return reg_ctrl & 3;
+    if (address == 16'h0004) return reg_ctrl & 7;
     if (address == 16'h0008) return reg_onu & 10'h3FF;
     if (address == 16'h000C) return reg_eqd;
     if (address == 16'h0010)
@@ -801,7 +965,7 @@
   function automatic void apply_write(logic [15:0] address, logic [31:0] data);
     case (address)
       16'h0004: begin
-        reg_ctrl = data & 3;
+        reg_ctrl = data & 7;
         early_model.engine_en = data[0];
         late_model.engine_en = data[0];
       end
@@ -888,6 +1052,10 @@
   endtask
 
   function automatic void before_access(ahb_request_t request);
+    if (request.write && request.address == 16'h0004) begin
+      ctrl_write_armed = 1;
+      ctrl_write_value = request.data;
+    end
     if (request.kind == KIND_WRITE && request.address == 16'h000C && !write_refused(request.address, request.data))
       early_model.eqd_write(edge_count + 1, request.data);
   endfunction
@@ -963,6 +1131,65 @@
     wait_edges(40);
   endtask
 
+  // TIMED CTRL WRITES
+  // With the bridge idle, the slave raises its request at the second hclk edge after the start edge, five
+  // core edges later. The request crosses two core_clk flops, loads the command register and the decode
+  // register, and CTRL takes the new value at the next edge, so w is the tenth core edge after the start
+  // edge. The hclk edges sit at fixed points of the core period, so only some core edges can be w.
+  function automatic longint hclk_start_edge(longint k);
+    return longint'($floor(2.12 + 2.5 * k));
+  endfunction
+
+  function automatic bit ctrl_edge_reachable(longint w);
+    longint k = longint'($floor((w - CTRL_WRITE_EDGES - 2.12) / 2.5));
+    return hclk_start_edge(k) == w - CTRL_WRITE_EDGES || hclk_start_edge(k + 1) == w - CTRL_WRITE_EDGES;
+  endfunction
+
+  // The address phase goes out in the hclk low half before the start edge. Without exact, the write takes
+  // the first reachable edge from w on.
+  task automatic ctrl_write_at(logic [31:0] value, longint w, bit exact = 1);
+    ahb_result_t result;
+    logic [31:0] ignored;
+    longint next_edge;
+    if (ahb_requests.size() != 0 || ahb_done != ahb_issued) fail("bench: bus busy before a timed CTRL write");
+    forever begin
+      @(negedge hclk);
+      next_edge = longint'($floor($realtime / period_ns + 1.75));
+      if (next_edge == w - CTRL_WRITE_EDGES || (!exact && next_edge > w - CTRL_WRITE_EDGES)) break;
+      if (next_edge > w - CTRL_WRITE_EDGES) begin
+        fail($sformatf("bench: no hclk edge puts a CTRL write at core edge %0d", w));
+        break;
+      end
+    end
+    ctrl_planned_start = next_edge;
+    ahb_call(KIND_WRITE, 1, 16'h0004, value, 3'b010, 1, result, ignored);
+  endtask
+
+  // First word of a burst that starts at time_abs, with the counter running one a cycle.
+  function automatic longint first_word_edge(longint time_abs);
+    if (early_model.offset != 0 || early_model.pendings.size() > 0) fail("bench: an offset moves the first word");
+    return time_abs - model_shift + FIRE_LATENCY;
+  endfunction
+
+  // Start time, moved by up to four cycles, at which the core edge d after the first word can be w.
+  function automatic longint aligned_start(longint time_abs, int d);
+    for (int shift = 0; shift < 5; shift++)
+      if (ctrl_edge_reachable(first_word_edge(time_abs + shift) + d)) return time_abs + shift;
+    fail("bench: no aligned start");
+    return time_abs;
+  endfunction
+
+  function automatic void expect_silenced(int index, int id, longint silent_after, int words_seen);
+    if (index >= silenced_log.size()) begin
+      fail($sformatf("burst %0d was not silenced", id));
+    end else if (silenced_log[index].id != id || silenced_log[index].silent_from - silenced_log[index].start != silent_after ||
+                 silenced_log[index].words_seen != words_seen) begin
+      fail($sformatf("silenced burst %0d: silent %0d edges after its first word with %0d words sent, expected burst %0d, %0d edges and %0d words",
+                     silenced_log[index].id, silenced_log[index].silent_from - silenced_log[index].start,
+                     silenced_log[index].words_seen, id, silent_after, words_seen));
+    end
+  endfunction
+
   alloc_record map_staging[$];
 
   function automatic void map_add(int start, int grant, int alloc_id, int profile, bit ploam = 0, bit report = 0,
@@ -1897,8 +2124,10 @@
     if (ahb_first_edge_drops == 0) fail("bench: no write sampled at the first edge of an hclk reset");
 
     // core reset while bursts run, across a chain of accesses
+    // with tx_disable set, so that the reset also clears it
     wait_until(early_model.frame * FRAME_CYCLES + 13000);
     while (!line_active) @(negedge core_clk);
+    reg_write(16'h0004, 32'h7);
     #(0.3 * period_ns);
     chain_across_core_reset(24, 60.0, 83.0);
 
@@ -1973,6 +2202,14 @@
     check_counters();
     send_enable = '{default: 0};
 
+    // tx_disable reads back and keeps its value through an hclk reset; the core resets below clear it
+    reg_write(16'h0004, 32'h7);
+    reg_check(16'h0004);
+    repeat (6) @(negedge hclk);
+    hclk_reset_pulse(3);
+    repeat (12) @(negedge hclk);
+    reg_check(16'h0004);
+
     // short core reset at every phase of a write handshake: a write whose start edge comes after the fall
     // is served, and one answered with ERROR is never carried out
     for (int k = 0; k < 24; k++) begin
@@ -2008,12 +2245,103 @@
       else if (data === value && result == AHB_OKAY) apply_write(16'h0008, value);
     end
 
+    reg_check(16'h0004);
+
     // a read word with its top bits set, which no other register returns
     reg_write(16'h0018, 32'hA55A_C33C);
     reg_check(16'h0018);
     final_checks();
   endtask
 
+  // TRANSMITTER DISABLE CASES
+  // Bursts of idle fill 500 cycles apart, each met by a set or a clear of CTRL[2] at a chosen edge. The line
+  // monitor applies the rule at every edge; the silenced bursts are then matched one by one.
+  task automatic transmitter_disable_cases();
+    localparam int COUNT = 12;
+    int profile[COUNT] = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 2, 2};
+    int exact_at[COUNT];
+    longint start[COUNT];
+    longint first[COUNT];
+    longint base = early_model.frame * FRAME_CYCLES;
+    int logged = silenced_log.size();
+    int length;
+    int table_seq;
+    longint at;
+    write_profile(4, 16, 22, 6);
+    length = profile_cycles(4, 22);
+    exact_at = '{0, 2, 3, 20, length - 2, length - 1, 30, 0, 0, 0, -1, 0};
+    at = early_model.now() + 400;
+    foreach (start[i]) begin
+      start[i] = aligned_start(at + 500 * i, exact_at[i]);
+      first[i] = first_word_edge(start[i]);
+      map_add(int'(start[i] - base), (profile[i] == 2) ? 1 : 20, 99, profile[i]);
+    end
+    map_send();
+    table_seq = early_model.table_seq - 1;
+
+    // set before a burst, read back, cleared in the gap
+    ctrl_write_at(32'h7, first[0] - 150, 0);
+    reg_check(16'h0004);
+    ctrl_write_at(32'h3, first[0] + length + 60, 0);
+
+    // set in the preamble, at the first empty slot, in the data, at the last word and just after it
+    for (int i = 1; i <= 5; i++) begin
+      ctrl_write_at(32'h7, first[i] + exact_at[i]);
+      ctrl_write_at(32'h3, first[i] + length + 60, 0);
+    end
+
+    // clear in the middle of a silenced burst, then the next burst
+    ctrl_write_at(32'h7, first[6] - 150, 0);
+    ctrl_write_at(32'h3, first[6] + exact_at[6]);
+
+    // clear at the first word of a burst, and one edge before it (preamble count 0)
+    ctrl_write_at(32'h7, first[7] + length + 60, 0);
+    ctrl_write_at(32'h3, first[8] + exact_at[8]);
+    ctrl_write_at(32'h7, first[9] + length + 60, 0);
+    ctrl_write_at(32'h3, first[10] + exact_at[10]);
+
+    // set at the first word: that word is still sent
+    ctrl_write_at(32'h7, first[11] + exact_at[11]);
+    ctrl_write_at(32'h3, first[11] + length + 60, 0);
+    wait_line_idle();
+    expect_silenced(logged, 256 * table_seq, 0, 0);
+    expect_silenced(logged + 1, 256 * table_seq + 1, 3, 3);
+    expect_silenced(logged + 2, 256 * table_seq + 2, 4, 4);
+    expect_silenced(logged + 3, 256 * table_seq + 3, 21, 17);
+    expect_silenced(logged + 4, 256 * table_seq + 4, length - 1, 68);
+    expect_silenced(logged + 5, 256 * table_seq + 6, 0, 0);
+    expect_silenced(logged + 6, 256 * table_seq + 8, 0, 0);
+    expect_silenced(logged + 7, 256 * table_seq + 11, 1, 1);
+    if (silenced_log.size() != logged + 8)
+      fail($sformatf("%0d bursts silenced, expected 8", silenced_log.size() - logged));
+    check_counters();
+
+    // One write clears engine_en and sets tx_disable between a hand-over and its fire: that burst is
+    // silent whole and the rest of its table is dropped. Then both bits set at once silence the new map.
+    logged = silenced_log.size();
+    at = early_model.now() + 400;
+    map_add(int'(at - base), 20, 99, 4);
+    map_add(int'(at + 1500 - base), 20, 99, 4);
+    map_send();
+    table_seq = early_model.table_seq - 1;
+    ctrl_write_at(32'h6, first_word_edge(at) - 40, 0);
+    reg_check(16'h0004);
+    wait_line_idle();
+    reg_write(16'h0004, 32'h2);
+    ctrl_write_at(32'h7, edge_count + 40, 0);
+    at = early_model.now() + 400;
+    for (int i = 0; i < 3; i++) map_add(int'(at + 500 * i - base), 20, 99, 4);
+    map_send();
+    ctrl_write_at(32'h3, first_word_edge(at + 500) + length + 60, 0);
+    wait_line_idle();
+    expect_silenced(logged, 256 * table_seq, 0, 0);
+    expect_silenced(logged + 1, 256 * (table_seq + 1), 0, 0);
+    expect_silenced(logged + 2, 256 * (table_seq + 1) + 1, 0, 0);
+    if (silenced_log.size() != logged + 3)
+      fail($sformatf("%0d bursts silenced by the joint writes, expected 3", silenced_log.size() - logged));
+    check_counters();
+  endtask
+
   // RUN: PLOAM, IDLE FILL, SHORTENING, REGISTER ERRORS, COUNTERS, LONG FRAMES
   task automatic run_features();
     ahb_result_t result;
@@ -2117,6 +2445,7 @@
     wait_until(base + 19500);
     final_checks();
     reg_check(16'h0010);
+    transmitter_disable_cases();
 
     // 16-byte SDUs into slowly filled queues, below the smallest SDU of the interface: one every
     // 200 cycles into queue 3 for a grant of 100 words, then three queues for five codewords
@@ -2650,6 +2979,7 @@
     write_profile(3, 6, 22, 2);
     write_profile(4, 9, 22, 0);
     lock_counter(0);
+    reg_check(16'h0004);
     base = early_model.frame * FRAME_CYCLES;
 
     // each queue filled at the full ingress rate without a pause, queues 0 and 1 with 64-byte frames
diff -ruN a/tb/unit/ahb_regs_tb.sv b/tb/unit/ahb_regs_tb.sv
--- a/tb/unit/ahb_regs_tb.sv
+++ b/tb/unit/ahb_regs_tb.sv
@@ -68,6 +68,7 @@
   logic [7:0]   ploam_clear;
   logic         cfg_engine_en;
   logic         cfg_encoder_en;
+  logic         cfg_tx_disable_next;
   logic [9:0]   cfg_onu_id;
   logic [16:0]  cfg_eqd;
   logic         cfg_eqd_write;
@@ -107,6 +108,7 @@
     .hrdata               (hrdata[0]),
     .cfg_engine_en        (cfg_engine_en),
     .cfg_encoder_en       (cfg_encoder_en),
+    .cfg_tx_disable_next  (cfg_tx_disable_next),
     .cfg_onu_id           (cfg_onu_id),
     .cfg_eqd              (cfg_eqd),
     .cfg_eqd_write        (cfg_eqd_write),
@@ -165,6 +167,7 @@
     .hrdata               (hrdata[1]),
     .cfg_engine_en        (),
     .cfg_encoder_en       (single_encoder_en),
+    .cfg_tx_disable_next  (),
     .cfg_onu_id           (),
     .cfg_eqd              (),
     .cfg_eqd_write        (),
@@ -459,7 +462,7 @@
   localparam logic [15:0] A_PATTERN = 16'h2000;
   localparam logic [15:0] A_MATRIX = 16'h3000;
 
-  logic [1:0]  m_ctrl;
+  logic [2:0]  m_ctrl;
   logic [9:0]  m_onu;
   logic [16:0] m_eqd;
   logic [63:0] m_qmap;
@@ -509,8 +512,8 @@
           error = write;
         end
         A_CTRL: begin
-          rdata = {30'd0, m_ctrl};
-          if (write) m_ctrl = data[1:0];
+          rdata = {29'd0, m_ctrl};
+          if (write) m_ctrl = data[2:0];
         end
         A_ONU_ID: begin
           rdata = {22'd0, m_onu};
@@ -578,7 +581,7 @@
 
   task automatic check_outputs(input string where);
     bit bad = 1'b0;
-    if ({cfg_encoder_en, cfg_engine_en} !== m_ctrl) bad = 1'b1;
+    if ({cfg_tx_disable_next, cfg_encoder_en, cfg_engine_en} !== m_ctrl) bad = 1'b1;
     if (cfg_onu_id !== m_onu || cfg_eqd !== m_eqd || cfg_qmap !== m_qmap || cfg_qen !== m_qen) bad = 1'b1;
     if (cfg_ploam_ready !== m_ready) bad = 1'b1;
     for (int p = 0; p < 16; p++) begin
diff -ruN a/tb/unit/output_stage_tb.sv b/tb/unit/output_stage_tb.sv
--- a/tb/unit/output_stage_tb.sv
+++ b/tb/unit/output_stage_tb.sv
@@ -47,6 +47,7 @@
     .phy_data         (phy_data),
     .phy_valid        (phy_valid),
     .phy_burst_en     (phy_burst_en),
+    .tx_disable_next  (1'b0),
     .line_busy        (line_busy),
     .ev_line_underrun (ev_line_underrun),
     .ev_burst_sent    (ev_burst_sent)
