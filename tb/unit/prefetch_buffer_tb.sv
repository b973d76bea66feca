// Unit testbench of the prefetch buffer with random frames and a reader that changes queue at random.
module prefetch_buffer_tb;

  localparam int QUEUES = 8;
  localparam int RING = 1024;
  localparam int HISTORY = 16;
  localparam int READY_LIMIT = 504;
  localparam int SETTLE_CYCLES = 8;                // a queue left alone this long shows its head at once
  localparam int CYCLE_LIMIT = 300000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        xgem_valid = 1'b0;
  logic [63:0] xgem_data = '0;
  logic [4:0]  xgem_side = '0;
  logic [7:0]  xgem_ready;
  logic [2:0]  rd_queue = '0;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic        rd_pop = 1'b0;
  logic [79:0] q_stored;
  logic        ev_xgem_length_error;

  always #5 clk = !clk;

  prefetch_buffer u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .xgem_valid           (xgem_valid),
    .xgem_data            (xgem_data),
    .xgem_side            (xgem_side),
    .xgem_ready           (xgem_ready),
    .rd_queue             (rd_queue),
    .rd_data              (rd_data),
    .rd_valid             (rd_valid),
    .rd_pop               (rd_pop),
    .q_stored             (q_stored),
    .ev_xgem_length_error (ev_xgem_length_error)
  );

  // MODEL STATE
  logic [63:0] expect_word [QUEUES][RING];
  logic        expect_pad [QUEUES][RING];
  int          head [QUEUES];
  int          tail [QUEUES];                      // words and pads appended
  int          transfers [QUEUES];
  int          pads [QUEUES];
  int          pops [QUEUES];
  int          last_transfer [QUEUES];
  logic        last_ends_frame [QUEUES];
  int          history_transfers [QUEUES][HISTORY];
  int          history_pads [QUEUES][HISTORY];
  int          history_pops [QUEUES][HISTORY];
  int          history_stored [QUEUES][HISTORY];
  int          written_before [QUEUES];

  int          cycle = 0;
  int          checked_from = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          pads_seen = 0;
  int          frames_sent = 0;
  int          long_frames = 0;
  int          bad_frames = 0;
  int          length_events = 0;
  int          expected_events = 0;
  logic        frame_error_counted = 1'b0;
  int          switches = 0;
  int          first_cycle_checks = 0;

  // Sender state
  logic        sending = 1'b0;
  logic        sender_enable = 1'b0;
  int          valid_percent = 100;
  int          send_queue = 0;
  int          frame_total = 0;
  int          frame_index = 0;
  int          frame_eof_early = -1;
  logic        frame_eof_last = 1'b1;
  logic        frame_bad = 1'b0;
  logic [63:0] frame_descriptor = '0;
  logic [63:0] next_word = '0;
  logic [4:0]  next_side = '0;
  int          force_queue = -1;
  int          force_length = -1;

  // Reader state
  int          pop_percent = 100;
  logic        reader_enable = 1'b0;
  int          reader_queue = 0;
  int          starved = 0;
  int          force_select = -1;
  logic        random_selects = 1'b1;
  int          switch_percent = 1;
  int          run_left = 0;                        // pops left on this queue in the switching rate case
  logic        switching_rate = 1'b0;

  // Sustained rate probe
  logic        rate_probe = 1'b0;
  int          rate_pops = 0;
  int          rate_cycles = 0;
  int          single_pops = 0;
  int          single_cycles = 0;

  function automatic int stored_of(int q);
    return int'(q_stored[10*q +: 10]);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic model_reset();
    for (int q = 0; q < QUEUES; q++) begin
      head[q] = 0;
      tail[q] = 0;
      transfers[q] = 0;
      pads[q] = 0;
      pops[q] = 0;
      last_transfer[q] = -100;
      last_ends_frame[q] = 1'b0;
      written_before[q] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        history_transfers[q][h] = 0;
        history_pads[q][h] = 0;
        history_pops[q][h] = 0;
        history_stored[q][h] = 0;
      end
    end
    sending = 1'b0;
    reader_queue = 0;
  endtask

  task automatic append(int q, logic [63:0] value, logic is_pad);
    expect_word[q][tail[q] % RING] = value;
    expect_pad[q][tail[q] % RING] = is_pad;
    tail[q]++;
  endtask

  // FRAME GENERATOR
  task automatic start_frame();
    int length;
    int pick;
    pick = $urandom_range(99);
    if (force_length >= 0)
      length = force_length;
    else if (pick < 45)
      length = $urandom_range(64);
    else if (pick < 75)
      length = $urandom_range(600);
    else if (pick < 93)
      length = $urandom_range(4088);
    else
      length = $urandom_range(5000, 4089);
    if (length > 4088)
      long_frames++;
    send_queue = (force_queue >= 0) ? force_queue : $urandom_range(QUEUES - 1);
    frame_total = 1 + (length + 7) / 8;
    frame_index = 0;
    frame_bad = ($urandom_range(99) < 4);
    frame_eof_early = -1;
    frame_eof_last = 1'b1;
    if (frame_bad) begin
      if (frame_total > 1 && $urandom_range(1) == 1) begin
        frame_eof_early = $urandom_range(frame_total - 2);
        frame_eof_last = 1'($urandom_range(1));
      end else begin
        frame_eof_last = 1'b0;
      end
      bad_frames++;
    end
    frame_error_counted = 1'b0;
    frame_descriptor = {$urandom(), $urandom()};
    frame_descriptor[13:0] = 14'(length);
    sending = 1'b1;
    frames_sent++;
  endtask

  task automatic prepare_word();
    logic eof;
    eof = (frame_index == frame_total - 1) ? frame_eof_last : (frame_index == frame_eof_early);
    next_word = (frame_index == 0) ? frame_descriptor : {$urandom(), $urandom()};
    next_side = {eof, frame_index == 0, 3'(send_queue)};
  endtask

  // CYCLE COUNT AND WATCHDOG
  logic reset_seen = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= !rst_n;
    if (cycle > CYCLE_LIMIT)
      $fatal(1, "TEST FAIL: no end after %0d cycles, %0d errors", cycle, errors);
  end

  // STIMULUS AND CHECKS
  // Everything runs on the falling edge: outputs of the last rising edge are stable, and the
  // inputs for the next rising edge are set here.
  always @(negedge clk) begin
    int n;
    int written;
    int expected_used;
    logic expected_ready;
    logic transfer;
    logic popped;
    int old_queue;
    n = cycle;

    // In reset
    if (!rst_n) begin
      if (reset_seen && xgem_ready != 8'd0)
        fail($sformatf("xgem_ready %b high in reset", xgem_ready));
      xgem_valid <= 1'($urandom_range(1));
      xgem_data <= {$urandom(), $urandom()};
      xgem_side <= 5'($urandom());
      rd_pop <= 1'b0;
      model_reset();
      expected_events = length_events;
      checked_from = n + 3;
    end else begin

      // History of transfers, pads and pops
      for (int q = 0; q < QUEUES; q++) begin
        history_transfers[q][n % HISTORY] = transfers[q];
        history_pads[q][n % HISTORY] = pads[q];
        history_pops[q][n % HISTORY] = pops[q];
        history_stored[q][n % HISTORY] = stored_of(q);
      end

      if (n >= checked_from) begin
        for (int q = 0; q < QUEUES; q++) begin
          // Ready from the room two edges back
          expected_used = history_transfers[q][(n - 2) % HISTORY] + history_pads[q][(n - 1) % HISTORY]
                        - history_pops[q][(n - 1) % HISTORY];
          expected_ready = expected_used <= READY_LIMIT;
          if (xgem_ready[q] !== expected_ready)
            fail($sformatf("queue %0d ready %b, expected %b (room used %0d)",
                           q, xgem_ready[q], expected_ready, expected_used));
          if (tail[q] - head[q] > 512)
            fail($sformatf("queue %0d overflow: %0d words", q, tail[q] - head[q]));

          // Stored words: written whole slots, never ahead of the words accepted
          written = stored_of(q) + pops[q];
          if (written % 2 != 0)
            fail($sformatf("queue %0d written count %0d is odd", q, written));
          if (written > transfers[q] + pads[q])
            fail($sformatf("queue %0d stored %0d ahead of accepted words", q, stored_of(q)));
          if (written < 2 * ((history_transfers[q][(n - 2) % HISTORY] + history_pads[q][(n - 2) % HISTORY]) / 2))
            fail($sformatf("queue %0d stored %0d behind accepted words", q, stored_of(q)));
          if (written < written_before[q] || written > written_before[q] + 2)
            fail($sformatf("queue %0d written count jumped from %0d to %0d", q, written_before[q], written));
          written_before[q] = written;
        end

        // Read head of the named queue
        if (rd_valid) begin
          if (head[reader_queue] >= tail[reader_queue]) begin
            fail($sformatf("rd_valid with queue %0d empty in the model", reader_queue));
          end else if (rd_data !== expect_word[reader_queue][head[reader_queue] % RING]) begin
            fail($sformatf("queue %0d word %0d: got %h, expected %h%s", reader_queue, head[reader_queue], rd_data,
                           expect_word[reader_queue][head[reader_queue] % RING],
                           expect_pad[reader_queue][head[reader_queue] % RING] ? " (pad)" : ""));
          end
        end

        if (ev_xgem_length_error)
          length_events++;

      end

      // Pads after four cycles without a word on a half slot that ends a frame
      for (int q = 0; q < QUEUES; q++) begin
        if (n - last_transfer[q] == 4 && tail[q] % 2 == 1 && last_ends_frame[q]) begin
          append(q, 64'd0, 1'b1);
          pads[q]++;
        end
      end

      // Sender
      transfer = 1'b0;
      if (!sending && sender_enable)
        start_frame();
      if (sending && $urandom_range(99) < valid_percent) begin
        prepare_word();
        xgem_valid <= 1'b1;
        xgem_data <= next_word;
        xgem_side <= next_side;
        transfer = xgem_ready[send_queue];
      end else begin
        xgem_valid <= 1'b0;
        xgem_data <= {$urandom(), $urandom()};
        xgem_side <= 5'($urandom());
      end
      if (transfer) begin
        append(send_queue, (frame_index == 0) ? {1'b1, next_word[62:0]} : next_word, 1'b0);
        transfers[send_queue]++;
        last_transfer[send_queue] = n + 1;
        last_ends_frame[send_queue] = (frame_index == frame_total - 1);
        if (next_side[4] != (frame_index == frame_total - 1) && !frame_error_counted) begin
          expected_events++;
          frame_error_counted = 1'b1;
        end
        frame_index++;
        if (frame_index == frame_total)
          sending = 1'b0;
      end else if (sending && frame_index == 0 && force_queue < 0 && $urandom_range(99) < 5) begin
        send_queue = $urandom_range(QUEUES - 1);
      end

      // Reader
      // The named queue may change in every cycle, and a pop takes the head of the queue named
      // in its own cycle. The name is set first and the head read after it has settled. In the
      // switching rate case a run of 1 to 4 pops is taken from a random queue.
      rd_pop <= 1'b0;
      if (reader_enable) begin
        starved = rd_valid ? 0 : starved + 1;
        if (force_select >= 0 || (switching_rate && run_left <= 0)
            || (random_selects && ($urandom_range(99) < switch_percent || starved > 20))) begin
          int target;
          target = $urandom_range(QUEUES - 1);
          if (starved > 20)
            for (int q = 0; q < QUEUES; q++)
              if (stored_of(q) > stored_of(target))
                target = q;
          if (force_select >= 0)
            target = force_select;
          force_select = -1;
          run_left = $urandom_range(4, 1);
          rd_queue = 3'(target);
          if (target != reader_queue)
            switches++;
          reader_queue = target;
          starved = 0;
        end
      end
      #1;

      // A queue without a pop for SETTLE_CYCLES that then held three slots shows its head in the
      // first cycle it is named
      if (n >= checked_from + SETTLE_CYCLES
          && history_pops[reader_queue][(n - SETTLE_CYCLES) % HISTORY] == pops[reader_queue]
          && history_stored[reader_queue][(n - SETTLE_CYCLES) % HISTORY] >= 6) begin
        first_cycle_checks++;
        if (!rd_valid)
          fail($sformatf("queue %0d: no head word with %0d words stored", reader_queue, stored_of(reader_queue)));
      end

      if (reader_enable && rd_valid && $urandom_range(99) < pop_percent) begin
        if (head[reader_queue] >= tail[reader_queue])
          fail($sformatf("pop with queue %0d empty in the model", reader_queue));
        else if (rd_data !== expect_word[reader_queue][head[reader_queue] % RING])
          fail($sformatf("queue %0d word %0d at the pop: got %h, expected %h", reader_queue, head[reader_queue],
                         rd_data, expect_word[reader_queue][head[reader_queue] % RING]));
        rd_pop <= 1'b1;
        if (expect_pad[reader_queue][head[reader_queue] % RING])
          pads_seen++;
        head[reader_queue]++;
        pops[reader_queue]++;
        words_checked++;
        run_left--;
        if (rate_probe)
          rate_pops++;
      end
      if (rate_probe)
        rate_cycles++;
    end
  end

  // TEST SEQUENCE
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain_queue(int q);
    @(negedge clk);
    force_select = q;
    cycles(3);
    for (int k = 0; k < 4000 && head[q] < tail[q]; k++)
      @(posedge clk);
  endtask

  task automatic stop_sender();
    sender_enable = 1'b0;
    while (sending)
      @(posedge clk);
  endtask

  initial begin
    cycles(10);
    @(negedge clk);
    rst_n = 1'b1;

    // Random traffic with changing gaps and reader speed
    sender_enable = 1'b1;
    reader_enable = 1'b1;
    for (int phase = 0; phase < 120; phase++) begin
      valid_percent = (phase % 3 == 0) ? 100 : $urandom_range(100, 20);
      pop_percent = (phase % 4 == 0) ? 100 : $urandom_range(100, 0);
      switch_percent = (phase % 5 == 0) ? 50 : $urandom_range(10);
      cycles(1000);
    end

    // Reset in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    for (int phase = 0; phase < 20; phase++) begin
      valid_percent = $urandom_range(100, 30);
      pop_percent = $urandom_range(100, 10);
      switch_percent = $urandom_range(50);
      cycles(1000);
    end

    // Sustained rate: one long frame in an empty queue 5, then a pop in every cycle
    stop_sender();
    random_selects = 1'b0;
    pop_percent = 100;
    drain_queue(5);
    reader_enable = 1'b0;
    force_queue = 5;
    force_length = 3400;
    valid_percent = 100;
    sender_enable = 1'b1;
    @(posedge clk);
    stop_sender();
    cycles(20);
    reader_enable = 1'b1;
    @(negedge clk);
    force_select = 5;
    while (force_select >= 0)
      @(posedge clk);
    @(posedge clk);
    while (!rd_valid)
      @(posedge clk);
    @(posedge clk);
    rate_probe = 1'b1;
    cycles(400);
    rate_probe = 1'b0;
    single_pops = rate_pops;
    single_cycles = rate_cycles;

    // Sustained rate across queues: one frame of 376 words in every emptied queue, then runs of 1
    // to 4 pops from a random queue, with a pop in every cycle
    force_queue = -1;
    force_length = -1;
    for (int q = 0; q < QUEUES; q++)
      drain_queue(q);
    reader_enable = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      force_queue = q;
      force_length = 3000;
      sender_enable = 1'b1;
      @(posedge clk);
      stop_sender();
    end
    force_queue = -1;
    force_length = -1;
    cycles(20);
    rate_pops = 0;
    rate_cycles = 0;
    switching_rate = 1'b1;
    reader_enable = 1'b1;
    cycles(2);
    rate_probe = 1'b1;
    cycles(1200);
    rate_probe = 1'b0;
    switching_rate = 1'b0;

    // Drain every queue
    cycles(10);
    for (int q = 0; q < QUEUES; q++)
      drain_queue(q);
    reader_enable = 1'b0;
    cycles(10);

    // Final checks
    for (int q = 0; q < QUEUES; q++) begin
      if (head[q] != tail[q])
        fail($sformatf("queue %0d: %0d words never read", q, tail[q] - head[q]));
      if (stored_of(q) != 0)
        fail($sformatf("queue %0d: q_stored %0d after the drain", q, stored_of(q)));
    end
    if (length_events != expected_events)
      fail($sformatf("length errors %0d, expected %0d", length_events, expected_events));
    if (single_pops != single_cycles)
      fail($sformatf("sustained read: %0d words in %0d cycles", single_pops, single_cycles));
    if (rate_pops != rate_cycles)
      fail($sformatf("sustained read across queues: %0d words in %0d cycles", rate_pops, rate_cycles));
    if (first_cycle_checks == 0)
      fail("no queue was named with its head settled");
    if (long_frames == 0)
      fail("no frame longer than a queue was sent");

    $display("frames %0d (longer than a queue %0d, bad eof %0d), words read %0d, pads %0d",
             frames_sent, long_frames, bad_frames, words_checked, pads_seen);
    $display("length error events %0d, queue changes %0d, settled heads checked %0d",
             length_events, switches, first_cycle_checks);
    $display("sustained read: %0d words in %0d cycles", single_pops, single_cycles);
    $display("sustained read across queues: %0d words in %0d cycles", rate_pops, rate_cycles);
    if (errors != 0)
      $fatal(1, "TEST FAIL: %0d errors", errors);
    $display("TEST PASS");
    $finish;
  end

endmodule
