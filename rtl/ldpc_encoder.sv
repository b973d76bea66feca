// LDPC encoder: passes information words to the line and appends each codeword's parity.
module ldpc_encoder #(
  parameter int ROTATORS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enc_valid,
  output logic        enc_ready,
  input  logic [63:0] enc_data,
  input  logic        enc_first,
  input  logic        enc_last,
  input  logic [7:0]  enc_k,
  input  logic [4:0]  enc_punct,

  output logic        line_valid,
  input  logic        line_ready,
  output logic [63:0] line_data,
  output logic        line_first,
  output logic        line_last,

  input  logic        bm_wr_en,
  input  logic [6:0]  bm_wr_addr,
  input  logic [63:0] bm_wr_data,
  input  logic        cfg_encoder_en
);

  localparam int ROWS = 12;
  localparam int ENTRIES = 8;
  localparam int LAST_COLUMN = 56;
  localparam int LAST_POSITION = 227;
  localparam int SENT_PARITY = 42;

  // INPUT SKID
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_first;
  logic        in_last;
  logic [7:0]  in_k;
  logic [4:0]  in_punct;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic [7:0]  skid_k;
  logic [4:0]  skid_punct;
  logic        take;

  logic        accept;
  logic        skid_valid_next;

  // Ready comes from a flop of its own, a copy of the skid buffer being empty.
  assign accept = enc_valid && enc_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (!in_valid || take) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      enc_ready <= 1'b0;
    end else begin
      if (!in_valid || take) begin
        in_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      enc_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_valid || take) begin
      if (skid_valid) begin
        in_data <= skid_data;
        in_first <= skid_first;
        in_last <= skid_last;
        in_k <= skid_k;
        in_punct <= skid_punct;
      end else begin
        in_data <= enc_data;
        in_first <= enc_first;
        in_last <= enc_last;
        in_k <= enc_k;
        in_punct <= enc_punct;
      end
    end
    if (!skid_valid) begin
      skid_data <= enc_data;
      skid_first <= enc_first;
      skid_last <= enc_last;
      skid_k <= enc_k;
      skid_punct <= enc_punct;
    end
  end

  // CODEWORD SEGMENTATION
  logic [7:0]  codeword_position;
  logic [7:0]  position;
  logic [7:0]  burst_k;
  logic [4:0]  burst_punct;
  logic [7:0]  current_k;
  logic [4:0]  current_punct;
  logic        codeword_end;
  logic        out_space;
  logic        gather_full;
  logic        gather_free;
  logic        slot_free;
  logic        copy_now;
  logic        info_push;

  assign position = in_first ? 8'd0 : codeword_position;
  assign current_k = in_first ? in_k : burst_k;
  assign current_punct = in_first ? in_punct : burst_punct;
  assign codeword_end = in_last || (position == current_k - 8'd1) || (position == 8'(LAST_POSITION));
  assign gather_free = !gather_full || copy_now;
  assign take = in_valid && gather_free && slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword_position <= 8'd0;
      burst_k <= 8'd228;
      burst_punct <= 5'd0;
    end else begin
      if (take) begin
        codeword_position <= codeword_end ? 8'd0 : position + 8'd1;
      end
      if (take && in_first) begin
        burst_k <= in_k;
        burst_punct <= in_punct;
      end
    end
  end

  // GATHER
  logic [3:0][63:0] gather;
  logic [1:0]       gather_top;        // last filled word of the complete block
  logic             gather_last;       // complete block ends its codeword
  logic [4:0]       gather_punct;      // puncturing of that codeword
  logic             gather_burst_end;  // and whether it ends the burst
  logic [1:0]       slot;
  logic             block_complete;

  assign slot = position[1:0];
  assign block_complete = take && (slot == 2'd3 || codeword_end);

  for (genvar w = 0; w < 4; w++) begin : g_gather
    logic        word_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take && slot == 2'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_data;
    end

    assign gather[w] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_full <= 1'b0;
      gather_burst_end <= 1'b0;
    end else begin
      gather_full <= (gather_full && !copy_now) || block_complete;
      if (block_complete) begin
        gather_burst_end <= in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_complete) begin
      gather_top <= slot;
      gather_last <= codeword_end;
      gather_punct <= current_punct;
    end
  end

  // LINE DELAY
  // Line words leave from the gather slots, in take order, so the input can run up to four words ahead of the
  // line. That lets the next codeword's first block wait in the gather while the parity before it drains.
  logic [3:0] pending;               // slot holds a word not yet pushed to the line
  logic [3:0] slot_first;            // that word starts a burst
  logic [3:0] slot_end;              // that word ends its codeword
  logic [1:0] out_slot;              // slot of the next word for the line
  logic       parity_turn;           // every info word of the codeword is out, its parity is next
  logic       drain_done;

  assign info_push = !parity_turn && pending[out_slot] && out_space;
  assign slot_free = !pending[slot] || (info_push && out_slot == slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      out_slot <= 2'd0;
      parity_turn <= 1'b0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (take && slot == 2'(w)) begin
          pending[w] <= 1'b1;
        end else if (info_push && out_slot == 2'(w)) begin
          pending[w] <= 1'b0;
        end
      end
      if (info_push) begin
        out_slot <= slot_end[out_slot] ? 2'd0 : out_slot + 2'd1;
      end
      if (info_push && slot_end[out_slot]) begin
        parity_turn <= 1'b1;
      end else if (drain_done) begin
        parity_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (take && slot == 2'(w)) begin
        slot_first[w] <= in_first;
        slot_end[w] <= codeword_end;
      end
    end
  end

  // ABSORB BLOCK
  logic [255:0] block;
  logic [255:0] block_next;
  logic         block_last;
  logic         block_clk;
  logic [5:0]   block_index;        // column of the next block to be copied
  logic [5:0]   block_index_next;

  // Words after the last one of a shortened codeword enter as zeros.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      block_next[255-64*w -: 64] = (2'(w) <= gather_top) ? gather[w] : 64'd0;
    end
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (copy_now),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block <= block_next;
  end

  always_comb begin
    block_index_next = block_index;
    if (copy_now) begin
      block_index_next = gather_last ? 6'd0 : block_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_index <= 6'd0;
      block_last <= 1'b0;
    end else begin
      block_index <= block_index_next;
      if (copy_now) begin
        block_last <= gather_last;
      end
    end
  end

  // BASE-MATRIX STORE
  logic        enabled;
  logic        enabled_before;
  logic        write_valid;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        read_valid;
  logic        read_high;
  logic        read_enabled;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  // Reads run only while enabled and writes only while disabled, both seen a cycle apart, so the ports never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      enabled_before <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      enabled <= cfg_encoder_en;
      enabled_before <= enabled;
      write_valid <= bm_wr_en && !cfg_encoder_en && !enabled;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= bm_wr_addr;
    write_data <= bm_wr_data;
  end

  sram_rf_128x64 u_store (
    .clk       (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .ren_in    (read_valid && read_enabled),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // COLUMN FETCH
  logic                      flush;
  logic                      fetch_start;
  logic                      fetch_busy;
  logic [5:0]                fetch_column;
  logic                      data_valid;
  logic                      data_high;
  logic                      data_enabled;
  logic                      column_full;
  logic [ENTRIES-1:0]        column_valid;
  logic [ENTRIES-1:0][3:0]   column_row;
  logic [ENTRIES-1:0][7:0]   column_shift;
  logic                      take_column;

  assign flush = (copy_now && gather_last) || (enabled != enabled_before);
  assign fetch_start = !flush && !fetch_busy && (!column_full || take_column) && fetch_column <= 6'(LAST_COLUMN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_column <= 6'd0;
      read_valid <= 1'b0;
      read_high <= 1'b0;
      data_valid <= 1'b0;
      column_full <= 1'b0;
    end else begin
      data_valid <= read_valid && !flush;
      if (flush) begin
        fetch_busy <= 1'b0;
        fetch_column <= block_index_next;
        read_valid <= 1'b0;
        column_full <= 1'b0;
      end else begin
        if (read_valid && !read_high) begin
          read_high <= 1'b1;
        end else if (fetch_start) begin
          read_valid <= 1'b1;
          read_high <= 1'b0;
          fetch_busy <= 1'b1;
          fetch_column <= fetch_column + 6'd1;
        end else begin
          read_valid <= 1'b0;
        end
        if (data_valid && data_high) begin
          fetch_busy <= 1'b0;
          column_full <= 1'b1;
        end else if (take_column) begin
          column_full <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start && !(read_valid && !read_high)) begin
      read_address <= {fetch_column, 1'b0};
      read_enabled <= enabled && cfg_encoder_en;
    end else if (read_valid && !read_high) begin
      read_address[0] <= 1'b1;
    end
    data_high <= read_high;
    data_enabled <= read_enabled;
  end

  // Entry e of word w sits at bits 16e+15:16e: valid [15], row [11:8], shift [7:0].
  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int e = 0; e < 4; e++) begin
        if (data_high) begin
          column_valid[4+e] <= read_data[16*e+15] && data_enabled;
          column_row[4+e] <= read_data[16*e+8 +: 4];
          column_shift[4+e] <= read_data[16*e +: 8];
        end else begin
          column_valid[e] <= read_data[16*e+15] && data_enabled;
          column_row[e] <= read_data[16*e+8 +: 4];
          column_shift[e] <= read_data[16*e +: 8];
        end
      end
    end
  end

  // PICK
  logic                         pick_valid;       // column held for picking
  logic                         pick_active;      // its block is in the absorb register
  logic [ENTRIES-1:0]           pick_entry;
  logic [ENTRIES-1:0][2:0]      pick_order;       // place of the entry among the valid ones
  logic [ROTATORS-1:0][3:0]     pick_place;       // place that rotator r takes in this pick
  logic [ENTRIES-1:0][2:0]      column_order;
  logic [ENTRIES-1:0][3:0]      pick_row;
  logic [ENTRIES-1:0][7:0]      pick_shift;
  logic                         pick_go;
  logic                         rows_free;        // parity rows may take the terms of a new codeword
  logic                         pick_last;
  logic                         pick_end;
  logic [3:0]                   pick_rounds;      // pick cycles left for this column
  logic [3:0]                   column_rounds;
  logic [ROTATORS-1:0][ENTRIES-1:0] chosen;
  logic [ROTATORS-1:0]          chosen_valid;
  logic [ROTATORS-1:0][3:0]     chosen_row;
  logic [ROTATORS-1:0][7:0]     chosen_shift;
  logic [ROTATORS-1:0]          grouped_valid;
  logic [ROTATORS-1:0][3:0]     grouped_row;
  logic [ROTATORS-1:0][7:0]     grouped_shift;

  // A codeword's first block waits in the gather until the parity before it leaves with its last word, so its
  // first terms reach the rows two cycles after the drain has read them for the last time.
  assign pick_go = pick_valid && (pick_active || (gather_full && rows_free));
  assign copy_now = pick_go && !pick_active;
  assign pick_last = pick_rounds == 4'd1;
  assign pick_end = pick_go && pick_last && (copy_now ? gather_last : block_last);
  assign take_column = column_full && !flush && (!pick_valid || (pick_go && pick_last));

  // Pick k hands the valid entries of places kR to kR+R-1 to the rotators
  always_comb begin
    for (int r = 0; r < ROTATORS; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        chosen[r][e] = pick_entry[e] && {1'b0, pick_order[e]} == pick_place[r];
      end
      chosen_valid[r] = |chosen[r];
      chosen_row[r] = '0;
      chosen_shift[r] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        chosen_row[r] = chosen_row[r] | (pick_row[e] & {4{chosen[r][e]}});
        chosen_shift[r] = chosen_shift[r] | (pick_shift[e] & {8{chosen[r][e]}});
      end
    end
  end

  // A column of weight w takes ceil(w / ROTATORS) picks, and at least one
  always_comb begin
    int weight;
    weight = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      column_order[e] = 3'(weight);
      weight = weight + int'(column_valid[e]);
    end
    column_rounds = (weight == 0) ? 4'd1 : 4'((weight + ROTATORS - 1) / ROTATORS);
  end

  // Entries of one row must sit side by side for the fold after the rotators. Picks come in place order with the
  // empty ones last, so only three picks can split a row, as row a, b, a, and the last two then swap.
  if (ROTATORS == 3) begin : g_group
    logic split;

    assign split = chosen_valid[2] && chosen_row[0] == chosen_row[2] && chosen_row[1] != chosen_row[2];
    assign grouped_valid = split ? {chosen_valid[1], chosen_valid[2], chosen_valid[0]} : chosen_valid;
    assign grouped_row = split ? {chosen_row[1], chosen_row[2], chosen_row[0]} : chosen_row;
    assign grouped_shift = split ? {chosen_shift[1], chosen_shift[2], chosen_shift[0]} : chosen_shift;
  end else begin : g_order
    assign grouped_valid = chosen_valid;
    assign grouped_row = chosen_row;
    assign grouped_shift = chosen_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_active <= 1'b0;
    end else if (pick_go && !pick_last) begin
      pick_active <= 1'b1;
    end else if (take_column) begin
      pick_valid <= 1'b1;
      pick_active <= 1'b0;
    end else if (flush || pick_go) begin
      pick_valid <= 1'b0;
      pick_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_go && !pick_last) begin
      pick_rounds <= pick_rounds - 4'd1;
      for (int r = 0; r < ROTATORS; r++) begin
        pick_place[r] <= pick_place[r] + 4'(ROTATORS);
      end
    end else if (take_column) begin
      pick_rounds <= column_rounds;
      for (int r = 0; r < ROTATORS; r++) begin
        pick_place[r] <= 4'(r);
      end
      pick_entry <= column_valid;
      pick_order <= column_order;
      pick_row <= column_row;
      pick_shift <= column_shift;
    end
  end

  // ISSUE REGISTER
  logic                     issue_valid;
  logic                     issue_end;
  logic [ROTATORS-1:0]      issue_entry;
  logic [ROTATORS-1:0][3:0] issue_row;
  logic [ROTATORS-1:0][7:0] issue_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_end <= 1'b0;
    end else begin
      issue_valid <= pick_go;
      issue_end <= pick_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_go) begin
      issue_entry <= grouped_valid;
      issue_row <= grouped_row;
      issue_shift <= grouped_shift;
    end
  end

  // ROTATION
  logic [ROTATORS-1:0][255:0]     rotated;
  logic [ROTATORS-1:0][255:0]     term_next;
  logic [ROTATORS-1:0]            joined;      // entry r shares its row with entry r+1
  logic [ROTATORS-1:0]            run_start;
  logic [ROTATORS-1:0][ROWS-1:0]  select_next;
  logic [ROWS-1:0]                hit_next;

  for (genvar r = 0; r < ROTATORS; r++) begin : g_rotator
    ldpc_rotator u_rotator (
      .block   (block),
      .shift   (issue_shift[r]),
      .rotated (rotated[r])
    );
  end

  // Entries of one row sit side by side and are folded into the first of them.
  always_comb begin
    for (int r = 0; r < ROTATORS; r++) begin
      if (r == ROTATORS - 1) begin
        joined[r] = 1'b0;
      end else begin
        joined[r] = issue_entry[r] && issue_entry[r+1] && issue_row[r] == issue_row[r+1];
      end
      if (r == 0) begin
        run_start[r] = issue_entry[r];
      end else begin
        run_start[r] = issue_entry[r] && !joined[r-1];
      end
    end
    for (int r = 0; r < ROTATORS; r++) begin
      for (int i = 0; i < ROWS; i++) begin
        select_next[r][i] = run_start[r] && issue_row[r] == 4'(i);
      end
    end
    hit_next = '0;
    for (int r = 0; r < ROTATORS; r++) begin
      hit_next = hit_next | select_next[r];
    end
  end

  assign term_next[ROTATORS-1] = rotated[ROTATORS-1];

  for (genvar r = 0; r < ROTATORS - 1; r++) begin : g_fold
    assign term_next[r] = rotated[r] ^ (term_next[r+1] & {256{joined[r]}});
  end

  // ROTATED REGISTER
  logic                          term_end;
  logic [ROTATORS-1:0][255:0]    term;
  logic [ROTATORS-1:0][ROWS-1:0] term_select;
  logic [ROWS-1:0]               term_hit;
  logic                          term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= term_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_end <= 1'b0;
      term_hit <= '0;
    end else begin
      term_end <= issue_valid && issue_end;
      term_hit <= issue_valid ? hit_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      term_select <= select_next;
    end
  end

  // PARITY ACCUMULATORS
  logic [ROWS-1:0][255:0] parity;
  logic [ROWS-1:0]        live;      // row written in this codeword
  logic                   shift;
  logic                   drain_active;
  logic                   emit;

  // Row 0 folds in the row below at each drain step, which applies the staircase, and the other rows move up.
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [ROTATORS-1:0] row_select;

    for (genvar r = 0; r < ROTATORS; r++) begin : g_select
      assign row_select[r] = term_select[r][i] && term_hit[i];
    end

    if (i == 0) begin : g_head
      ldpc_parity_row #(
        .ROTATORS  (ROTATORS),
        .STAIRCASE (1)
      ) u_row (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (term_hit[i] || shift),
        .keep      (live[i]),
        .shift     (shift && live[i+1]),
        .select    (row_select),
        .term      (term),
        .row_below (parity[i+1]),
        .row       (parity[i])
      );
    end else begin : g_body
      ldpc_parity_row #(
        .ROTATORS  (ROTATORS),
        .STAIRCASE (0)
      ) u_row (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (term_hit[i] || shift),
        .keep      (live[i] && !shift),
        .shift     (shift),
        .select    (row_select),
        .term      (term),
        .row_below ((i == ROWS - 1) ? 256'd0 : parity[(i+1) % ROWS]),
        .row       (parity[i])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else if (drain_done) begin
      live <= '0;
    end else if (shift) begin
      live <= {1'b0, live[ROWS-1:2], live[1] || live[0]};
    end else begin
      live <= live | term_hit;
    end
  end

  // PARITY DRAIN
  logic [5:0]  drain_count;
  logic [5:0]  drain_final;          // count of the last parity word sent
  logic        drain_at_last;
  logic        drain_burst_end;
  logic [63:0] parity_word;

  assign rows_free = !(issue_end || term_end || drain_active) || drain_done;
  assign emit = drain_active && parity_turn && out_space;
  assign drain_done = emit && drain_at_last;
  assign shift = emit && drain_count[1:0] == 2'd3 && !drain_done;
  assign parity_word = live[0] ? parity[0][255-64*drain_count[1:0] -: 64] : 64'd0;

  // The drain takes its word count and burst end from the last block's copy, because the input side may
  // already be in the next codeword or burst.
  always_ff @(posedge clk) begin
    if (copy_now && gather_last) begin
      drain_final <= 6'(SENT_PARITY - 1) - 6'(gather_punct);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_count <= 6'd0;
      drain_at_last <= 1'b0;
      drain_burst_end <= 1'b0;
    end else begin
      if (term_end) begin
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end
      if (drain_done) begin
        drain_count <= 6'd0;
      end else if (emit) begin
        drain_count <= drain_count + 6'd1;
      end
      if (drain_done) begin
        drain_at_last <= 1'b0;
      end else if (emit) begin
        drain_at_last <= drain_count + 6'd1 == drain_final;
      end
      if (copy_now && gather_last) begin
        drain_burst_end <= gather_burst_end;
      end
    end
  end

  // LINE OUTPUT
  logic        push;
  logic [63:0] push_data;
  logic        push_first;
  logic        push_last;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_first;
  logic        hold_last;

  assign push = info_push || emit;
  assign push_data = emit ? parity_word : gather[out_slot];
  assign push_first = info_push && slot_first[out_slot];
  assign push_last = drain_done && drain_burst_end;
  assign out_space = !hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (!line_valid || line_ready) begin
      line_valid <= hold_valid || push;
      hold_valid <= 1'b0;
    end else if (push) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!line_valid || line_ready) begin
      if (hold_valid) begin
        line_data <= hold_data;
        line_first <= hold_first;
        line_last <= hold_last;
      end else begin
        line_data <= push_data;
        line_first <= push_first;
        line_last <= push_last;
      end
    end else if (push) begin
      hold_data <= push_data;
      hold_first <= push_first;
      hold_last <= push_last;
    end
  end

endmodule
