// Unit testbench of the output stage: patterns, cadence, scrambling, holes and start latency.
module output_stage_tb;

  localparam int FIRE_TO_LINE = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         burst_load = 1'b0;
  logic [3:0]   burst_profile = '0;
  logic         burst_fire = 1'b0;
  logic [383:0] cfg_profile = '0;
  logic         line_valid = 1'b0;
  logic         line_ready;
  logic [63:0]  line_data = '0;
  logic         line_last = 1'b0;
  logic         line_first = 1'b0;
  logic         pat_wr_req = 1'b0;
  logic [7:0]   pat_wr_addr = '0;
  logic [31:0]  pat_wr_data = '0;
  logic         pat_wr_ack;
  logic [63:0]  phy_data;
  logic         phy_valid;
  logic         phy_burst_en;
  logic         line_busy;
  logic         ev_line_underrun;
  logic         ev_burst_sent;

  always #5 clk = !clk;

  output_stage u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .burst_load       (burst_load),
    .burst_profile    (burst_profile),
    .burst_fire       (burst_fire),
    .cfg_profile      (cfg_profile),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_last        (line_last),
    .line_first       (line_first),
    .pat_wr_req       (pat_wr_req),
    .pat_wr_addr      (pat_wr_addr),
    .pat_wr_data      (pat_wr_data),
    .pat_wr_ack       (pat_wr_ack),
    .phy_data         (phy_data),
    .phy_valid        (phy_valid),
    .phy_burst_en     (phy_burst_en),
    .line_busy        (line_busy),
    .ev_line_underrun (ev_line_underrun),
    .ev_burst_sent    (ev_burst_sent)
  );

  // REFERENCE SCRAMBLER, BIT BY BIT
  bit sequence_bits [];

  function automatic logic [63:0] key_word(int k);
    logic [63:0] key;
    if (sequence_bits.size() < 64 * (k + 1)) begin
      int old_size;
      old_size = sequence_bits.size();
      sequence_bits = new [64 * (k + 1)] (sequence_bits);
      for (int n = old_size; n < 64 * (k + 1); n++) begin
        sequence_bits[n] = (n < 58) ? 1'b1 : (sequence_bits[n - 39] ^ sequence_bits[n - 58]);
      end
    end
    for (int j = 0; j < 64; j++) begin
      key[63 - j] = sequence_bits[64 * k + j];
    end
    return key;
  endfunction

  // PATTERNS
  logic [31:0] pattern [256];
  int          preamble_count [16];

  // EXPECTED LINE
  logic [63:0] expect_word [$];
  bit          expect_last [$];
  logic [63:0] line_words [$];
  bit          line_lasts [$];
  int          edge_count = 0;
  int          errors = 0;
  int          acks = 0;
  int          holes = 0;
  int          sent = 0;
  int          burst_fire_edge [$];
  int          stall_from = -1;
  int          stall_to = -1;

  always @(posedge clk) begin
    edge_count++;
  end

  // Builds a burst's line words and its encoder-side words.
  task automatic queue_burst(int profile, int words);
    for (int i = 0; i < preamble_count[profile]; i++) begin
      expect_word.push_back({pattern[4 * profile + 1], pattern[4 * profile]});
      expect_last.push_back(1'b0);
    end
    expect_word.push_back({pattern[4 * profile + 3], pattern[4 * profile + 2]});
    expect_last.push_back(1'b0);
    for (int k = 0; k < words; k++) begin
      logic [63:0] word;
      word = {$urandom(), $urandom()};
      line_words.push_back(word);
      line_lasts.push_back(k == words - 1);
      expect_word.push_back(word ^ key_word(k));
      expect_last.push_back(k == words - 1);
    end
  endtask

  // LINE SOURCE
  always @(negedge clk) begin
    if (line_valid && line_ready_sampled) begin
      void'(line_words.pop_front());
      void'(line_lasts.pop_front());
    end
    if (line_words.size() != 0 && !(edge_count >= stall_from && edge_count < stall_to)
        && $urandom_range(7) != 0) begin
      line_valid <= 1'b1;
      line_data <= line_words[0];
      line_last <= line_lasts[0];
    end else begin
      line_valid <= 1'b0;
    end
  end

  logic line_ready_sampled = 1'b0;

  always @(posedge clk) begin
    line_ready_sampled <= line_ready;
  end

  // LINE MONITOR
  bit active = 1'b0;
  int phase = 0;
  int start_edge = 0;

  logic reset_sampled = 1'b1;

  always @(posedge clk) begin
    reset_sampled <= !rst_n;
  end

  always @(negedge clk) begin
    if (reset_sampled) begin
      if (phy_valid || phy_burst_en) begin
        $display("ERROR edge %0d: PHY active in reset", edge_count);
        errors++;
      end
      active = 1'b0;
    end
    if (!phy_valid && phy_data != '0) begin
      $display("ERROR edge %0d: phy_data not zero without phy_valid", edge_count);
      errors++;
    end
    if (!reset_sampled && !active && burst_fire_edge.size() != 0 && edge_count == burst_fire_edge[0] + FIRE_TO_LINE) begin
      void'(burst_fire_edge.pop_front());
      active = 1'b1;
      phase = 0;
    end
    if (reset_sampled) begin
    end else if (active) begin
      if (!phy_burst_en) begin
        $display("ERROR edge %0d: phy_burst_en low inside a burst", edge_count);
        errors++;
      end
      if (phase == 4 || phase == 8) begin
        if (phy_valid) begin
          $display("ERROR edge %0d: phy_valid on idle phase %0d", edge_count, phase);
          errors++;
        end
      end else if (!phy_valid) begin
        if (!ev_line_underrun) begin
          $display("ERROR edge %0d: hole without underrun event", edge_count);
          errors++;
        end
        holes++;
      end else begin
        if (phy_data != expect_word[0]) begin
          $display("ERROR edge %0d: word %h expected %h", edge_count, phy_data, expect_word[0]);
          errors++;
        end
        void'(expect_word.pop_front());
        if (expect_last.pop_front()) begin
          active = 1'b0;
          if (!ev_burst_sent) begin
            $display("ERROR edge %0d: no burst-sent event", edge_count);
            errors++;
          end
          sent++;
        end
      end
      phase = (phase == 8) ? 0 : phase + 1;
    end else begin
      if (phy_valid) begin
        $display("ERROR edge %0d: phy_valid outside a burst", edge_count);
        errors++;
      end
      if (phy_burst_en && edge_count > 2) begin
        $display("ERROR edge %0d: phy_burst_en outside a burst", edge_count);
        errors++;
      end
    end
    if (pat_wr_ack) begin
      acks++;
    end
  end

  // LINE BUSY
  // line_busy after edge x is phy_burst_en after edge x, or burst_fire after one of the edges
  // x - 1 to x - 3, which bridges the fire to the first preamble word.
  bit [2:0] fire_history = '0;
  int       busy_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fire_history <= '0;
    end else begin
      if (line_busy !== (phy_burst_en || fire_history != '0)) begin
        $display("ERROR edge %0d: line_busy %b, phy_burst_en %b, fires %b", edge_count, line_busy, phy_burst_en,
                 fire_history);
        errors++;
      end
      busy_cycles += int'(line_busy && !phy_burst_en);
      fire_history <= {fire_history[1:0], burst_fire};
    end
  end

  // STIMULUS
  task automatic bridge_write(int address, logic [31:0] data);
    @(negedge clk);
    pat_wr_req = 1'b1;
    pat_wr_addr = 8'(address);
    pat_wr_data = data;
    while (!pat_wr_ack) begin
      @(negedge clk);
    end
    @(negedge clk);
    pat_wr_req = 1'b0;
    pattern[address] = data;
    repeat (3) @(negedge clk);
  endtask

  task automatic load(int profile);
    @(negedge clk);
    burst_load = 1'b1;
    burst_profile = 4'(profile);
    @(negedge clk);
    burst_load = 1'b0;
  endtask

  // The fire pulse is set just after an edge, as the engine's register does.
  task automatic fire();
    @(negedge clk);
    burst_fire = 1'b1;
    burst_fire_edge.push_back(edge_count);
    @(negedge clk);
    burst_fire = 1'b0;
  endtask

  task automatic wait_idle();
    while (active || expect_word.size() != 0) begin
      @(negedge clk);
    end
  endtask

  initial begin
    preamble_count = '{3, 0, 40, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int p = 0; p < 16; p++) begin
      cfg_profile[24 * p +: 24] = {8'(preamble_count[p]), 3'd0, 5'd0, 8'd228};
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Patterns of profiles 0 to 3
    for (int a = 0; a < 16; a++) begin
      bridge_write(a, {$urandom()});
    end

    // Burst with a preamble of three words
    queue_burst(0, 12);
    load(0);
    repeat (20) @(negedge clk);
    fire();
    wait_idle();

    // Delimiter only, with a stalled encoder in the middle, and a bridge write during the load
    queue_burst(1, 60);
    stall_from = edge_count + 40;
    stall_to = edge_count + 120;
    fork
      load(1);
      bridge_write(100, 32'h1234_5678);
    join
    repeat (20) @(negedge clk);
    fire();
    wait_idle();

    // Long preamble, with the next burst loaded while it is still in its preamble
    queue_burst(2, 8);
    load(2);
    repeat (20) @(negedge clk);
    fire();
    repeat (10) @(negedge clk);
    load(3);
    wait_idle();
    queue_burst(3, 5);
    fire();
    wait_idle();

    // Back-to-back start: the second fire comes exactly at the end of the first burst (nine
    // line words, two of them in its last cadence period), so its preamble follows with no gap
    queue_burst(3, 7);
    queue_burst(1, 10);
    load(3);
    repeat (10) @(negedge clk);
    load(1);
    repeat (20) @(negedge clk);
    fire();
    repeat (9) @(negedge clk);
    fire();
    wait_idle();

    // Reset in mid-burst
    queue_burst(0, 40);
    load(0);
    repeat (20) @(negedge clk);
    fire();
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    if (acks != 17) begin
      $display("ERROR %0d write acknowledges, expected 17", acks);
      errors++;
    end
    if (sent != 6 || holes == 0) begin
      $display("ERROR bursts sent %0d, holes %0d", sent, holes);
      errors++;
    end
    if (busy_cycles != 3 * 6) begin
      $display("ERROR line_busy ahead of phy_burst_en for %0d cycles, expected 3 for each of six fires",
               busy_cycles);
      errors++;
    end
    $display("bursts %0d, holes %0d, acknowledges %0d, line_busy ahead of the line %0d cycles", sent, holes, acks,
             busy_cycles);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
