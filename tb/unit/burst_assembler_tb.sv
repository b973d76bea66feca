// Unit testbench of the burst assembler against a model of the FS burst format.
module burst_assembler_tb;

  localparam int QUEUES = 8;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [16:0] grant;
    logic [7:0]  index;
    logic [3:0]  profile;
    logic        ploam;
    logic        report;
  } beat_t;

  typedef struct {
    bit          report;                         // resolved from the report reads when compared
    bit          trailer;                        // compared with the BIP of the words before
    bit          first;
    logic [7:0]  index;
    logic [63:0] word;
  } item_t;

  // CLOCK, RESET AND PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         alloc_valid = 1'b0;
  logic         alloc_ready;
  beat_t        alloc_beat = '0;
  logic [2:0]   rd_queue;
  logic [63:0]  rd_data;
  logic         rd_valid;
  logic         rd_pop;
  logic [79:0]  q_stored = '0;
  logic         enc_valid;
  logic         enc_ready = 1'b0;
  logic [63:0]  enc_data;
  logic         enc_first;
  logic         enc_last;
  logic [7:0]   enc_k;
  logic [4:0]   enc_punct;
  logic         rpt_valid = 1'b0;
  logic [7:0]   rpt_index = '0;
  logic [31:0]  rpt_data = '0;
  logic         ploam_wr_en = 1'b0;
  logic [5:0]   ploam_wr_addr = '0;
  logic [63:0]  ploam_wr_data = '0;
  logic [7:0]   ploam_clear;
  logic [7:0]   ploam_ready = '0;
  logic [9:0]   onu_id = 10'h2A5;
  logic [63:0]  qmap = '0;
  logic [7:0]   qen = '0;
  logic [383:0] profiles = '0;

  always #5 clk = !clk;

  burst_assembler u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_first     (alloc_beat.first),
    .alloc_last      (alloc_beat.last),
    .alloc_grant     (alloc_beat.grant),
    .alloc_index     (alloc_beat.index),
    .alloc_profile   (alloc_beat.profile),
    .alloc_ploam     (alloc_beat.ploam),
    .alloc_report    (alloc_beat.report),
    .rd_queue        (rd_queue),
    .rd_data         (rd_data),
    .rd_valid        (rd_valid),
    .rd_pop          (rd_pop),
    .q_stored        (q_stored),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_data        (enc_data),
    .enc_first       (enc_first),
    .enc_last        (enc_last),
    .enc_k           (enc_k),
    .enc_punct       (enc_punct),
    .rpt_valid       (rpt_valid),
    .rpt_index       (rpt_index),
    .rpt_data        (rpt_data),
    .ploam_wr_en     (ploam_wr_en),
    .ploam_wr_addr   (ploam_wr_addr),
    .ploam_wr_data   (ploam_wr_data),
    .ploam_clear     (ploam_clear),
    .cfg_ploam_ready (ploam_ready),
    .cfg_onu_id      (onu_id),
    .cfg_qmap        (qmap),
    .cfg_qen         (qen),
    .cfg_profile     (profiles)
  );

  // BENCH STATE
  int          errors = 0;
  longint      cycle = 0;
  int          ready_percent = 100;
  int          stall_percent = 0;
  int          alloc_gap_percent = 25;

  logic [63:0] queue_words [QUEUES][$];          // stand-in contents, stored words only
  logic [63:0] model_words [QUEUES][$];          // the model's copy
  bit          rest_valid [QUEUES];
  logic [13:0] rest_bytes [QUEUES];
  logic [35:0] rest_fields [QUEUES];             // key, Port-ID, options
  logic [63:0] pending_words [QUEUES][$];        // rest of a partly stored frame

  logic [63:0] ploam_memory [64];
  logic [7:0]  model_ready = '0;
  int          model_ploam_next = 0;
  int          expected_clears [$];

  logic [31:0] report_shadow [256];
  logic [31:0] report_reads [256][$];
  int          report_collisions = 0;
  int          report_same_index = 0;
  int          report_read_count = 0;

  beat_t       beats [$];
  item_t       expected [$];
  logic [12:0] expected_profile [$];

  logic [63:0] bip_check = '0;
  int          words_checked = 0;
  int          bursts_checked = 0;
  int          fragments_seen = 0;
  int          idle_frames_seen = 0;
  int          headers_seen = 0;
  int          ploam_bursts = 0;

  longint      rate_start = 0;
  longint      rate_end = 0;
  int          rate_words = 0;
  bit          rate_probe = 1'b0;

  bit          path_enable = 1'b0;
  logic [68:0] path_send [$];                    // eof, sof, queue and word for the real buffer
  beat_t       path_beats [$];
  item_t       path_expected [$];
  logic [63:0] path_bip = '0;
  int          path_words_checked = 0;
  longint      path_rate_start = 0;
  longint      path_rate_end = 0;
  int          path_rate_words = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // FORMAT REFERENCE
  // Polynomial division written as long division of the whole 63-bit word.
  function automatic logic [12:0] hec_of(input logic [50:0] data);
    logic [62:0] value;
    value = {data, 12'd0};
    for (int i = 62; i >= 12; i--) begin
      if (value[i])
        value = value ^ (63'h1539 << (i - 12));
    end
    return {value[11:0], ^{data, value[11:0]}};
  endfunction

  function automatic logic [63:0] xgem_header(input logic [13:0] length, input logic [35:0] fields,
                                              input bit last_fragment);
    logic [50:0] protected_bits;
    protected_bits = {length, fields, last_fragment};
    return {protected_bits, hec_of(protected_bits)};
  endfunction

  function automatic int lookup_queue(input logic [7:0] index);
    for (int q = 0; q < QUEUES; q++) begin
      if (qen[q] && qmap[8*q +: 8] == index)
        return q;
    end
    return -1;
  endfunction

  task automatic push_item(input item_t item);
    expected.push_back(item);
    if (path_enable)
      path_expected.push_back(item);
  endtask

  task automatic expect_word(input logic [63:0] word);
    item_t item;
    item.report = 1'b0;
    item.trailer = 1'b0;
    item.first = 1'b0;
    item.index = '0;
    item.word = word;
    push_item(item);
  endtask

  // Model of one burst at the time it is issued; queues do not change until it is sent.
  task automatic model_burst(input beat_t allocations [$]);
    item_t       item;
    logic [18:0] header_bits;
    bit          present;
    int          room;
    int          queue;
    bit          idle;
    bit          from_rest;
    int          bytes;
    int          words;
    int          stored;
    int          count;
    logic [35:0] fields;
    logic [63:0] descriptor;

    present = allocations[0].ploam && model_ready[model_ploam_next];
    header_bits = {onu_id, present, 8'd0};
    item.report = 1'b0;
    item.trailer = 1'b0;
    item.first = 1'b1;
    item.index = '0;
    item.word = {header_bits, hec_of({header_bits, 32'd0}), 32'd0};
    push_item(item);
    expected_profile.push_back(profiles[24*allocations[0].profile +: 13]);

    if (present) begin
      for (int w = 0; w < 8; w++)
        expect_word(ploam_memory[8*model_ploam_next + w]);
      expected_clears.push_back(model_ploam_next);
      model_ready[model_ploam_next] = 1'b0;
      model_ploam_next = (model_ploam_next + 1) % 8;
      ploam_bursts++;
    end

    foreach (allocations[a]) begin
      if (allocations[a].grant == 0)
        continue;
      if (allocations[a].report) begin
        item.report = 1'b1;
        item.first = 1'b0;
        item.index = allocations[a].index;
        push_item(item);
        item.report = 1'b0;
      end
      room = int'(allocations[a].grant) - int'(allocations[a].report);
      queue = lookup_queue(allocations[a].index);
      idle = queue < 0;
      while (room > 0) begin
        if (!idle && room == 1)
          idle = 1'b1;
        if (!idle && !rest_valid[queue]) begin
          while (model_words[queue].size() > 0 && !model_words[queue][0][63])
            void'(model_words[queue].pop_front());
          if (model_words[queue].size() == 0)
            idle = 1'b1;
        end
        if (!idle) begin
          from_rest = rest_valid[queue];
          if (from_rest) begin
            bytes = int'(rest_bytes[queue]);
            fields = rest_fields[queue];
            stored = model_words[queue].size();
          end else begin
            descriptor = model_words[queue][0];
            bytes = int'(descriptor[13:0]);
            fields = {descriptor[15:14], descriptor[31:16], descriptor[49:32]};
            stored = model_words[queue].size() - 1;
          end
          words = (bytes + 7) / 8;
          count = words;
          if (stored < count)
            count = stored;
          if (room - 1 < count)
            count = room - 1;
          if (count == 0 && words > 0) begin
            idle = 1'b1;
          end else begin
            if (!from_rest)
              void'(model_words[queue].pop_front());
            expect_word(xgem_header(count == words ? 14'(bytes) : 14'(8 * count), fields, count == words));
            for (int w = 0; w < count; w++)
              expect_word(model_words[queue].pop_front());
            rest_valid[queue] = count != words;
            rest_bytes[queue] = 14'(bytes - 8 * count);
            rest_fields[queue] = fields;
            room -= 1 + count;
          end
        end
        if (idle) begin
          count = (room > 2048) ? 2048 : room;
          expect_word(xgem_header(14'(8 * (count - 1)), {2'd0, 16'hFFFF, 18'd0}, 1'b1));
          for (int w = 1; w < count; w++)
            expect_word(64'd0);
          room -= count;
        end
      end
    end

    item.report = 1'b0;
    item.trailer = 1'b1;
    item.first = 1'b0;
    push_item(item);
  endtask

  task automatic issue_burst(input beat_t allocations [$]);
    model_burst(allocations);
    foreach (allocations[a]) begin
      beats.push_back(allocations[a]);
      if (path_enable)
        path_beats.push_back(allocations[a]);
    end
  endtask

  function automatic beat_t make_beat(input bit first, input bit last, input int grant, input int index,
                                      input int profile, input bit ploam, input bit report);
    beat_t beat;
    beat.first = first;
    beat.last = last;
    beat.grant = 17'(grant);
    beat.index = 8'(index);
    beat.profile = 4'(profile);
    beat.ploam = ploam;
    beat.report = report;
    return beat;
  endfunction

  // Stores a frame of the given length, the first `stored_words` payload words now, the rest later
  task automatic store_frame(input int queue, input int length, input int stored_words = -1,
                             input bit pad = 1'b0);
    logic [63:0] word;
    int          words;
    words = (length + 7) / 8;
    if (stored_words < 0 || stored_words > words)
      stored_words = words;
    word = {1'b1, 13'($urandom()), 50'({$urandom(), $urandom()})};
    word[13:0] = 14'(length);
    queue_words[queue].push_back(word);
    model_words[queue].push_back(word);
    if (path_enable)
      path_send.push_back({words == 0, 1'b1, 3'(queue), word});
    for (int w = 0; w < words; w++) begin
      word = {$urandom(), $urandom()};
      if (path_enable)
        path_send.push_back({w == words - 1, 1'b0, 3'(queue), word});
      if (w < stored_words) begin
        queue_words[queue].push_back(word);
        model_words[queue].push_back(word);
      end else begin
        pending_words[queue].push_back(word);
      end
    end
    if (pad && stored_words == words) begin
      queue_words[queue].push_back(64'd0);
      model_words[queue].push_back(64'd0);
    end
  endtask

  task automatic store_pending(input int queue);
    while (pending_words[queue].size() > 0) begin
      queue_words[queue].push_back(pending_words[queue][0]);
      model_words[queue].push_back(pending_words[queue].pop_front());
    end
  endtask

  // Stores pending words of a frame until the queue holds `limit` words
  task automatic store_pending_up_to(input int queue, input int limit);
    while (pending_words[queue].size() > 0 && queue_words[queue].size() < limit) begin
      queue_words[queue].push_back(pending_words[queue][0]);
      model_words[queue].push_back(pending_words[queue].pop_front());
    end
  endtask

  // A frame longer than the queue, sent in fragments while the queue refills between bursts
  task automatic long_frame(input int length, input int stored_words);
    beat_t allocations [$];
    int    round;
    store_frame(0, length, stored_words);
    round = 0;
    while (pending_words[0].size() > 0 || rest_valid[0] || model_words[0].size() > 0) begin
      allocations.delete();
      allocations.push_back(make_beat(1'b1, 1'b1, $urandom_range(700, 200), 5, 0, 1'b0, 1'b0));
      issue_burst(allocations);
      wait_done($sformatf("frame of %0d bytes, burst %0d", length, round));
      store_pending_up_to(0, 500);
      round++;
    end
  endtask

  task automatic map_queue(input int queue, input int index, input bit enable);
    qmap[8*queue +: 8] = 8'(index);
    qen[queue] = enable;
  endtask

  task automatic write_ploam_slot(input int slot);
    for (int w = 0; w < 8; w++) begin
      @(negedge clk);
      ploam_memory[8*slot + w] = {$urandom(), $urandom()};
      ploam_wr_en = 1'b1;
      ploam_wr_addr = 6'(8*slot + w);
      ploam_wr_data = ploam_memory[8*slot + w];
      @(negedge clk);
      ploam_wr_en = 1'b0;
    end
    @(negedge clk);
    ploam_ready[slot] = 1'b1;
    model_ready[slot] = 1'b1;
  endtask

  // Report update at the port, at most one every second cycle
  task automatic report_update(input int index, input logic [31:0] value);
    @(negedge clk);
    rpt_valid = 1'b1;
    rpt_index = 8'(index);
    rpt_data = value;
    @(negedge clk);
    rpt_valid = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(input string phase);
    longint limit;
    limit = cycle + 200000;
    while ((expected.size() > 0 || beats.size() > 0 || alloc_valid || path_expected.size() > 0
            || path_beats.size() > 0 || path_alloc_valid) && cycle < limit)
      @(posedge clk);
    cycles(20);
    if (expected.size() > 0 || beats.size() > 0)
      fail($sformatf("%s: %0d words and %0d allocations still due", phase, expected.size(), beats.size()));
    if (path_expected.size() > 0 || path_beats.size() > 0)
      fail($sformatf("%s: %0d words and %0d allocations still due through the buffer", phase,
                     path_expected.size(), path_beats.size()));
  endtask

  // QUEUE STAND-IN
  // Every queue shows its own head word, held back at random as a slot that is still being read.
  // The stored count takes a pop into account from the next cycle on.
  logic [QUEUES-1:0] head_shown = '0;
  logic [63:0]       head_word [QUEUES];

  assign rd_valid = head_shown[rd_queue];
  assign rd_data = head_word[rd_queue];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rd_pop) begin
      if (!rd_valid)
        fail("rd_pop without rd_valid");
      else if (queue_words[rd_queue].size() == 0)
        fail("pop from an empty queue");
      else
        void'(queue_words[rd_queue].pop_front());
    end
    for (int q = 0; q < QUEUES; q++) begin
      head_shown[q] <= rst_n && queue_words[q].size() > 0 && $urandom_range(99) >= stall_percent;
      head_word[q] <= (queue_words[q].size() > 0) ? queue_words[q][0] : {$urandom(), $urandom()};
      q_stored[10*q +: 10] <= 10'(queue_words[q].size());
    end
  end

  // ALLOCATION DRIVER
  always @(posedge clk) begin
    bit taken;
    taken = alloc_valid && alloc_ready;
    if (taken)
      void'(beats.pop_front());
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else if (!alloc_valid || taken) begin
      if (beats.size() > 0 && $urandom_range(99) >= alloc_gap_percent) begin
        alloc_valid <= 1'b1;
        alloc_beat <= beats[0];
      end else begin
        alloc_valid <= 1'b0;
      end
    end
  end

  // PLOAM READY FLAGS, AS THE REGISTER FILE KEEPS THEM
  always @(posedge clk) begin
    if (ploam_clear != 8'd0) begin
      if ($countones(ploam_clear) != 1)
        fail($sformatf("ploam_clear %b", ploam_clear));
      else if (expected_clears.size() == 0)
        fail($sformatf("unexpected ploam_clear %b", ploam_clear));
      else if (ploam_clear != 8'(1 << expected_clears[0]))
        fail($sformatf("ploam_clear %b, expected slot %0d", ploam_clear, expected_clears[0]));
      if (expected_clears.size() > 0)
        void'(expected_clears.pop_front());
      ploam_ready <= ploam_ready & ~ploam_clear;
    end
  end

  // REPORT STORE ORDER
  // A read returns every update that was in the port register up to its own cycle.
  logic last_report_read = 1'b0;

  always @(negedge clk) begin
    if (u_dut.report_port_valid)
      report_shadow[u_dut.report_port_index] = u_dut.report_port_data;
    if (u_dut.report_read) begin
      if (last_report_read)
        fail("report store read in two cycles in a row");
      report_read_count++;
      if (u_dut.report_port_valid) begin
        report_collisions++;
        if (u_dut.report_port_index == u_dut.next_index)
          report_same_index++;
      end
      report_reads[u_dut.next_index].push_back(report_shadow[u_dut.next_index]);
    end
    last_report_read = u_dut.report_read;
  end

  // ENCODER SINK AND CHECKER
  always @(posedge clk) begin
    item_t       item;
    logic [63:0] want;
    if (rst_n)
      enc_ready <= $urandom_range(99) < ready_percent;
    if (enc_valid && enc_ready) begin
      if (rate_probe) begin
        if (rate_words == 0)
          rate_start = cycle;
        rate_end = cycle;
        rate_words++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", enc_data));
      end else begin
        item = expected.pop_front();
        if (item.report) begin
          if (report_reads[item.index].size() == 0) begin
            fail($sformatf("report word of index %0d sent before its read", item.index));
            want = 'x;
          end else begin
            want = {report_reads[item.index].pop_front(), item.index, 24'd0};
          end
        end else if (item.trailer) begin
          want = bip_check;
        end else begin
          want = item.word;
        end
        if (enc_data !== want)
          fail($sformatf("word %0d: got %h, expected %h", words_checked, enc_data, want));
        if (enc_first !== item.first)
          fail($sformatf("word %0d: enc_first %b", words_checked, enc_first));
        if (enc_last !== item.trailer)
          fail($sformatf("word %0d: enc_last %b", words_checked, enc_last));
        if (item.first) begin
          if ({enc_punct, enc_k} !== expected_profile[0])
            fail($sformatf("profile fields %h/%h, expected %h", enc_punct, enc_k, expected_profile[0]));
          void'(expected_profile.pop_front());
          bip_check = want;
        end else if (!item.trailer) begin
          bip_check = bip_check ^ want;
        end
        if (item.trailer)
          bursts_checked++;
        words_checked++;
      end
    end
  end

  // Header kinds seen on the port, from the pipeline's own marks
  always @(posedge clk) begin
    if (u_dut.s3_valid && u_dut.s3_kind == 3'd3) begin
      headers_seen++;
      if (u_dut.decide_idle)
        idle_frames_seen++;
      else if (!u_dut.decide_last)
        fragments_seen++;
    end else if (u_dut.s3_valid && u_dut.s3_kind == 3'd7) begin
      headers_seen++;
      if (u_dut.s3_data[47:32] == 16'hFFFF)
        idle_frames_seen++;
    end
  end

  // BUFFER AND ASSEMBLER TOGETHER
  // From the short-allocation cases on, the same frames and bursts also go through the real
  // prefetch buffer into a second assembler whose encoder port is always ready. Its words are
  // checked against the same model, and its empty cycles inside a burst are counted.
  logic         path_xgem_valid = 1'b0;
  logic [63:0]  path_xgem_data = '0;
  logic [4:0]   path_xgem_side = '0;
  logic [7:0]   path_xgem_ready;
  logic [2:0]   path_rd_queue;
  logic [63:0]  path_rd_data;
  logic         path_rd_valid;
  logic         path_rd_pop;
  logic [79:0]  path_q_stored;
  logic         path_length_error;
  logic         path_alloc_valid = 1'b0;
  logic         path_alloc_ready;
  beat_t        path_alloc_beat = '0;
  logic         path_enc_valid;
  logic [63:0]  path_enc_data;
  logic         path_enc_first;
  logic         path_enc_last;
  logic [7:0]   path_enc_k;
  logic [4:0]   path_enc_punct;
  logic [7:0]   path_ploam_clear;

  prefetch_buffer u_path_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .xgem_valid           (path_xgem_valid),
    .xgem_data            (path_xgem_data),
    .xgem_side            (path_xgem_side),
    .xgem_ready           (path_xgem_ready),
    .rd_queue             (path_rd_queue),
    .rd_data              (path_rd_data),
    .rd_valid             (path_rd_valid),
    .rd_pop               (path_rd_pop),
    .q_stored             (path_q_stored),
    .ev_xgem_length_error (path_length_error)
  );

  burst_assembler u_path (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .alloc_valid     (path_alloc_valid),
    .alloc_ready     (path_alloc_ready),
    .alloc_first     (path_alloc_beat.first),
    .alloc_last      (path_alloc_beat.last),
    .alloc_grant     (path_alloc_beat.grant),
    .alloc_index     (path_alloc_beat.index),
    .alloc_profile   (path_alloc_beat.profile),
    .alloc_ploam     (path_alloc_beat.ploam),
    .alloc_report    (path_alloc_beat.report),
    .rd_queue        (path_rd_queue),
    .rd_data         (path_rd_data),
    .rd_valid        (path_rd_valid),
    .rd_pop          (path_rd_pop),
    .q_stored        (path_q_stored),
    .enc_valid       (path_enc_valid),
    .enc_ready       (1'b1),
    .enc_data        (path_enc_data),
    .enc_first       (path_enc_first),
    .enc_last        (path_enc_last),
    .enc_k           (path_enc_k),
    .enc_punct       (path_enc_punct),
    .rpt_valid       (rpt_valid),
    .rpt_index       (rpt_index),
    .rpt_data        (rpt_data),
    .ploam_wr_en     (ploam_wr_en),
    .ploam_wr_addr   (ploam_wr_addr),
    .ploam_wr_data   (ploam_wr_data),
    .ploam_clear     (path_ploam_clear),
    .cfg_ploam_ready (8'd0),
    .cfg_onu_id      (onu_id),
    .cfg_qmap        (qmap),
    .cfg_qen         (qen),
    .cfg_profile     (profiles)
  );

  // Ingress in store order, each word held until its queue's ready takes it
  always @(posedge clk) begin
    if (!rst_n) begin
      path_xgem_valid <= 1'b0;
    end else begin
      if (path_xgem_valid && path_xgem_ready[path_xgem_side[2:0]])
        void'(path_send.pop_front());
      path_xgem_valid <= path_send.size() > 0;
      if (path_send.size() > 0)
        {path_xgem_side, path_xgem_data} <= path_send[0];
    end
  end

  always @(posedge clk) begin
    bit taken;
    taken = path_alloc_valid && path_alloc_ready;
    if (taken)
      void'(path_beats.pop_front());
    if (!rst_n)
      path_alloc_valid <= 1'b0;
    else if (!path_alloc_valid || taken) begin
      path_alloc_valid <= path_beats.size() > 0;
      if (path_beats.size() > 0)
        path_alloc_beat <= path_beats[0];
    end
  end

  always @(posedge clk) begin
    item_t       item;
    logic [63:0] want;
    if (path_enc_valid) begin
      if (rate_probe) begin
        if (path_rate_words == 0)
          path_rate_start = cycle;
        path_rate_end = cycle;
        path_rate_words++;
      end
      if (path_expected.size() == 0) begin
        fail($sformatf("through the buffer: unexpected word %h", path_enc_data));
      end else begin
        item = path_expected.pop_front();
        if (item.report)
          want = {report_shadow[item.index], item.index, 24'd0};
        else if (item.trailer)
          want = path_bip;
        else
          want = item.word;
        if (path_enc_data !== want || path_enc_first !== item.first || path_enc_last !== item.trailer)
          fail($sformatf("through the buffer, word %0d: got %h (first %b, last %b), expected %h",
                         path_words_checked, path_enc_data, path_enc_first, path_enc_last, want));
        if (item.first)
          path_bip = want;
        else if (!item.trailer)
          path_bip = path_bip ^ want;
        path_words_checked++;
      end
    end
  end

  // Waits until every frame sent to the real buffer is stored there
  task automatic path_settle();
    while (path_send.size() > 0 || path_xgem_valid)
      @(posedge clk);
    cycles(16);
  endtask

  // One burst with both assemblers measured: no empty cycle between its first and last word
  task automatic gap_free_burst(input string name, input beat_t allocations [$], input bit required = 1'b1);
    path_settle();
    rate_words = 0;
    path_rate_words = 0;
    issue_burst(allocations);
    rate_probe = 1'b1;
    wait_done(name);
    rate_probe = 1'b0;
    $display("%s: %0d words in %0d cycles, through the buffer %0d words in %0d cycles", name,
             rate_words, rate_end - rate_start + 1, path_rate_words, path_rate_end - path_rate_start + 1);
    if (required && (rate_words != rate_end - rate_start + 1 || path_rate_words != path_rate_end - path_rate_start + 1))
      fail($sformatf("%s: empty cycles inside the burst", name));
  endtask

  // Sends every stored word and rest, so that the model and both assemblers start from empty queues
  task automatic drain_queues();
    beat_t allocations [$];
    bit    busy;
    for (int q = 0; q < QUEUES; q++)
      store_pending(q);
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      allocations.delete();
      for (int q = 0; q < QUEUES; q++) begin
        if (model_words[q].size() > 0 || rest_valid[q]) begin
          busy = 1'b1;
          allocations.push_back(make_beat(allocations.size() == 0, 1'b0, model_words[q].size() + 4, q, 0, 1'b0, 1'b0));
        end
      end
      if (busy) begin
        allocations[allocations.size() - 1].last = 1'b1;
        path_settle();
        issue_burst(allocations);
        wait_done("drain");
      end
    end
  endtask

  // SCENARIOS
  beat_t burst [$];
  int    index;
  int    grant;
  int    queue_count;

  initial begin
    for (int p = 0; p < 16; p++)
      profiles[24*p +: 24] = {8'(p), 3'd0, 5'(p + 3), 8'(100 + p)};
    for (int i = 0; i < 256; i++)
      report_shadow[i] = '0;
    for (int q = 0; q < QUEUES; q++)
      rest_valid[q] = 1'b0;

    cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(5);

    // Report store contents. The store has no reset, so every index is written once first: the
    // later scenarios read indices of their own, and the model takes them as 0.
    for (int i = 0; i < 256; i++)
      report_update(i, 32'd0);
    for (int i = 0; i < 16; i++)
      report_update(i, 32'hA000_0000 + 32'(i));
    report_update(77, 32'hA000_004D);
    report_update(200, 32'hA000_00C8);

    // Whole frames, a PLOAM message, a report and idle fill
    map_queue(0, 5, 1'b1);
    write_ploam_slot(0);
    store_frame(0, 64);
    store_frame(0, 13);
    store_frame(0, 0);
    store_frame(0, 8, -1, 1'b1);
    store_frame(0, 1);
    cycles(3);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b1, 40, 5, 3, 1'b1, 1'b1));
    issue_burst(burst);
    wait_done("whole frames");

    // Fragment at the end of an allocation, its rest first in the next burst of that Alloc-ID,
    // while another queue flows in between
    map_queue(1, 9, 1'b1);
    store_frame(0, 200);
    store_frame(0, 24);
    store_frame(1, 40);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b0, 10, 5, 1, 1'b0, 1'b0));
    burst.push_back(make_beat(1'b0, 1'b1, 12, 9, 1, 1'b0, 1'b1));
    issue_burst(burst);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b0, 8, 9, 2, 1'b0, 1'b0));
    burst.push_back(make_beat(1'b0, 1'b1, 30, 5, 2, 1'b0, 1'b0));
    issue_burst(burst);
    wait_done("fragments");

    // Frame partly stored: a fragment of the stored words, idle fill, the rest later
    store_frame(0, 80, 3);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b1, 20, 5, 0, 1'b0, 1'b0));
    issue_burst(burst);
    wait_done("partly stored");
    store_pending(0);
    store_frame(0, 16, 0);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b1, 20, 5, 0, 1'b0, 1'b0));
    issue_burst(burst);
    wait_done("rest of a partly stored frame");
    store_pending(0);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b1, 6, 5, 0, 1'b0, 1'b0));
    issue_burst(burst);
    wait_done("frame stored after its descriptor");

    // One word of room at a frame boundary, pads, and an index that no queue serves
    store_frame(0, 16, -1, 1'b1);
    store_frame(0, 16);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b0, 4, 5, 4, 1'b0, 1'b0));
    burst.push_back(make_beat(1'b0, 1'b0, 3, 77, 4, 1'b0, 1'b1));
    burst.push_back(make_beat(1'b0, 1'b1, 5000, 5, 4, 1'b0, 1'b0));
    issue_burst(burst);
    wait_done("one word of room, long idle fill");

    // Frames of 2,048 payload words (the second with its descriptor stored alone first) and of
    // 2,047, then the largest grant, almost all idle fill
    long_frame(16383, 300);
    long_frame(16377, 0);
    long_frame(16376, 450);
    store_frame(0, 100);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b1, 97000, 5, 2, 1'b0, 1'b1));
    issue_burst(burst);
    wait_done("largest grant");

    // PLOAM slot not ready, then two ready slots in turn, with a disabled queue
    map_queue(2, 9, 1'b0);
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b1, 3, 9, 6, 1'b1, 1'b0));
    issue_burst(burst);
    wait_done("PLOAM slot not ready");
    write_ploam_slot(1);
    write_ploam_slot(2);
    for (int b = 0; b < 3; b++) begin
      burst.delete();
      burst.push_back(make_beat(1'b1, 1'b1, 2, 9, 7, 1'b1, 1'b1));
      issue_burst(burst);
    end
    wait_done("PLOAM slots in turn");

    // Report updates at the full allowed rate while bursts read reports
    for (int q = 0; q < QUEUES; q++)
      map_queue(q, q, 1'b1);
    for (int b = 0; b < 40; b++) begin
      burst.delete();
      for (int a = 0; a < 4; a++)
        burst.push_back(make_beat(a == 0, a == 3, $urandom_range(3, 1), $urandom_range(3), b % 16, 1'b0, 1'b1));
      issue_burst(burst);
    end
    fork
      begin
        for (int u = 0; u < 400; u++)
          report_update($urandom_range(3), {16'hB000 + 16'(u), 16'($urandom())});
      end
    join_none
    wait_done("report updates during reads");
    cycles(900);
    for (int i = 0; i < 4; i++) begin
      burst.delete();
      burst.push_back(make_beat(1'b1, 1'b1, 1, i, 0, 1'b0, 1'b1));
      issue_burst(burst);
    end
    wait_done("report words after the updates");
    for (int i = 0; i < 4; i++) begin
      if (report_reads[i].size() != 0)
        fail($sformatf("index %0d: %0d report reads never checked", i, report_reads[i].size()));
    end

    // Random traffic with backpressure and read stalls
    ready_percent = 70;
    stall_percent = 15;
    for (int round = 0; round < 60; round++) begin
      if (round % 8 == 0)
        write_ploam_slot(model_ploam_next);
      for (int q = 0; q < QUEUES; q++) begin
        store_pending(q);
        while (queue_words[q].size() < 200 && pending_words[q].size() == 0 && $urandom_range(3) != 0) begin
          if ($urandom_range(9) == 0)
            store_frame(q, $urandom_range(600), $urandom_range(20), 1'($urandom_range(1)));
          else
            store_frame(q, $urandom_range(40), -1, 1'($urandom_range(1)));
        end
      end
      for (int b = 0; b < 2; b++) begin
        burst.delete();
        queue_count = $urandom_range(4, 1);
        for (int a = 0; a < queue_count; a++) begin
          index = ($urandom_range(9) == 0) ? 200 : $urandom_range(7);
          grant = ($urandom_range(4) == 0) ? $urandom_range(6, 1) : $urandom_range(120, 1);
          burst.push_back(make_beat(a == 0, a == queue_count - 1, grant, index, $urandom_range(15),
                                    1'($urandom_range(1)), 1'($urandom_range(1))));
        end
        issue_burst(burst);
      end
      wait_done($sformatf("random round %0d", round));
    end

    // Rate with frames of one, two and three payload words, encoder always ready
    ready_percent = 100;
    stall_percent = 0;
    cycles(10);
    for (int q = 0; q < QUEUES; q++) begin
      store_pending(q);
      for (int k = 0; k < 120; k++)
        store_frame(q, 8 * (1 + k % 3));
    end
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b1, 300, 3, 0, 1'b0, 1'b0));
    issue_burst(burst);
    rate_probe = 1'b1;
    wait_done("rate of short frames");
    rate_probe = 1'b0;
    $display("short frames: %0d words in %0d cycles", rate_words, rate_end - rate_start + 1);

    // Rate with eight allocations of 40 words on eight queues, reports included
    rate_words = 0;
    burst.delete();
    for (int a = 0; a < 8; a++)
      burst.push_back(make_beat(a == 0, a == 7, 40, (a * 5) % 8, 0, 1'b0, 1'(a % 2)));
    issue_burst(burst);
    rate_probe = 1'b1;
    wait_done("rate across queues");
    rate_probe = 1'b0;
    $display("eight allocations: %0d words in %0d cycles", rate_words, rate_end - rate_start + 1);

    // Rate with frames without payload and allocations of two words, back to back: a word a cycle
    alloc_gap_percent = 0;
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b1, 1500, 6, 0, 1'b0, 1'b0));
    issue_burst(burst);
    wait_done("queue 6 emptied");
    for (int k = 0; k < 200; k++)
      store_frame(6, 0);
    cycles(10);
    rate_words = 0;
    burst.delete();
    burst.push_back(make_beat(1'b1, 1'b0, 150, 6, 0, 1'b0, 1'b0));
    for (int a = 0; a < 60; a++)
      burst.push_back(make_beat(1'b0, 1'b0, 2, 100 + a, 0, 1'b0, 1'b1));
    for (int a = 0; a < 40; a++)
      burst.push_back(make_beat(1'b0, a == 39, 2, 6, 0, 1'b0, 1'b0));
    issue_burst(burst);
    rate_probe = 1'b1;
    wait_done("rate of short items");
    rate_probe = 1'b0;
    $display("short items: %0d words in %0d cycles", rate_words, rate_end - rate_start + 1);
    if (rate_words < rate_end - rate_start - 3)
      fail($sformatf("short items: %0d words in %0d cycles", rate_words, rate_end - rate_start + 1));

    // SHORT ALLOCATIONS ACROSS QUEUES
    // Every queue has its own read head, so no queue change may leave an empty cycle. Each case
    // runs on the stand-in and through the real buffer, with full queues and the encoder always
    // ready.
    for (int q = 0; q < QUEUES; q++)
      map_queue(q, q, 1'b1);
    drain_queues();
    path_enable = 1'b1;
    alloc_gap_percent = 0;

    // Allocations of 14 words on queues 0 and 1 in turn, both full of 64-byte frames. Each
    // queue's frames are sent back to back, so that the buffer writes no pad.
    for (int q = 0; q < 2; q++)
      for (int k = 0; k < 56; k++)
        store_frame(q, 64);
    burst.delete();
    for (int a = 0; a < 16; a++)
      burst.push_back(make_beat(a == 0, a == 15, 14, a % 2, 0, 1'b0, 1'b0));
    gap_free_burst("16 allocations of 14 words, queues 0 and 1", burst);
    burst.delete();
    for (int a = 0; a < 32; a++)
      burst.push_back(make_beat(a == 0, a == 31, 14, a % 2, 0, 1'b0, 1'b0));
    gap_free_burst("32 allocations of 14 words, queues 0 and 1", burst);
    drain_queues();

    // Allocations of two words, and of one and two words in turn, over all eight queues
    for (int q = 0; q < QUEUES; q++)
      for (int k = 0; k < 24; k++)
        store_frame(q, $urandom_range(48, 1));
    burst.delete();
    for (int a = 0; a < 96; a++)
      burst.push_back(make_beat(a == 0, a == 95, 2, a % 8, 0, 1'b0, 1'b0));
    gap_free_burst("2-word allocations over eight queues", burst);
    burst.delete();
    for (int a = 0; a < 96; a++)
      burst.push_back(make_beat(a == 0, a == 95, 1 + a % 2, a % 8, 0, 1'b0, 1'b0));
    gap_free_burst("1- and 2-word allocations over eight queues", burst);

    // Next allocation on the same queue, three in a row, with rests carried between them
    burst.delete();
    for (int a = 0; a < 48; a++)
      burst.push_back(make_beat(a == 0, a == 47, $urandom_range(9, 3), (a / 3) % 8, 0, 1'b0, 1'b0));
    gap_free_burst("same queue three times in a row", burst);
    drain_queues();

    // Random short allocations: grants 1 to 20, report words, an index that no queue serves
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < QUEUES; q++)
        while (model_words[q].size() < 300)
          store_frame(q, $urandom_range(160));
      burst.delete();
      for (int a = 0; a < 40; a++) begin
        grant = $urandom_range(20, 1);
        index = ($urandom_range(9) == 0) ? 200 : $urandom_range(7);
        burst.push_back(make_beat(a == 0, a == 39, grant, index, b, 1'b0,
                                  1'($urandom_range(1)) && !(grant == 1 && a > 0 && burst[a - 1].grant == 1)));
      end
      gap_free_burst($sformatf("random short allocations %0d", b), burst);
    end
    drain_queues();

    // Report words alone, one allocation after another: the report store is read at most every
    // other cycle, so these go at one word in two cycles. Shown, not required.
    burst.delete();
    for (int a = 0; a < 24; a++)
      burst.push_back(make_beat(a == 0, a == 23, 1, a % 8, 0, 1'b0, 1'b1));
    gap_free_burst("report words alone", burst, 1'b0);

    // Reset in mid-traffic, then the same traffic again from the first cycle after it
    for (int q = 0; q < QUEUES; q++)
      for (int k = 0; k < 24; k++)
        store_frame(q, $urandom_range(48, 1));
    path_settle();
    burst.delete();
    for (int a = 0; a < 96; a++)
      burst.push_back(make_beat(a == 0, a == 95, 2 + a % 5, a % 8, 0, 1'b0, 1'($urandom_range(1))));
    issue_burst(burst);
    cycles(120);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(4);
    expected.delete();
    expected_profile.delete();
    beats.delete();
    path_expected.delete();
    path_beats.delete();
    path_send.delete();
    expected_clears.delete();
    for (int q = 0; q < QUEUES; q++) begin
      queue_words[q].delete();
      model_words[q].delete();
      pending_words[q].delete();
      rest_valid[q] = 1'b0;
    end
    for (int i = 0; i < 256; i++)
      report_reads[i].delete();
    ploam_ready = '0;
    model_ready = '0;
    model_ploam_next = 0;
    @(negedge clk);
    rst_n = 1'b1;
    for (int q = 0; q < QUEUES; q++)
      for (int k = 0; k < 24; k++)
        store_frame(q, $urandom_range(48, 1));
    burst.delete();
    for (int a = 0; a < 96; a++)
      burst.push_back(make_beat(a == 0, a == 95, 2 + a % 3, (3 * a) % 8, 0, 1'b0, 1'b0));
    gap_free_burst("short allocations after a reset in mid-traffic", burst);
    drain_queues();
    path_enable = 1'b0;

    if (expected_clears.size() != 0)
      fail($sformatf("%0d PLOAM slots never cleared", expected_clears.size()));
    if (report_same_index == 0)
      fail("no update met a read of its own index");
    if (fragments_seen == 0 || idle_frames_seen == 0)
      fail("no fragment or no idle frame was sent");

    $display("bursts %0d, words %0d, XGEM headers %0d (fragments %0d, idle %0d), PLOAM bursts %0d",
             bursts_checked, words_checked, headers_seen, fragments_seen, idle_frames_seen, ploam_bursts);
    $display("report reads %0d, updates meeting a read %0d, of the same index %0d",
             report_read_count, report_collisions, report_same_index);
    $display("words through the buffer %0d", path_words_checked);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("TEST FAIL: time-out");
    $finish;
  end

endmodule
