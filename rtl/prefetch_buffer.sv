// XGEM ingress and eight-queue prefetch buffer with a show-ahead read head on every queue.
module prefetch_buffer
  import penichel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        xgem_valid,
  input  logic [63:0] xgem_data,
  input  logic [4:0]  xgem_side,
  output logic [7:0]  xgem_ready,

  input  logic [2:0]  rd_queue,                  // queue of the current allocation
  output logic [63:0] rd_data,
  output logic        rd_valid,
  input  logic        rd_pop,
  output logic [79:0] q_stored,

  output logic        ev_xgem_length_error
);

  localparam int READ_ENTRIES = 3;
  localparam int READY_LIMIT = QUEUE_WORDS - 8;  // most words held with ready high
  localparam int PAD_IDLE = 3;                   // pad in the fourth cycle without a word

  // PORT REGISTERS
  logic        port_valid;
  logic [63:0] port_data;
  logic [4:0]  port_side;
  logic [7:0]  ready_seen;                       // xgem_ready as the transfer saw it

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_seen <= '0;
    end else begin
      port_valid <= xgem_valid;
      ready_seen <= xgem_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= xgem_data;
    port_side <= xgem_side;
  end

  // WORD CLASSIFICATION
  logic [2:0]  port_queue;
  logic        port_eof;
  logic        accept;
  logic [14:0] length_rounded;
  logic [11:0] frame_words;
  logic        descriptor;
  logic        frame_end;
  logic        eof_mismatch;
  logic [63:0] marked_word;

  logic [7:0]  expect_descriptor;
  logic [7:0]  expect_last;

  assign port_queue = port_side[2:0];
  assign port_eof = port_side[4];
  assign accept = port_valid & ready_seen[port_queue];
  assign length_rounded = {1'b0, port_data[13:0]} + 15'd7;
  assign frame_words = length_rounded[14:3];
  assign descriptor = expect_descriptor[port_queue];
  assign frame_end = descriptor ? (port_data[13:0] == 14'd0) : expect_last[port_queue];
  assign eof_mismatch = port_eof ^ frame_end;
  assign marked_word = {port_data[63] | descriptor, port_data[62:0]};

  // READ CONTROL SIGNALS
  logic        pop;
  logic        write_phase;
  logic [7:0]  pop_queue;
  logic [7:0]  write_issue;
  logic [8:0]  write_slot [8];
  logic [7:0]  length_error;
  logic [7:0]  head_valid;
  logic [63:0] head_data [8];

  assign pop = rd_pop & rd_valid;

  // QUEUES
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic        take;
    logic        gather_full;
    logic        gather_end;
    logic [1:0]  idle;
    logic        pad;
    logic        gather_load;
    logic        slot_load;
    logic [11:0] remaining;
    logic [11:0] remaining_next;
    logic        error_seen;
    logic [9:0]  used;
    logic [9:0]  stored;
    logic        read_issue;
    logic [8:0]  prefetch_slot;                   // next slot to read, with lap bit
    logic [1:0]  reserved;                        // entries held or awaited
    logic        issue_valid;
    logic        data_valid;
    logic [127:0] read_word;
    logic        dequeue;

    assign take = accept && port_queue == 3'(q);
    assign pad = !take & gather_full & gather_end & (idle == 2'(PAD_IDLE));
    assign gather_load = take & !gather_full;
    assign slot_load = (take & gather_full) | pad;
    assign pop_queue[q] = pop && rd_queue == 3'(q);
    assign length_error[q] = take & eof_mismatch & !error_seen;

    // Frame tracking
    // The descriptor length decides where a frame ends. The eof bit is only checked against
    // it, and a frame with a wrong eof counts once.
    assign remaining_next = descriptor ? frame_words : remaining - 12'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining <= '0;
        expect_descriptor[q] <= 1'b1;
        expect_last[q] <= 1'b0;
        error_seen <= 1'b0;
      end else if (take) begin
        remaining <= remaining_next;
        expect_descriptor[q] <= remaining_next == 12'd0;
        expect_last[q] <= remaining_next == 12'd1;
        error_seen <= !frame_end & (error_seen | eof_mismatch);
      end
    end

    // Gather state and pad timer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gather_full <= 1'b0;
        gather_end <= 1'b0;
        idle <= '0;
      end else begin
        if (gather_load) begin
          gather_full <= 1'b1;
          gather_end <= frame_end;
        end else if (slot_load) begin
          gather_full <= 1'b0;
        end
        if (take)
          idle <= '0;
        else if (idle != 2'(PAD_IDLE))
          idle <= idle + 2'd1;
      end
    end

    // Room, stored words and ready
    // Up to three words and a pad can arrive after used passes the limit and before the
    // falling ready is seen, which the margin of eight words covers.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used <= '0;
        stored <= '0;
        xgem_ready[q] <= 1'b0;
      end else begin
        used <= used + 10'(take | pad) - 10'(pop_queue[q]);
        stored <= stored + 10'({write_issue[q], 1'b0}) - 10'(pop_queue[q]);
        xgem_ready[q] <= used <= 10'(READY_LIMIT);
      end
    end

    assign q_stored[10*q +: 10] = stored;

    prefetch_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write_phase_next (!write_phase),
      .word             (marked_word),
      .gather_load      (gather_load),
      .slot_load        (slot_load),
      .pad              (pad),
      .read_issue       (read_issue),
      .read_slot        (prefetch_slot[7:0]),
      .write_issue      (write_issue[q]),
      .write_slot       (write_slot[q]),
      .read_word        (read_word)
    );

    // Prefetch
    // Reads go on odd cycles, while the queue holds written slots that are not yet fetched and
    // its head has an entry free for each read in flight. Only registers decide a read, so the
    // pop never reaches the macro address in its own cycle.
    assign read_issue = write_phase & (prefetch_slot != write_slot[q]) & (reserved != 2'(READ_ENTRIES));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefetch_slot <= '0;
        reserved <= '0;
        issue_valid <= 1'b0;
        data_valid <= 1'b0;
      end else begin
        if (read_issue)
          prefetch_slot <= prefetch_slot + 9'd1;
        reserved <= reserved + 2'(read_issue) - 2'(dequeue);
        issue_valid <= read_issue;
        data_valid <= issue_valid;
      end
    end

    // Read head
    prefetch_fifo #(
      .ENTRIES (READ_ENTRIES)
    ) u_head (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (data_valid),
      .write_data  (read_word),
      .pop         (pop_queue[q]),
      .head_valid  (head_valid[q]),
      .head_data   (head_data[q]),
      .dequeue     (dequeue)
    );
  end

  // LENGTH ERROR EVENT
  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_xgem_length_error <= 1'b0;
    else
      ev_xgem_length_error <= |length_error;
  end

  // READ PHASE
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_phase <= 1'b0;
    else
      write_phase <= !write_phase;
  end

  // CURRENT QUEUE
  assign rd_valid = head_valid[rd_queue];
  assign rd_data = head_data[rd_queue];

endmodule
