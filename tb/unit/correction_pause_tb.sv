// Unit testbench of the correction pause over silenced bursts, with the allocation engine and the output stage together.
module correction_pause_tb;

  localparam int FRAME = 125000;
  localparam int EQD_FIRST = 1000;
  localparam int PAIRS = 2;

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
  logic         line_valid = 1'b0;
  logic [63:0]  line_data = '0;
  logic         line_last = 1'b0;
  logic         pat_wr_req = 1'b0;
  logic [7:0]   pat_wr_addr = '0;
  logic [31:0]  pat_wr_data = '0;
  logic         tx_disable_next = 1'b0;

  always #5 clk = !clk;

  // PAIRS
  // Pair 0 takes CTRL[2] from the bench, pair 1 keeps it at 0 and gives the line as it would be sent.
  // Both take the same inputs, so their engines must count alike in every cycle.
  logic         burst_load [PAIRS];
  logic [3:0]   burst_profile [PAIRS];
  logic         burst_fire [PAIRS];
  logic         line_busy [PAIRS];
  logic         line_ready [PAIRS];
  logic         pat_wr_ack [PAIRS];
  logic [63:0]  phy_data [PAIRS];
  logic         phy_valid [PAIRS];
  logic         phy_burst_en [PAIRS];
  logic         ev_line_underrun [PAIRS];
  logic         ev_burst_sent [PAIRS];
  logic [7:0]   status_frame [PAIRS];
  logic [4:0]   engine_events [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    alloc_engine u_engine (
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
      .alloc_valid      (),
      .alloc_ready      (1'b1),
      .alloc_first      (),
      .alloc_last       (),
      .alloc_grant      (),
      .alloc_index      (),
      .alloc_profile    (),
      .alloc_ploam      (),
      .alloc_report     (),
      .burst_load       (burst_load[p]),
      .burst_profile    (burst_profile[p]),
      .burst_fire       (burst_fire[p]),
      .line_busy        (line_busy[p]),
      .status_locked    (),
      .status_frame     (status_frame[p]),
      .status_raw_frame (),
      .ev_drop_late     (engine_events[p][0]),
      .ev_drop_overlap  (engine_events[p][1]),
      .ev_drop_offset   (engine_events[p][2]),
      .ev_table_stale   (engine_events[p][3]),
      .ev_map_overrun   (engine_events[p][4])
    );

    output_stage u_stage (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .burst_load       (burst_load[p]),
      .burst_profile    (burst_profile[p]),
      .burst_fire       (burst_fire[p]),
      .cfg_profile      (cfg_profile),
      .line_valid       (line_valid),
      .line_ready       (line_ready[p]),
      .line_data        (line_data),
      .line_last        (line_last),
      .line_first       (1'b0),
      .pat_wr_req       (pat_wr_req),
      .pat_wr_addr      (pat_wr_addr),
      .pat_wr_data      (pat_wr_data),
      .pat_wr_ack       (pat_wr_ack[p]),
      .phy_data         (phy_data[p]),
      .phy_valid        (phy_valid[p]),
      .phy_burst_en     (phy_burst_en[p]),
      .tx_disable_next  ((p == 0) ? tx_disable_next : 1'b0),
      .line_busy        (line_busy[p]),
      .ev_line_underrun (ev_line_underrun[p]),
      .ev_burst_sent    (ev_burst_sent[p])
    );
  end

  int edge_count = 0;
  int errors = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  function automatic void fail(string message);
    $display("ERROR edge %0d: %s", edge_count, message);
    errors++;
  endfunction

  // LINE SOURCE
  // Words go in whenever the line FIFO has room, except in the stall window.
  logic [63:0] source_words [$];
  bit          source_lasts [$];
  int          stall_from = -1;
  int          stall_to = -1;
  logic        ready_sampled = 1'b0;

  always @(posedge clk) begin
    ready_sampled <= line_ready[0];
  end

  always @(negedge clk) begin
    if (line_valid && ready_sampled) begin
      void'(source_words.pop_front());
      void'(source_lasts.pop_front());
    end
    if (source_words.size() != 0 && !(edge_count >= stall_from && edge_count < stall_to)) begin
      line_valid <= 1'b1;
      line_data <= source_words[0];
      line_last <= source_lasts[0];
    end else begin
      line_valid <= 1'b0;
    end
  end

  task automatic queue_words(int count);
    for (int i = 0; i < count; i++) begin
      source_words.push_back({$urandom(), $urandom()});
      source_lasts.push_back(i == count - 1);
    end
  endtask

  // PAIR COMPARISON
  // The pair with the bit may differ only in its PHY outputs, which are 0 or those of the open pair.
  always @(negedge clk) begin
    if (g_pair[0].u_engine.count !== g_pair[1].u_engine.count || status_frame[0] !== status_frame[1]
        || g_pair[0].u_engine.offset !== g_pair[1].u_engine.offset)
      fail($sformatf("counter %0d frame %0d offset %0d, the open pair %0d %0d %0d", g_pair[0].u_engine.count,
                     status_frame[0], g_pair[0].u_engine.offset, g_pair[1].u_engine.count, status_frame[1],
                     g_pair[1].u_engine.offset));
    if (burst_load[0] !== burst_load[1] || burst_profile[0] !== burst_profile[1] || burst_fire[0] !== burst_fire[1]
        || engine_events[0] !== engine_events[1])
      fail("engine outputs differ from the open pair");
    if (line_busy[0] !== line_busy[1] || line_ready[0] !== line_ready[1] || pat_wr_ack[0] !== pat_wr_ack[1]
        || ev_line_underrun[0] !== ev_line_underrun[1] || ev_burst_sent[0] !== ev_burst_sent[1])
      fail("line_busy, line_ready, acknowledge or events differ from the open pair");
    if (phy_burst_en[0] === 1'b1 && phy_burst_en[1] !== 1'b1) fail("phy_burst_en without the open line");
    if (phy_valid[0] === 1'b1 && (phy_valid[1] !== 1'b1 || phy_data[0] !== phy_data[1]))
      fail("line word differs from the open line");
    if (phy_valid[0] !== 1'b1 && phy_data[0] !== '0) fail("phy_data not 0 without phy_valid");
  end

  // CORRECTION PAUSE
  // Steps of the counter from a burst's hand-over up to edge f, at which phy_burst_en of the open
  // line falls, carry no correction, and the step to f + 1 carries the correction that waits
  // (specification, Correction pause). Words and empty slots of pair 0 are counted per burst.
  typedef struct {
    int load_edge;
    int fire_edge;
    int first_edge;
    int end_edge;
    int words;                         // words of pair 0 on the line
    int enabled;                       // edges with phy_burst_en of pair 0 high
    int open_words;
    int holes;
    int corrected_step;                // step to end_edge + 1
    int pending;                       // offset after end_edge
    int held_steps;                    // steps inside the pause that moved by 1
    int bad_steps;
  } burst_t;

  burst_t bursts [$];
  int     count_before = -1;
  bit     in_pause = 1'b0;
  bit     after_end = 1'b0;
  logic   open_en_before = 1'b0;

  always @(negedge clk) begin
    int step;
    step = -1;
    if (rst_n && g_pair[0].u_engine.locked) begin
      if (count_before >= 0) step = (int'(g_pair[0].u_engine.count) - count_before + FRAME) % FRAME;
      count_before = int'(g_pair[0].u_engine.count);
    end
    if (after_end) begin
      bursts[$].corrected_step = step;
      after_end = 1'b0;
    end
    if (in_pause) begin
      if (step == 1) bursts[$].held_steps++;
      else bursts[$].bad_steps++;
    end
    if (burst_load[0] === 1'b1) begin
      burst_t entry;
      entry = '{default: 0};
      entry.load_edge = edge_count;
      entry.first_edge = -1;
      bursts.push_back(entry);
      in_pause = 1'b1;
    end
    if (burst_fire[0] === 1'b1 && bursts.size() != 0) bursts[$].fire_edge = edge_count;
    if (phy_burst_en[1] === 1'b1 && open_en_before !== 1'b1 && bursts.size() != 0) bursts[$].first_edge = edge_count;
    if (in_pause && phy_burst_en[1] === 1'b1) begin
      bursts[$].words += int'(phy_valid[0] === 1'b1);
      bursts[$].enabled += int'(phy_burst_en[0] === 1'b1);
      bursts[$].open_words += int'(phy_valid[1] === 1'b1);
      bursts[$].holes += int'(ev_line_underrun[0] === 1'b1);
    end
    if (in_pause && open_en_before === 1'b1 && phy_burst_en[1] !== 1'b1) begin
      bursts[$].end_edge = edge_count;
      bursts[$].pending = int'(g_pair[0].u_engine.offset);
      in_pause = 1'b0;
      after_end = 1'b1;
    end
    open_en_before = phy_burst_en[1];
  end

  // CTRL[2] CHANGES
  // A change for edge w drives the next value in the cycle before w.
  task automatic tx_at(bit value, int at_edge);
    if (edge_count > at_edge - 1) fail($sformatf("bench: CTRL[2] change for edge %0d comes too late", at_edge));
    while (edge_count < at_edge - 1) @(negedge clk);
    tx_disable_next = value;
  endtask

  // STIMULUS
  task automatic wait_edges(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic pattern_write(int address, logic [31:0] data);
    @(negedge clk);
    pat_wr_req = 1'b1;
    pat_wr_addr = 8'(address);
    pat_wr_data = data;
    while (!pat_wr_ack[0]) @(negedge clk);
    @(negedge clk);
    pat_wr_req = 1'b0;
  endtask

  task automatic write_record(int index, int start, int grant, bit last);
    @(negedge clk);
    bwm_valid = 1'b1;
    bwm_index = 8'(index);
    bwm_record = {15'd0, 1'b1, 1'b0, 1'b0, 4'd0, 8'(5 + index), 17'(grant), 17'(start)};
    bwm_last = last;
    @(negedge clk);
    bwm_valid = 1'b0;
    bwm_last = 1'b0;
  endtask

  // An EQD write that leaves the given offset pending
  task automatic eqd_change(int offset);
    cfg_eqd_old = cfg_eqd;
    cfg_eqd = 17'(int'(cfg_eqd) - offset);
    cfg_eqd_write = 1'b1;
    @(negedge clk);
    cfg_eqd_write = 1'b0;
  endtask

  task automatic wait_fire();
    while (burst_fire[0] !== 1'b1) @(negedge clk);
  endtask

  task automatic wait_load();
    while (burst_load[0] !== 1'b1) @(negedge clk);
  endtask

  task automatic wait_line_end();
    while (in_pause) @(negedge clk);
    wait_edges(2);
  endtask

  initial begin
    int first;

    // Profile 0: K 228, X 0, two preamble words
    cfg_profile[23:0] = {8'd2, 3'd0, 5'd0, 8'd228};
    wait_edges(5);
    rst_n = 1'b1;
    for (int a = 0; a < 4; a++) pattern_write(a, $urandom());
    cfg_engine_en = 1'b1;
    wait_edges(40);

    // The frame 0 strobe locks the counter, then the map of frame 1: two bursts
    rng_strobe = 1'b1;
    @(negedge clk);
    rng_strobe = 1'b0;
    wait_edges(50);
    write_record(0, 2000, 20, 1'b0);
    write_record(1, 6000, 20, 1'b1);
    queue_words(30);
    queue_words(60);

    // Burst 0 silent whole, with five cycles of positive correction arriving on the line
    wait_load();
    tx_at(1'b1, edge_count + 4);
    wait_fire();
    wait_edges(10);
    eqd_change(5);
    wait_line_end();
    tx_at(1'b0, edge_count + 2);

    // Burst 1 silenced in its data and then starved, with four cycles of negative correction
    // waiting through its holes
    wait_fire();
    first = edge_count + 4;
    stall_from = first + 20;
    stall_to = first + 120;
    tx_at(1'b1, first + 14);
    wait_edges(10);
    eqd_change(-4);
    wait_line_end();
    tx_at(1'b0, edge_count + 2);
    wait_edges(40);

    // RESULTS
    if (bursts.size() != 2) fail($sformatf("%0d bursts handed over, expected 2", bursts.size()));
    foreach (bursts[i]) begin
      $display("burst %0d: load %0d, fire %0d, first word %0d, line free at %0d; %0d of %0d words sent in %0d enabled edges, %0d holes; %0d steps held, offset %0d after the line, step %0d next",
               i, bursts[i].load_edge, bursts[i].fire_edge, bursts[i].first_edge, bursts[i].end_edge, bursts[i].words,
               bursts[i].open_words, bursts[i].enabled, bursts[i].holes, bursts[i].held_steps, bursts[i].pending,
               bursts[i].corrected_step);
      if (bursts[i].bad_steps != 0) fail($sformatf("burst %0d: %0d corrections inside its pause", i, bursts[i].bad_steps));
      if (bursts[i].first_edge != bursts[i].fire_edge + 4)
        fail($sformatf("burst %0d: first word %0d edges after the fire", i, bursts[i].first_edge - bursts[i].fire_edge));
      if (bursts[i].open_words != 2 + 1 + ((i == 0) ? 30 : 60))
        fail($sformatf("burst %0d: %0d words on the open line", i, bursts[i].open_words));
    end
    if (bursts.size() == 2) begin
      if (bursts[0].words != 0 || bursts[0].enabled != 0 || bursts[0].pending != 5 || bursts[0].corrected_step != 2)
        fail("burst 0: not silent whole, or the correction did not follow its last word");
      if (bursts[1].words != 12 || bursts[1].enabled != 15 || bursts[1].holes < 20 || bursts[1].pending != -4 || bursts[1].corrected_step != 0)
        fail("burst 1: not silenced after 12 words, too few holes, or the correction did not follow its last word");
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
