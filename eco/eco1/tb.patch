--- a/tb/penichel_model_pkg.sv
+++ b/tb/penichel_model_pkg.sv
@@ -4,6 +4,8 @@
   localparam int HALF_FRAME = 62500;
   localparam int LEAD_CYCLES = 64;
   localparam int LATE_LIMIT = 80;
+  localparam int RECORD_READ_CYCLES = 4;
+  localparam int FIRST_BURST_CLOSE = 22;
   localparam int OFFSET_TOLERANCE = 8;
   localparam int FIRE_LATENCY = 4;
   localparam int INFO_WORDS = 228;
@@ -218,6 +220,8 @@
   class map_table;
     int seq;
     int tag;
+    longint closed_at;
+    bit steady;                          // closed with no offset pending
     alloc_record records[$];
   endclass
 
@@ -269,6 +273,7 @@
     map_table closed[$];
     map_table current;
     longint current_base;
+    bit current_untouched;
     int record_pointer;
     burst_plan candidate;
     burst_plan waiting;
@@ -276,6 +281,7 @@
     bit have_previous;
     longint previous_end;
     int table_seq;
+    longint last_closed_at;
 
     bit writing;
     bit ignoring;
@@ -311,6 +317,7 @@
       pendings.delete();
       closed.delete();
       current = null;
+      current_untouched = 0;
       candidate = null;
       waiting = null;
       burst_waiting = 0;
@@ -396,6 +403,9 @@
         if (writing) begin
           building.tag = raw;
           building.seq = table_seq++;
+          building.closed_at = now();
+          last_closed_at = building.closed_at;
+          building.steady = (offset == 0 && pendings.size() == 0);
           if (engine_en && locked) closed.push_back(building);
           building = null;
         end
@@ -505,6 +515,7 @@
             end
             current = taken;
             current_base = frame + distance;
+            current_untouched = 1;
             record_pointer = 0;
           end
           if (record_pointer >= current.records.size()) begin
@@ -536,11 +547,18 @@
               profile_pre[burst.profile], burst.fs_words_planned,
               (profile_k[burst.profile] > 0) ? profile_k[burst.profile] : 1,
               profile_x[burst.profile]));
-          if (burst.start_abs - time_now < LATE_LIMIT) begin
+          // The engine reads every record of a burst before its hand-over, so the first burst of a map needs
+          // the map closed 4n + 22 cycles ahead for n allocations, or it is dropped late. The model applies
+          // this only where no offset was pending at the close, so that the distance is fixed.
+          if (burst.start_abs - time_now < LATE_LIMIT ||
+              (current_untouched && current.steady &&
+               burst.start_abs - current.closed_at < RECORD_READ_CYCLES * burst.records.size() + FIRST_BURST_CLOSE)) begin
+            current_untouched = 0;
             drop_late++;
             note(EV_DROP_LATE, burst, at_edge);
             continue;
           end
+          current_untouched = 0;
           if (have_previous && burst.start_abs < previous_end) begin
             drop_overlap++;
             note(EV_DROP_OVERLAP, burst, at_edge);
--- a/tb/penichel_utc_tb.sv
+++ b/tb/penichel_utc_tb.sv
@@ -227,6 +227,7 @@
   int first_hole = 0;
   longint last_word_edge = -1;
   int busy_starts = 0;
+  bit unexpected_burst = 0;
 
   // RESET TRACKING
   bit reset_low_at_edge = 1;
@@ -325,11 +326,14 @@
     int phase;
     bit slot;
     if (!phy_valid && phy_data !== 64'h0) fail($sformatf("phy_data %h while phy_valid is low", phy_data));
+    if (phy_valid !== 1'b1 && phy_burst_en !== 1'b1) unexpected_burst = 0;
     if (!line_active) begin
       if (phy_valid === 1'b1 || phy_burst_en === 1'b1) begin
         if (line_queue.size() == 0) begin
-          fail($sformatf("burst on the line with none expected (valid %b, burst_en %b)", phy_valid,
-                         phy_burst_en));
+          if (!unexpected_burst)
+            fail($sformatf("burst on the line with none expected (valid %b, burst_en %b)", phy_valid,
+                           phy_burst_en));
+          unexpected_burst = 1;
           return;
         end
         line_current = line_queue.pop_front();
@@ -601,41 +605,90 @@
   endfunction
 
   // AHB MONITOR
+  // The slave is in reset from the first hclk edge with hresetn low through the second edge after it
+  // rises. A transfer sampled at the first reset edge began before the reset and is dropped there with
+  // hreadyout staying 1, as is one in its data phase. A transfer that starts later in that window is
+  // held until it ends, unless it started with hresetn low and still finds the slave in reset at its
+  // third edge, where it is dropped. A size or alignment fault keeps its ERROR in data-phase cycles 2
+  // and 3 even when it starts in the slave's reset.
   bit ahb_ready_mid = 1;
-  bit ahb_accept = 0;
   bit ahb_in_data = 0;
   bit ahb_error_first = 0;
-  int ahb_reset_cycles = 0;
-
-  always @(posedge hclk) ahb_accept = hsel && htrans[1] && ahb_ready_mid && hresetn;
+  bit ahb_held = 0;
+  bit ahb_fault = 0;
+  bit ahb_low_edge = 1;
+  bit ahb_reset_edge = 1;
+  int ahb_edges_since_low = 0;
+  int ahb_power_edges = 0;
+  int ahb_data_edges = 0;
+  int ahb_last_cycles = 0;
+  int ahb_start_edge = 0;                // hclk edges from the release of hresetn to the last start
+  realtime ahb_start_at = 0.0;
+  int ahb_drops = 0;
+  int ahb_first_edge_drops = 0;
+  event ahb_started;
+  longint hclk_edges = 0;
+
+  always @(posedge hclk) begin
+    bit start;
+    bit first_reset_edge;
+    start = hsel && htrans[1] && ahb_ready_mid;
+    hclk_edges++;
+    if (ahb_power_edges < 3) ahb_power_edges++;
+    first_reset_edge = !hresetn && !ahb_low_edge;
+    ahb_low_edge = !hresetn;
+    if (!hresetn) ahb_edges_since_low = 0;
+    else if (ahb_edges_since_low < 1000) ahb_edges_since_low++;
+    ahb_reset_edge = (ahb_edges_since_low <= 2);
+    ahb_data_edges++;
+    if (start && first_reset_edge) begin
+      ahb_in_data = 0;
+      ahb_error_first = 0;
+      ahb_first_edge_drops++;
+      ahb_start_edge = ahb_edges_since_low;
+      ahb_start_at = $realtime;
+    end else if (start) begin
+      ahb_in_data = 1;
+      ahb_error_first = 0;
+      ahb_held = ahb_reset_edge;
+      ahb_fault = (hsize != 3'b010 || haddr[1:0] != 2'b00);
+      ahb_data_edges = 0;
+      ahb_start_edge = ahb_edges_since_low;
+      ahb_start_at = $realtime;
+    end
+    if (start) -> ahb_started;
+  end
 
   always @(negedge hclk) begin
-    if (!hresetn) begin
-      ahb_reset_cycles++;
-      if (ahb_reset_cycles > 2 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
-        fail($sformatf("AHB outputs %b/%b/%h during hclk reset", hreadyout, hresp, hrdata));
+    if (ahb_in_data && ahb_reset_edge && (!ahb_held || ahb_data_edges == 3)) begin
+      if (ahb_held) ahb_drops++;
       ahb_in_data = 0;
       ahb_error_first = 0;
-    end else begin
-      ahb_reset_cycles = 0;
-      if (ahb_accept) ahb_in_data = 1;
-      if (!ahb_in_data) begin
-        if (hreadyout !== 1'b1 || hresp !== 1'b0)
-          fail($sformatf("AHB hreadyout %b hresp %b with no transfer", hreadyout, hresp));
-      end else if (ahb_error_first) begin
-        if (hresp !== 1'b1 || hreadyout !== 1'b1) fail("AHB ERROR response missing its second cycle");
-        ahb_in_data = 0;
-        ahb_error_first = 0;
-      end else if (hresp === 1'b1 && hreadyout === 1'b0) begin
-        ahb_error_first = 1;
-      end else if (hresp === 1'b1) begin
-        fail("AHB ERROR response without its first cycle");
-        ahb_in_data = 0;
-      end else if (hreadyout === 1'b1) begin
-        ahb_in_data = 0;
-      end else if (hreadyout !== 1'b0 || hresp !== 1'b0) begin
-        fail("AHB outputs unknown during a transfer");
-      end
+    end
+    if (ahb_in_data && ahb_reset_edge && !ahb_fault) begin
+      if (hreadyout !== 1'b0 || hresp !== 1'b0)
+        fail($sformatf("AHB hreadyout %b hresp %b for a transfer held in the slave's reset", hreadyout, hresp));
+    end else if (!ahb_in_data) begin
+      // judged from the third edge of power-up, when both resets have acted
+      if (ahb_power_edges >= 3 && (hreadyout !== 1'b1 || hresp !== 1'b0))
+        fail($sformatf("AHB hreadyout %b hresp %b with no transfer", hreadyout, hresp));
+      if (ahb_power_edges >= 3 && ahb_low_edge && hrdata !== 32'h0)
+        fail($sformatf("AHB hrdata %h during hclk reset", hrdata));
+    end else if (ahb_error_first) begin
+      if (hresp !== 1'b1 || hreadyout !== 1'b1) fail("AHB ERROR response missing its second cycle");
+      ahb_in_data = 0;
+      ahb_error_first = 0;
+      ahb_last_cycles = ahb_data_edges + 1;
+    end else if (hresp === 1'b1 && hreadyout === 1'b0) begin
+      ahb_error_first = 1;
+    end else if (hresp === 1'b1) begin
+      fail("AHB ERROR response without its first cycle");
+      ahb_in_data = 0;
+    end else if (hreadyout === 1'b1) begin
+      ahb_in_data = 0;
+      ahb_last_cycles = ahb_data_edges + 1;
+    end else if (hreadyout !== 1'b0 || hresp !== 1'b0) begin
+      fail("AHB outputs unknown during a transfer");
     end
     ahb_ready_mid = hreadyout;
   end
@@ -1177,6 +1230,33 @@
   endtask
 
   // RUN: MAPS CLOSED LATE, OVERRUN, STALE AND LOST MAPS
+  // A map of one burst of one-word allocations, closed with its last record the given number of cycles
+  // before the burst's start. The specification's limit says whether the burst is dropped late.
+  task automatic long_burst_late_map(int allocations, int lead, bit dropped);
+    int start;
+    int model_before = early_model.drop_late;
+    logic [31:0] late_before;
+    logic [31:0] late_after;
+    reg_read(16'h0040, late_before);
+    @(negedge core_clk);
+    #(0.1 * period_ns);
+    start = early_model.count + allocations + 1 + lead;
+    for (int a = 0; a < allocations; a++) map_add(start, 1, 40 + a, 0, 0, 0, a == 0);
+    map_send();
+    if (early_model.frame * FRAME_CYCLES + start - early_model.last_closed_at != lead)
+      fail($sformatf("bench: map closed %0d cycles before its start, not %0d",
+                     early_model.frame * FRAME_CYCLES + start - early_model.last_closed_at, lead));
+    wait_edges(lead + 300);
+    wait_line_idle();
+    if (early_model.drop_late - model_before != dropped)
+      fail($sformatf("bench: the model %s a first burst of %0d allocations closed %0d cycles ahead",
+                     dropped ? "sends" : "drops", allocations, lead));
+    reg_read(16'h0040, late_after);
+    if (late_after - late_before != early_model.drop_late - model_before)
+      fail($sformatf("first burst of %0d allocations in a map closed %0d cycles before it: drop_late counted %0d, expected %0d",
+                     allocations, lead, late_after - late_before, early_model.drop_late - model_before));
+  endtask
+
   task automatic run_maps();
     longint s1;
     longint s2;
@@ -1250,34 +1330,52 @@
     wait_edges(20);
     reg_write(16'h0004, 32'h3);
     wait_edges(4000);
+
+    // long first bursts in late maps, at the 4n + 22 boundary: 26 and 27 allocations closed 130 cycles
+    // ahead pass, 28 are dropped late, and 28 closed 4 cycles earlier pass
+    long_burst_late_map(26, 130, 0);
+    long_burst_late_map(27, 130, 0);
+    long_burst_late_map(28, 130, 1);
+    long_burst_late_map(28, 134, 0);
     final_checks();
-    if (early_model.table_stale != 2 || early_model.map_overrun != 1 || early_model.drop_late != 3 ||
+    if (early_model.table_stale != 2 || early_model.map_overrun != 1 || early_model.drop_late != 4 ||
         early_model.drop_overlap != 1)
       fail($sformatf("bench: map scenario gave drops late %0d overlap %0d stale %0d overrun %0d in the model",
                      early_model.drop_late, early_model.drop_overlap, early_model.table_stale, early_model.map_overrun));
   endtask
 
   // RUN: RESETS IN TRAFFIC AND AT EVERY PHASE OF THE BRIDGE HANDSHAKE
-  task automatic hclk_reset_pulse(int cycles);
+  // hresetn rises just after a falling hclk edge, or just after a rising one.
+  task automatic hclk_reset_pulse(int cycles, bit after_rise = 0);
     @(negedge hclk);
     #(0.2 * period_ns);
     hresetn = 1'b0;
     repeat (cycles) @(negedge hclk);
-    #(0.2 * period_ns);
+    if (after_rise) begin
+      @(posedge hclk);
+      #(0.1 * period_ns);
+    end else begin
+      #(0.2 * period_ns);
+    end
     hresetn = 1'b1;
   endtask
 
-  // A read sampled at the given hclk edge after hresetn rises: ERROR at the first two, served from the third.
+  // A read whose start edge is the given hclk edge after hresetn rises. Those at the first two edges are
+  // held in the slave's reset, and every one is served. The master holds an address phase from one
+  // falling hclk edge to the next, so it is driven in the low half of the cycle.
+  int first_end_edge[2][4];
+
   task automatic first_access_check(logic [15:0] address, int edge_number);
     ahb_result_t result;
     logic [31:0] data;
-    repeat (edge_number - 1) @(negedge hclk);
+    repeat (edge_number - 1) @(posedge hclk);
+    if (hclk) @(negedge hclk);
     ahb_transfer(0, address, 0, 3'b010, result, data, 1);
-    if (edge_number <= 2 && result != AHB_ERROR)
+    if (ahb_start_edge != edge_number)
+      fail($sformatf("bench: read started at hclk edge %0d after hresetn rose, not %0d", ahb_start_edge, edge_number));
+    if (result != AHB_OKAY)
       fail($sformatf("read at hclk edge %0d after hresetn rose got %s", edge_number, result.name()));
-    if (edge_number > 2 && result != AHB_OKAY)
-      fail($sformatf("read at hclk edge %0d after hresetn rose got %s", edge_number, result.name()));
-    if (result == AHB_OKAY && data !== expected_read(address))
+    else if (data !== expected_read(address))
       fail($sformatf("first access after reset read %h from %h, expected %h", data, address, expected_read(address)));
   endtask
 
@@ -1297,6 +1395,391 @@
     reg_write(16'h0018, 32'h2A2B2C2D);
   endtask
 
+  // ACCESS CHAIN ACROSS A CORE RESET
+  // Accesses to PROFILE[12] to PROFILE[15], which no burst uses, and to ID, each address phase in the
+  // last data-phase cycle of the access before.
+  typedef struct {
+    bit write;
+    logic [15:0] address;
+    logic [31:0] data;
+    realtime start;
+    logic [31:0] old_value;                 // register value at the start edge
+  } chain_access_t;
+
+  chain_access_t chain[$];
+  realtime chain_first_start = 0.0;
+  realtime hresetn_rise_time = 0.0;
+  realtime core_fall_time = -1.0;
+  realtime core_rise_time = -1.0;
+  int chain_kinds[6];
+  string chain_kind_names[6] = '{"ended before the fall", "on its way at the fall", "served, rise within 7 ns",
+                                 "rise 7 to 14 ns after the start", "ERROR, rise over 14 ns after the start",
+                                 "started after the rise"};
+
+  // Outcome by the start edge against core_rst_n (AHB accesses and resets). An access that started by the
+  // first hclk edge after the fall and had not ended may get either answer, and from the second edge on
+  // the time from the start edge to the rise decides.
+  function automatic void chain_outcome(chain_access_t access, bit error, logic [31:0] data, int cycles,
+                                        realtime finish);
+    int kind;
+    bit refused = access.write ? write_refused(access.address, access.data) : !mapped(access.address, 0);
+    logic [31:0] expected = expected_read(access.address);
+    if (core_fall_time < 0.0 || finish < core_fall_time) begin
+      kind = 0;
+    end else if (access.start - core_fall_time <= 2.5 * period_ns) begin
+      kind = 1;
+    end else begin
+      realtime to_rise = (core_rise_time < 0.0) ? 1.0e9 : core_rise_time - access.start;
+      if (to_rise < 0.0) kind = 5;
+      else if (to_rise <= 7.0) kind = 2;
+      else if (to_rise <= 14.0) kind = 3;
+      else kind = 4;
+    end
+    chain_kinds[kind]++;
+    if (trace)
+      $display("TRACE chain %s %h start %0.2f end %0.2f (fall %0.2f rise %0.2f): %s after %0d cycles, %s",
+               access.write ? "write" : "read", access.address, access.start, finish, core_fall_time,
+               core_rise_time, error ? "ERROR" : "OKAY", cycles, chain_kind_names[kind]);
+    if (kind == 4 || (kind == 3 && error)) begin
+      if (!error) fail($sformatf("%s %h %0.1f ns before core_rst_n rose got OKAY", access.write ? "write" : "read",
+                                 access.address, core_rise_time - access.start));
+      else if (cycles != 10)
+        fail($sformatf("%s %h during a core reset got ERROR after %0d cycles, expected 10",
+                       access.write ? "write" : "read", access.address, cycles));
+      return;
+    end
+    if (kind != 1 && error != refused) begin
+      fail($sformatf("%s %h got %s across a core reset (%s), expected %s", access.write ? "write" : "read",
+                     access.address, error ? "ERROR" : "OKAY", chain_kind_names[kind], refused ? "ERROR" : "OKAY"));
+      return;
+    end
+    if (error) return;
+    if (access.write) apply_write(access.address, access.data);
+    else if (data !== expected && (kind != 1 || data !== access.old_value))
+      fail($sformatf("read %h across a core reset (%s) got %h, expected %h", access.address, chain_kind_names[kind],
+                     data, expected));
+  endfunction
+
+  // With immediate, the first address phase goes out now, or at the next falling edge if hclk is high.
+  task automatic run_chain(bit immediate = 0);
+    int active = -1;
+    int issued = 0;
+    int edges = 0;
+    int waited = 0;
+    if (immediate) begin
+      if (hclk) @(negedge hclk);
+    end else begin
+      @(negedge hclk);
+      while (hreadyout !== 1'b1) @(negedge hclk);
+    end
+    forever begin
+      bit ending = (active >= 0) && hreadyout === 1'b1;
+      bit error = (hresp === 1'b1);
+      logic [31:0] data = hrdata;
+      int addressed = -1;
+      if (active < 0 || ending) begin
+        if (issued < chain.size()) begin
+          addressed = issued++;
+          hsel = 1'b1;
+          htrans = 2'b10;
+          haddr = chain[addressed].address;
+          hwrite = chain[addressed].write;
+          hsize = 3'b010;
+        end else if (active < 0) begin
+          break;
+        end
+      end
+      @(posedge hclk);
+      edges++;
+      if (ending) begin
+        chain_outcome(chain[active], error, data, edges, $realtime);
+        active = -1;
+      end
+      if (addressed >= 0) begin
+        chain[addressed].start = $realtime;
+        if (addressed == 0) chain_first_start = $realtime;
+        chain[addressed].old_value = expected_read(chain[addressed].address);
+        active = addressed;
+        edges = 0;
+        waited = 0;
+      end
+      @(negedge hclk);
+      if (addressed >= 0) begin
+        hsel = 1'b0;
+        htrans = 2'b00;
+        haddr = random.below(65536);
+        hwdata = chain[active].write ? chain[active].data : random.word();
+      end
+      if (++waited > 400) begin
+        fail("AHB access of a chain never completed");
+        break;
+      end
+    end
+    chain.delete();
+  endtask
+
+  // A chain of writes and reads, with core_rst_n low from the given delay for the given time.
+  task automatic chain_across_core_reset(int count, real delay_ns, real length_ns);
+    for (int i = 0; i < count; i++) begin
+      chain_access_t access;
+      int profile = 12 + (i / 3) % 4;
+      access.write = (i % 3 == 0);
+      access.address = (i % 3 == 2) ? 16'h0000 : 16'h0100 + 4 * profile;
+      access.data = {8'h0, 8'(random.below(256)), 3'b000, 5'(random.below(23)), 8'(random.range(1, 228))};
+      chain.push_back(access);
+    end
+    fork
+      run_chain();
+      begin
+        #(delay_ns);
+        core_rst_n = 1'b0;
+        core_fall_time = $realtime;
+        #(length_ns);
+        core_rst_n = 1'b1;
+        core_rise_time = $realtime;
+      end
+    join
+    core_fall_time = -1.0;
+    core_rise_time = -1.0;
+    for (int p = 12; p < 16; p++) reg_check(16'h0100 + 4 * p);
+  endtask
+
+  // core_rst_n rises just after a falling hclk edge or just after a rising one, and an access starts at the
+  // first hclk edge after it.
+  task automatic core_release_access(bit after_rise, bit write, logic [15:0] address, logic [31:0] data);
+    ahb_result_t result;
+    logic [31:0] read_data;
+    realtime rise;
+    if (after_rise) begin
+      @(posedge hclk);
+      #(0.1 * period_ns);
+    end else begin
+      @(negedge hclk);
+      #(0.4 * period_ns);
+    end
+    core_rst_n = 1'b1;
+    rise = $realtime;
+    if (hclk) @(negedge hclk);
+    ahb_transfer(write, address, data, 3'b010, result, read_data, 1);
+    if (ahb_start_at - rise > 2.5 * period_ns) fail("bench: access after core_rst_n rose missed the first hclk cycle");
+    if (result != AHB_OKAY) begin
+      fail($sformatf("%s %h in the first hclk cycle after core_rst_n rose got %s", write ? "write" : "read",
+                     address, result.name()));
+    end else if (write) begin
+      apply_write(address, data);
+    end else if (read_data !== expected_read(address)) begin
+      fail($sformatf("read %h in the first hclk cycle after core_rst_n rose got %h, expected %h", address,
+                     read_data, expected_read(address)));
+    end
+  endtask
+
+  // RAISED REQUEST AND A CORE RESET
+  // A write of ONU_ID raises its request at the end of data-phase cycle 2, and core_rst_n falls just after
+  // that edge. The request is refused, so the write is never carried out. A core reset that the bridge still
+  // sees at the end of cycle 8 ends the transfer with ERROR in cycles 9 and 10. A shorter one may instead
+  // end it with ERROR once the core, out of reset, has refused it, which is more than 6 ns after core_rst_n
+  // rises (see late_request_short_core_reset). After a long reset a read of ONU_ID starts in the first hclk
+  // cycle after core_rst_n rises, or, with next_lead_ns, that long before the rise, so that it waits past
+  // cycle 8 for the refusal of the old request. It is served either way, unless a second core reset of
+  // second_reset_ns follows.
+  task automatic raised_request_core_reset(real length_ns, bit after_rise, real next_lead_ns = 0.0,
+                                           real second_reset_ns = 0.0);
+    ahb_result_t result;
+    logic [31:0] data;
+    logic [31:0] value = 32'h300 + $rtoi(length_ns);
+    realtime start = 0.0;
+    realtime fall = 0.0;
+    realtime rise = -1.0;
+    bit long_reset = length_ns > 30.0 * period_ns;
+    int cycles = 0;
+    wait_edges(30);
+    fork
+      begin
+        ahb_transfer(1, 16'h0008, value, 3'b010, result, data);
+        cycles = ahb_last_cycles;
+      end
+      begin
+        @(ahb_started);
+        start = $realtime;
+        #(5.2 * period_ns);
+        core_rst_n = 1'b0;
+        fall = $realtime;
+        #(length_ns);
+        if (long_reset && next_lead_ns > 0.0 && ahb_done == ahb_issued) begin
+          read_before_core_release(16'h0008, next_lead_ns, second_reset_ns);
+        end else if (long_reset && next_lead_ns > 0.0) begin
+          // the write still waits, which fails below, and the read could not start before the rise
+          core_rst_n = 1'b1;
+        end else if (long_reset) begin
+          core_release_access(after_rise, 0, 16'h0008, 0);
+        end else begin
+          core_rst_n = 1'b1;
+          rise = $realtime;
+        end
+      end
+    join
+    if (trace)
+      $display("TRACE raised request, core reset of %0.1f ns from %0.2f ns after the start: %s after %0d cycles",
+               length_ns, fall - start, result.name(), cycles);
+    if (result != AHB_ERROR) begin
+      fail($sformatf("write with its request raised when a core reset of %0.1f ns began got %s", length_ns,
+                     result.name()));
+    end else if (long_reset && cycles != 10) begin
+      fail($sformatf("write with its request raised when a long core reset began got ERROR after %0d cycles, expected 10",
+                     cycles));
+    end else if (!long_reset && cycles != 10 && start + (cycles - 2) * 2.5 * period_ns <= rise + 6.0 * period_ns) begin
+      fail($sformatf("write with its request raised when a core reset of %0.1f ns began got ERROR %s",
+                     length_ns, "before the core could refuse it"));
+    end
+    if (long_reset) reg_write(16'h0008, value + 1);
+    reg_check(16'h0008);
+  endtask
+
+  // A read whose start edge comes lead_ns before core_rst_n rises: served. With second_reset_ns, core_rst_n
+  // falls again just after the end of data-phase cycle 8 for that long. The read, still waiting, then gets
+  // ERROR once the bridge has seen the core in reset, by the end of cycle 16 with a late synchronizer stage,
+  // unless the core had answered it. An access in the first hclk cycle after the second reset is served.
+  task automatic read_before_core_release(logic [15:0] address, real lead_ns, real second_reset_ns = 0.0);
+    ahb_result_t result;
+    logic [31:0] data;
+    realtime start;
+    realtime fall;
+    @(negedge hclk);
+    fork
+      ahb_transfer(0, address, 0, 3'b010, result, data, 1);
+      begin
+        @(ahb_started);
+        start = $realtime;
+        #(lead_ns);
+        core_rst_n = 1'b1;
+        if (second_reset_ns > 0.0) begin
+          #(start + 20.2 * period_ns - $realtime);
+          core_rst_n = 1'b0;
+          fall = $realtime;
+        end
+      end
+    join
+    if (trace)
+      $display("TRACE read %h started %0.2f ns before core_rst_n rose: %s after %0d cycles", address, lead_ns,
+               result.name(), ahb_last_cycles);
+    if (second_reset_ns > 0.0) begin
+      if (result == AHB_ERROR && ahb_last_cycles > 16)
+        fail($sformatf("read %h waiting when the core was reset after data-phase cycle 8 got ERROR after %0d cycles",
+                       address, ahb_last_cycles));
+      else if (result == AHB_OKAY && data !== expected_read(address))
+        fail($sformatf("read %h waiting when the core was reset got %h, expected %h", address, data,
+                       expected_read(address)));
+      if (fall + second_reset_ns > $realtime) #(fall + second_reset_ns - $realtime);
+      core_release_access(1, 0, 16'h0000, 0);
+      return;
+    end
+    if (result != AHB_OKAY)
+      fail($sformatf("read %h started %0.1f ns before core_rst_n rose got %s after %0d cycles", address, lead_ns,
+                     result.name(), ahb_last_cycles));
+    else if (data !== expected_read(address))
+      fail($sformatf("read %h started %0.1f ns before core_rst_n rose got %h, expected %h", address, lead_ns, data,
+                     expected_read(address)));
+  endtask
+
+  // A read of ONU_ID that starts while the core is in reset, with core_rst_n rising 10 ns after its start
+  // edge, is served and raises its request by the end of data-phase cycle 8. A core reset of at most 2.5 ns
+  // just after that edge lasts under two hclk periods inside the core, too short for the bound, so the read
+  // ends with the core's answer, or with ERROR once the core, out of reset, has refused the request. The
+  // refusal crosses the acknowledge synchronizer, so that ERROR starts more than 6 ns (one core_clk and two
+  // hclk periods) after core_rst_n rose.
+  task automatic late_request_short_core_reset(bit odd_edge, real length_ns);
+    ahb_result_t result;
+    logic [31:0] data;
+    realtime start;
+    realtime rise = 0.0;
+    wait_edges(30);
+    core_rst_n = 1'b0;
+    wait_edges(40);
+    @(negedge hclk);
+    if (hclk_edges % 2 != odd_edge) @(negedge hclk);
+    fork
+      ahb_transfer(0, 16'h0008, 0, 3'b010, result, data, 1);
+      begin
+        @(ahb_started);
+        start = $realtime;
+        #(10.0 * period_ns);
+        core_rst_n = 1'b1;
+        #(start + 20.2 * period_ns - $realtime);
+        core_rst_n = 1'b0;
+        #(length_ns);
+        core_rst_n = 1'b1;
+        rise = $realtime;
+      end
+    join
+    if (trace)
+      $display("TRACE read started in a core reset, %0.1f ns reset after data-phase cycle 8: %s after %0d cycles",
+               length_ns, result.name(), ahb_last_cycles);
+    if (result == AHB_ERROR && start + (ahb_last_cycles - 2) * 2.5 * period_ns <= rise + 6.0 * period_ns)
+      fail($sformatf("read with its request raised before a %0.1f ns core reset got ERROR after %0d cycles, %s",
+                     length_ns, ahb_last_cycles, $sformatf("%0.1f ns after core_rst_n rose",
+                     start + (ahb_last_cycles - 2) * 2.5 * period_ns - rise)));
+    else if (result == AHB_OKAY && data !== expected_read(16'h0008))
+      fail($sformatf("read with its request raised before a %0.1f ns core reset got %h, expected %h", length_ns, data,
+                     expected_read(16'h0008)));
+    reg_check(16'h0008);
+  endtask
+
+  // BOTH RESETS AROUND AN ACCESS IN FLIGHT
+  // A write of ONU_ID is cut by hresetn in its data-phase cycle phase. core_rst_n falls 0.5 ns after hresetn
+  // and rises core_offset_ns after it, and a chain of accesses starts at the first hclk edge after hresetn
+  // rises. The cut write is never seen after the resets, and every access of the chain is judged by its
+  // start edge as in a core reset alone, so none is carried out twice or after an ERROR.
+  task automatic both_resets_access(int phase, real core_offset_ns, bit after_rise);
+    ahb_result_t result;
+    logic [31:0] data;
+    logic [31:0] cut_value = 32'h280 + 4 * phase;
+    real release_ns = after_rise ? 8.85 * period_ns : 7.7 * period_ns;
+    for (int i = 0; i < 5; i++) begin
+      chain_access_t access;
+      access.write = (i == 0 || i == 2);
+      access.address = (i == 4) ? 16'h0000 : 16'h0008;
+      access.data = 32'h1A0 + 16 * phase + i;
+      chain.push_back(access);
+    end
+    wait_edges(30);
+    fork
+      ahb_transfer(1, 16'h0008, cut_value, 3'b010, result, data);
+      begin
+        @(ahb_started);
+        repeat (phase) @(negedge hclk);
+        fork
+          begin
+            #(0.2 * period_ns);
+            hresetn = 1'b0;
+            #(release_ns - 0.2 * period_ns);
+            hresetn = 1'b1;
+            hresetn_rise_time = $realtime;
+          end
+          begin
+            #(0.7 * period_ns);
+            core_rst_n = 1'b0;
+            core_fall_time = $realtime;
+            #(release_ns + core_offset_ns - 0.7 * period_ns);
+            core_rst_n = 1'b1;
+            core_rise_time = $realtime;
+          end
+          begin
+            #(release_ns);
+            run_chain(1);
+          end
+        join
+      end
+    join
+    if (result != AHB_ABORTED)
+      fail($sformatf("write cut by hresetn in data-phase cycle %0d got %s", phase, result.name()));
+    if (chain_first_start - hresetn_rise_time > 2.5 * period_ns)
+      fail("bench: chain after both resets missed the first hclk edge after hresetn rose");
+    core_fall_time = -1.0;
+    core_rise_time = -1.0;
+    reg_check(16'h0008);
+    reg_check(16'h0004);
+  endtask
+
   task automatic run_resets();
     ahb_result_t result;
     logic [31:0] data;
@@ -1306,22 +1789,82 @@
     lock_counter(0);
     traffic_map(early_model.count + 500, 16, 1200);
 
-    // hclk reset while bursts run
+    // hclk reset while bursts run, and a read at each of the first four edges after it. Reads at the first
+    // three edges all raise their request at the third edge after the slave's reset, so with the same
+    // clock phase they end at the same edge. Two hclk periods are five core_clk periods, so the phase
+    // repeats every second hclk edge.
     wait_until(early_model.frame * FRAME_CYCLES + 2800);
     while (!line_active) @(negedge core_clk);
     hclk_reset_pulse(6);
     first_access_check(16'h0014, 1);
     for (int edge_number = 1; edge_number <= 4; edge_number++) begin
+      for (int after_rise = 0; after_rise < 2; after_rise++) begin
+        repeat (6) @(negedge hclk);
+        if (hclk_edges % 2 != 0) @(negedge hclk);
+        hclk_reset_pulse(3, after_rise);
+        first_access_check(16'h0014, edge_number);
+        first_end_edge[after_rise][edge_number - 1] = ahb_start_edge + ahb_last_cycles;
+      end
+    end
+    for (int after_rise = 0; after_rise < 2; after_rise++)
+      if (first_end_edge[after_rise][1] != first_end_edge[after_rise][0] ||
+          first_end_edge[after_rise][2] != first_end_edge[after_rise][0])
+        fail($sformatf("reads at the first three hclk edges after hresetn rose ended at edges %0d, %0d and %0d",
+                       first_end_edge[after_rise][0], first_end_edge[after_rise][1], first_end_edge[after_rise][2]));
+    reg_check(16'h0008);
+
+    // byte reads and misaligned writes at the first two edges after hresetn rises, both release phases:
+    // ERROR in data-phase cycles 2 and 3 while the slave is still in reset
+    for (int trial = 0; trial < 8; trial++) begin
+      int edge_number = 1 + trial % 2;
+      bit after_rise = (trial / 2) % 2;
+      bit misaligned = trial / 4;
       repeat (6) @(negedge hclk);
-      hclk_reset_pulse(3);
-      first_access_check(16'h0014, edge_number);
+      hclk_reset_pulse(3, after_rise);
+      repeat (edge_number - 1) @(posedge hclk);
+      if (hclk) @(negedge hclk);
+      if (misaligned) ahb_transfer(1, 16'h000A, 32'h3FF, 3'b010, result, data, 1);
+      else ahb_transfer(0, 16'h0008, 0, 3'b000, result, data, 1);
+      if (ahb_start_edge != edge_number)
+        fail($sformatf("bench: faulty access started at hclk edge %0d after hresetn rose, not %0d", ahb_start_edge,
+                       edge_number));
+      if (result != AHB_ERROR || ahb_last_cycles != 3)
+        fail($sformatf("%s at hclk edge %0d after hresetn rose got %s after %0d cycles, expected ERROR after 3",
+                       misaligned ? "misaligned write" : "byte read", edge_number, result.name(), ahb_last_cycles));
     end
     reg_check(16'h0008);
 
+    // a write driven at the second reset edge with hresetn still low, against AHB-Lite: held with hreadyout
+    // low, dropped at its third edge and never carried out
+    for (int after_rise = 0; after_rise < 2; after_rise++) begin
+      int drops = ahb_drops;
+      repeat (6) @(negedge hclk);
+      fork
+        hclk_reset_pulse(3, after_rise);
+        begin
+          repeat (2) @(negedge hclk);
+          hsel = 1'b1;
+          htrans = 2'b10;
+          haddr = 16'h0018;
+          hwrite = 1'b1;
+          hsize = 3'b010;
+          @(negedge hclk);
+          hsel = 1'b0;
+          htrans = 2'b00;
+          haddr = random.below(65536);
+          hwdata = 32'h4455_6677;
+        end
+      join
+      reg_check(16'h0018);
+      if (ahb_drops != drops + 1) fail("bench: write driven in the hclk reset was not held to its third edge");
+    end
+
     // hclk reset at every phase of a write handshake
     for (int k = 0; k < 24; k++) begin
       logic [31:0] value = 32'h3000_0000 + k * 32'h0101_0101 + 32'h0102_0304;
       logic [31:0] previous = {8'(reg_qmap[7]), 8'(reg_qmap[6]), 8'(reg_qmap[5]), 8'(reg_qmap[4])};
+      logic [31:0] first_data;
+      int drops = ahb_drops + ahb_first_edge_drops;
       fork
         ahb_transfer(1, 16'h0018, value, 3'b010, result, data);
         begin
@@ -1329,41 +1872,97 @@
           hclk_reset_pulse(3);
         end
       join
-      // this read is sampled at the second hclk edge after the release
-      ahb_transfer(0, 16'h0018, 0, 3'b010, result, data);
-      if (result != AHB_ERROR) fail($sformatf("read at the second hclk edge after an hclk reset at phase %0d got %s", k, result.name()));
+
+      // this read starts at the second hclk edge after the release and is held there
+      ahb_transfer(0, 16'h0018, 0, 3'b010, result, first_data);
+      if (ahb_start_edge != 2) fail($sformatf("bench: read started at hclk edge %0d after the release", ahb_start_edge));
+      if (result != AHB_OKAY)
+        fail($sformatf("read at the second hclk edge after an hclk reset at phase %0d got %s", k, result.name()));
       repeat (4) @(negedge hclk);
       ahb_transfer(0, 16'h0018, 0, 3'b010, result, data);
       if (result != AHB_OKAY) fail($sformatf("read after hclk reset at phase %0d got %s", k, result.name()));
       else if (data !== value && data !== previous)
         fail($sformatf("hclk reset at phase %0d left QMAP_HI %h (old %h, written %h)", k, data, previous, value));
+      else if (data !== first_data)
+        fail($sformatf("hclk reset at phase %0d: QMAP_HI read %h at the second edge after it, then %h", k,
+                       first_data, data));
+      else if (ahb_drops + ahb_first_edge_drops != drops && data !== previous)
+        fail($sformatf("hclk reset at phase %0d: a write dropped by the reset was carried out", k));
       else if (data === value) apply_write(16'h0018, value);
       reg_check(16'h0014);
       reg_check(16'h001C);
       reg_check(16'h0008);
       reg_check(16'h000C);
     end
+    if (ahb_first_edge_drops == 0) fail("bench: no write sampled at the first edge of an hclk reset");
 
-
-    // core reset while bursts run
+    // core reset while bursts run, across a chain of accesses
     wait_until(early_model.frame * FRAME_CYCLES + 13000);
     while (!line_active) @(negedge core_clk);
     #(0.3 * period_ns);
+    chain_across_core_reset(24, 60.0, 83.0);
+
+    // core reset longer than the bound: ERROR in data-phase cycles 9 and 10, and no register changed
+    @(negedge core_clk);
+    #(0.3 * period_ns);
     core_rst_n = 1'b0;
     wait_edges(30);
     ahb_transfer(0, 16'h0008, 0, 3'b010, result, data);
     if (result != AHB_ERROR) fail("access during core reset not answered with ERROR");
+    else if (ahb_last_cycles != 10) fail($sformatf("read during core reset got ERROR after %0d cycles", ahb_last_cycles));
     ahb_transfer(1, 16'h0008, 32'h155, 3'b010, result, data);
     if (result != AHB_ERROR) fail("write during core reset not answered with ERROR");
+    else if (ahb_last_cycles != 10) fail($sformatf("write during core reset got ERROR after %0d cycles", ahb_last_cycles));
+    ahb_transfer(1, 16'h013C, 32'h0004_0A30, 3'b010, result, data);
+    if (result != AHB_ERROR) fail("write during core reset not answered with ERROR");
+    else if (ahb_last_cycles != 10) fail($sformatf("write during core reset got ERROR after %0d cycles", ahb_last_cycles));
     wait_edges(40);
-    @(negedge hclk);
-    #(0.4 * period_ns);
-    core_rst_n = 1'b1;
-    ahb_transfer(1, 16'h0008, 32'h2AA, 3'b010, result, data, 1);
+    core_release_access(0, 1, 16'h0008, 32'h2AA);
     wait_edges(20);
-    if (result == AHB_OKAY) apply_write(16'h0008, 32'h2AA);
     reg_check(16'h0008);
     reg_check(16'h0004);
+    reg_check(16'h013C);
+    reg_check(16'h0014);
+
+    // short core reset released just after a rising hclk edge
+    @(negedge core_clk);
+    #(0.3 * period_ns);
+    core_rst_n = 1'b0;
+    wait_edges(25);
+    core_release_access(1, 0, 16'h0000, 0);
+    reg_check(16'h0008);
+
+    // chains that meet core resets of 30 to 54 ns at different points, so that start edges fall at every
+    // distance from the rise
+    for (int i = 0; i < 9; i++) begin
+      real delays[9] = '{0.0, 3.4, 6.5, 8.9, 12.0, 15.4, 18.5, 20.9, 24.0};
+      wait_edges(20);
+      #(0.3 * period_ns);
+      chain_across_core_reset(6, delays[i], 30.0 + 3.0 * i);
+    end
+    foreach (chain_kinds[i])
+      if (chain_kinds[i] == 0) fail($sformatf("bench: no chain access %s", chain_kind_names[i]));
+    $display("NOTE: chain accesses by their start against core_rst_n: %p", chain_kinds);
+
+    // a raised request when a core reset starts: long resets get ERROR at once, shorter ones once the core
+    // has refused the request
+    raised_request_core_reset(100.0 * period_ns, 0);
+    raised_request_core_reset(100.0 * period_ns, 1);
+    raised_request_core_reset(100.0 * period_ns, 0, 4.0 * period_ns);
+    raised_request_core_reset(100.0 * period_ns, 0, 6.5 * period_ns);
+    raised_request_core_reset(100.0 * period_ns, 0, 6.5 * period_ns, 60.0 * period_ns);
+    raised_request_core_reset(2.0 * period_ns, 0);
+    raised_request_core_reset(5.0 * period_ns, 0);
+    raised_request_core_reset(9.0 * period_ns, 0);
+    raised_request_core_reset(13.0 * period_ns, 0);
+    for (int trial = 0; trial < 4; trial++)
+      late_request_short_core_reset(trial % 2, (2.0 + 0.5 * (trial / 2)) * period_ns);
+
+    // both resets around an access in flight, core_rst_n ending near hresetn's rise
+    for (int trial = 0; trial < 24; trial++) begin
+      real offsets[4] = '{-2.0, 0.5, 2.0, 3.5};
+      both_resets_access(1 + trial % 6, offsets[trial / 6] * period_ns, (trial + trial / 6) % 2);
+    end
 
     // traffic again after the core reset
     resets_config();
@@ -1374,26 +1973,44 @@
     check_counters();
     send_enable = '{default: 0};
 
-    // short core reset at every phase of a write handshake
+    // short core reset at every phase of a write handshake: a write whose start edge comes after the fall
+    // is served, and one answered with ERROR is never carried out
     for (int k = 0; k < 24; k++) begin
       logic [31:0] value = 32'h100 + 7 * k;
+      ahb_result_t write_result;
+      realtime fall = 0.0;
+      realtime write_start;
       fork
-        ahb_transfer(1, 16'h0008, value, 3'b010, result, data);
+        ahb_transfer(1, 16'h0008, value, 3'b010, write_result, data);
         begin
           repeat (k) @(negedge hclk);
           #(0.3 * period_ns);
           core_rst_n = 1'b0;
+          fall = $realtime;
           #(2.0 * period_ns);
           core_rst_n = 1'b1;
         end
       join
+      write_start = ahb_start_at;
       wait_edges(40);
       ahb_transfer(0, 16'h0008, 0, 3'b010, result, data);
+      if (trace)
+        $display("TRACE core reset at phase %0d, %0.2f ns after the start edge: write %s, ONU_ID %h", k,
+                 fall - write_start, write_result.name(), data);
       if (result != AHB_OKAY) fail($sformatf("read after core reset at phase %0d got %s", k, result.name()));
       else if (data !== 0 && data !== value)
         fail($sformatf("core reset at phase %0d left ONU_ID %h", k, data));
+      else if (write_result == AHB_ERROR && data === value)
+        fail($sformatf("core reset at phase %0d: write answered with ERROR was carried out", k));
+      else if (fall <= write_start && (write_result != AHB_OKAY || data !== value))
+        fail($sformatf("core reset at phase %0d before the start edge: write got %s and left ONU_ID %h", k,
+                       write_result.name(), data));
       else if (data === value && result == AHB_OKAY) apply_write(16'h0008, value);
     end
+
+    // a read word with its top bits set, which no other register returns
+    reg_write(16'h0018, 32'hA55A_C33C);
+    reg_check(16'h0018);
     final_checks();
   endtask
 
--- a/tb/unit/ahb_regs_tb.sv
+++ b/tb/unit/ahb_regs_tb.sv
@@ -399,23 +399,43 @@
   endtask
 
   // SLAVE PROTOCOL MONITOR
-  // Every ERROR is exactly two cycles, and hreadyout stays high through a reset.
+  // Every ERROR is exactly two cycles, and hreadyout is high from the first edge of an hclk reset. The
+  // slave stays in reset through the second edge after harst_n rises, and a transfer that starts there
+  // is held with hreadyout low and hresp low.
   logic [1:0] monitor_ready = 2'b11;
   logic [1:0] monitor_resp = 2'b00;
+  logic [1:0] monitor_held = 2'b00;
   int         reset_cycles = 0;
+  int         release_edges = 0;
 
   always @(posedge hclk) begin
+    bit         low_at_edge;
+    bit         slave_in_reset;
+    logic [1:0] starts;
+    low_at_edge = !harst_n;
+    for (int s = 0; s < 2; s++) starts[s] = hsel[s] && htrans[1] && hready;
     #0.2;
-    if (!harst_n) reset_cycles++;
-    else reset_cycles = 0;
+    if (low_at_edge) begin
+      reset_cycles++;
+      release_edges = 0;
+    end else begin
+      reset_cycles = 0;
+      if (release_edges < 3) release_edges++;
+    end
+    slave_in_reset = low_at_edge || release_edges <= 2;
     for (int s = 0; s < 2; s++) begin
+      if (starts[s]) monitor_held[s] = slave_in_reset && !low_at_edge;
+      else if (!slave_in_reset || low_at_edge) monitor_held[s] = 1'b0;
+      if (monitor_held[s] && (hreadyout[s] || hresp[s]))
+        fail($sformatf("slave %0d: transfer in the slave's reset not held (hreadyout %b, hresp %b)", s,
+                       hreadyout[s], hresp[s]));
       if (hrst_n && harst_n && reset_cycles == 0) begin
         if (monitor_resp[s] && !monitor_ready[s] && !(hresp[s] && hreadyout[s]))
           fail($sformatf("slave %0d: ERROR first cycle not followed by the second", s));
         if (hresp[s] && hreadyout[s] && !(monitor_resp[s] && !monitor_ready[s]))
           fail($sformatf("slave %0d: ERROR second cycle without the first", s));
       end
-      if (reset_cycles >= 2 && !(hreadyout[s] && !hresp[s]))
+      if (reset_cycles >= 1 && !(hreadyout[s] && !hresp[s]))
         fail($sformatf("slave %0d: hreadyout low or hresp high in reset", s));
       monitor_ready[s] = hreadyout[s];
       monitor_resp[s] = hresp[s];
@@ -621,7 +641,8 @@
   endtask
 
   // Repeats a read from the first cycle after a reset until the first OKAY, and returns the number of
-  // ERROR answers before it. Once an OKAY has come, every later read must be OKAY too.
+  // ERROR answers before it, which the callers require to be 0. Once an OKAY has come, every later read
+  // must be OKAY too.
   task automatic read_until_okay(input logic [15:0] addr, input logic [31:0] expected, output int refused);
     int id;
     refused = 0;
@@ -984,7 +1005,8 @@
     check_outputs("pipeline");
   endtask
 
-  // While the core is in reset every access gets ERROR and nothing is written
+  // While the core stays in reset every access gets ERROR in data-phase cycles 9 and 10, after nine wait
+  // cycles, and nothing is written
   task automatic test_core_in_reset();
     int          refused;
     int          writes;
@@ -998,10 +1020,12 @@
       id = push(0, 1'b0, A_ID, 0);
       wait_done(id);
       if (!done_error[id]) fail("read answered while the core was in reset");
+      else if (done_waits[id] != 9) fail($sformatf("read in core reset got ERROR after %0d wait cycles", done_waits[id]));
       id = push(0, 1'b1, (i == 0) ? A_ONU_ID : (i == 1) ? A_PLOAM + 16'h4 : (i == 2) ? A_PATTERN : A_MATRIX + 16'h4,
                 32'h3);
       wait_done(id);
       if (!done_error[id]) fail("write answered while the core was in reset");
+      else if (done_waits[id] != 9) fail($sformatf("write in core reset got ERROR after %0d wait cycles", done_waits[id]));
     end
     repeat (20) @(posedge core_clk);
     if (ploam_writes + matrix_writes + pattern_writes != writes) fail("memory written while the core was in reset");
@@ -1012,7 +1036,7 @@
     core_arst_n = 1'b1;
     read_until_okay(A_ID, BLOCK_ID, refused);
     $display("core reset released: %0d accesses refused before the first OKAY", refused);
-    if (refused > 3) fail("core reset release took more than three accesses");
+    if (refused != 0) fail("access after the core reset refused");
     read_all();
   endtask
 
@@ -1031,7 +1055,7 @@
     harst_n = 1'b1;
     read_until_okay(A_QEN, 32'h5A, refused);
     $display("hclk reset released: %0d accesses refused before the first OKAY", refused);
-    if (refused > 1) fail("hclk reset release took more than one refused access");
+    if (refused != 0) fail("access after the hclk reset refused");
     read_all();
   endtask
 
@@ -1145,7 +1169,7 @@
       read_until_okay(A_ONU_ID, trial_request_seen ? new_value : old_value, refused);
       if (trial_request_seen) m_onu = new_value[9:0];
     end
-    if (refused > 1) fail("more than one refused access after the hclk reset");
+    if (refused != 0) fail("access refused after the hclk reset");
     check_outputs($sformatf("hclk reset at %0.2f ns", offset));
   endtask
 
@@ -1184,6 +1208,7 @@
                      ploam_writes - writes));
     end
     read_until_okay(A_ONU_ID, 32'd0, refused);
+    if (refused != 0) fail($sformatf("core reset at %0.2f ns: access after it refused", offset));
     check_outputs($sformatf("core reset at %0.2f ns", offset));
   endtask
 
@@ -1248,7 +1273,7 @@
     if (!done_error[next] && pattern_memory[8'h13] !== next_value)
       fail("first write after both resets wrote wrong data");
     read_until_okay(A_QEN, 32'd0, refused);
-    if (refused > 3) fail("both resets: more than three refused accesses after the write");
+    if (refused != 0) fail("both resets: access after the write refused");
     check_outputs($sformatf("both resets at %0.2f ns", offset));
   endtask
 
