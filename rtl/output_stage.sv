// Output stage: line FIFO, pattern store, line cadence, scrambler and PHY registers.
module output_stage
  import penichel_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         burst_load,
  input  logic [3:0]   burst_profile,
  input  logic         burst_fire,
  input  logic [383:0] cfg_profile,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [63:0]  line_data,
  input  logic         line_last,
  input  logic         line_first,

  input  logic         pat_wr_req,
  input  logic [7:0]   pat_wr_addr,
  input  logic [31:0]  pat_wr_data,
  output logic         pat_wr_ack,

  output logic [63:0]  phy_data,
  output logic         phy_valid,
  output logic         phy_burst_en,
  input  logic         tx_disable_next,   // value that CTRL[2] takes at the next edge
  output logic         line_busy,

  output logic         ev_line_underrun,
  output logic         ev_burst_sent
);

  // LINE FIFO
  logic        fifo_pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;

  output_line_fifo #(
    .DEPTH (LINE_FIFO_DEPTH)
  ) u_line_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (line_valid & line_ready),
    .push_data  (line_data),
    .push_last  (line_last),
    .ready      (line_ready),
    .pop        (fifo_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last)
  );

  // The scrambler restarts at every burst, so the FS header mark is not needed here.
  logic unused_first;
  assign unused_first = line_first;

  // BURST CONTROL INPUTS
  logic       load_q;
  logic [3:0] load_profile_q;
  logic       fire_q;
  logic       fire_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      fire_q <= 1'b0;
      fire_q2 <= 1'b0;
    end else begin
      load_q <= burst_load;
      fire_q <= burst_fire;
      fire_q2 <= fire_q;
    end
  end

  always_ff @(posedge clk) begin
    load_profile_q <= burst_profile;
  end

  // PATTERN STORE
  logic        store_ce;
  logic        store_we;
  logic [7:0]  store_address;
  logic [31:0] store_write_data;
  logic [31:0] store_read_data;
  logic [31:0] store_word;

  sram_256x32 u_pattern_store (
    .clk          (clk),
    .chip_enable  (store_ce),
    .write_enable (store_we),
    .address      (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  // Bridge write port
  logic        request_q;
  logic [7:0]  request_address_q;
  logic [31:0] request_data_q;
  logic        request_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= pat_wr_req;
    end
  end

  always_ff @(posedge clk) begin
    request_address_q <= pat_wr_addr;
    request_data_q <= pat_wr_data;
  end

  // Pattern loader: four reads of profile p at words 4p..4p+3
  logic       loading;
  logic [1:0] load_issue;
  logic [3:0] load_profile;
  logic       load_set;        // pattern set that the next load fills
  logic       read_now;
  logic       write_now;
  logic [2:0] read_valid;      // macro input, macro output, read register
  logic [1:0] read_word [3];
  logic [2:0] read_set;

  assign read_now = loading;
  assign write_now = request_q & !request_done & !read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_issue <= '0;
      load_set <= 1'b0;
      store_ce <= 1'b0;
      store_we <= 1'b0;
      request_done <= 1'b0;
      pat_wr_ack <= 1'b0;
      read_valid <= '0;
    end else begin
      if (load_q) begin
        loading <= 1'b1;
        load_issue <= '0;
      end else if (loading && load_issue == 2'd3) begin
        loading <= 1'b0;
        load_set <= !load_set;
      end else if (loading) begin
        load_issue <= load_issue + 2'd1;
      end
      store_ce <= read_now | write_now;
      store_we <= write_now;
      pat_wr_ack <= write_now;
      if (write_now) begin
        request_done <= 1'b1;
      end else if (!request_q) begin
        request_done <= 1'b0;
      end
      read_valid <= {read_valid[1:0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      load_profile <= load_profile_q;
    end
    store_address <= read_now ? {2'b00, load_profile, load_issue} : request_address_q;
    store_write_data <= request_data_q;
    read_word[0] <= load_issue;
    read_word[1] <= read_word[0];
    read_word[2] <= read_word[1];
    read_set <= {read_set[1:0], load_set};
    store_word <= store_read_data;
  end

  // Pattern sets: preamble and delimiter words of two bursts
  logic [31:0] set_word [2][4];   // preamble low, preamble high, delimiter low, delimiter high
  logic [63:0] set_preamble [2];
  logic [63:0] set_delimiter [2];
  logic [7:0]  set_count [2];

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        word_clk;
      logic [31:0] word;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_valid[2] && read_set[2] == 1'(s) && read_word[2] == 2'(w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= store_word;
      end

      assign set_word[s][w] = word;
    end

    assign set_preamble[s] = {set_word[s][1], set_word[s][0]};
    assign set_delimiter[s] = {set_word[s][3], set_word[s][2]};

    always_ff @(posedge clk) begin
      if (load_q && load_set == 1'(s)) begin
        set_count[s] <= cfg_profile[24 * load_profile_q + 16 +: 8];
      end
    end
  end

  // SEQUENCER
  // The start reaches the PHY register four cycles after burst_fire: input register, delay register,
  // sequencer start, PHY register.
  localparam logic [1:0] PART_PREAMBLE = 2'd0;
  localparam logic [1:0] PART_DELIMITER = 2'd1;
  localparam logic [1:0] PART_DATA = 2'd2;

  logic        active;
  logic [3:0]  phase;
  logic [1:0]  part;
  logic [7:0]  preamble_left;
  logic        current_set;
  logic        fire_set;
  logic        fire_pending;
  logic        start;
  logic        slot;
  logic        send;
  logic        finish;
  logic        underrun;
  logic        seed;
  logic [63:0] keystream;
  logic [63:0] word_next;

  // A burst may start in the cycle that sends the last word of the one before, because a start
  // at the previous burst's end leaves no idle cycle when that burst ends inside a cadence period.
  assign slot = active && phase != 4'd4 && phase != 4'd8;
  assign fifo_pop = slot && part == PART_DATA && head_valid;
  assign finish = fifo_pop & head_last;
  assign start = (fire_q2 | fire_pending) & (!active | finish);
  assign underrun = slot && part == PART_DATA && !head_valid;
  assign send = slot && (part != PART_DATA || head_valid);

  // The scrambler restarts a cycle after the start, which is still ahead of the first data word
  // (the delimiter comes first). This keeps the wide restart off the start decision.
  always_ff @(posedge clk) begin
    if (!rst_n)
      seed <= 1'b0;
    else
      seed <= start;
  end

  output_scrambler u_scrambler (
    .clk       (clk),
    .seed      (seed),
    .advance   (fifo_pop),
    .keystream (keystream)
  );

  always_comb begin
    case (part)
      PART_PREAMBLE: word_next = set_preamble[current_set];
      PART_DELIMITER: word_next = set_delimiter[current_set];
      default: word_next = head_data ^ keystream;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      part <= PART_PREAMBLE;
      preamble_left <= '0;
      current_set <= 1'b0;
      fire_set <= 1'b0;
      fire_pending <= 1'b0;
    end else begin
      // A burst that was stretched by holes delays the start of the next one.
      if (fire_q2 && active && !finish) begin
        fire_pending <= 1'b1;
      end else if (start) begin
        fire_pending <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
        phase <= '0;
        current_set <= fire_set;
        fire_set <= !fire_set;
        preamble_left <= set_count[fire_set];
        part <= (set_count[fire_set] == '0) ? PART_DELIMITER : PART_PREAMBLE;
      end else if (active) begin
        phase <= (phase == 4'd8) ? 4'd0 : phase + 4'd1;
        if (finish) begin
          active <= 1'b0;
        end
        if (slot && part == PART_PREAMBLE) begin
          preamble_left <= preamble_left - 8'd1;
          if (preamble_left == 8'd1) begin
            part <= PART_DELIMITER;
          end
        end
        if (slot && part == PART_DELIMITER) begin
          part <= PART_DATA;
        end
      end
    end
  end

  // TRANSMITTER DISABLE
  // Silence rises with CTRL[2], since it is loaded with the bit's next value, and holds to the end of
  // the burst under way. It is dropped where a burst starts, so in the cycle of a burst's first word
  // the bit alone decides, and a clear never resumes a burst midway (interface, Transmitter
  // disable). Only the PHY registers' inputs change: the sequencer, the counters' events and
  // line_busy run whether the line is silent or not.
  logic silence;

  always_ff @(posedge clk) begin
    if (!rst_n)
      silence <= 1'b0;
    else
      silence <= tx_disable_next | (silence & !start);
  end

  // PHY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_data <= '0;
      phy_valid <= 1'b0;
      phy_burst_en <= 1'b0;
      ev_line_underrun <= 1'b0;
      ev_burst_sent <= 1'b0;
    end else begin
      phy_data <= (send && !silence) ? word_next : '0;
      phy_valid <= send && !silence;
      phy_burst_en <= active && !silence;
      ev_line_underrun <= underrun;
      ev_burst_sent <= finish;
    end
  end

  // LINE BUSY
  // A copy of phy_burst_en for the engine, widened back to the fire so that the correction pause
  // runs on without a gap from the hand-over until the cycle after the burst's last word.
  always_ff @(posedge clk) begin
    if (!rst_n)
      line_busy <= 1'b0;
    else
      line_busy <= active | burst_fire | fire_q | fire_q2;
  end

endmodule
