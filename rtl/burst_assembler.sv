// Burst assembler that builds the framing-sublayer burst for the encoder.
module burst_assembler
  import penichel_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic         alloc_first,
  input  logic         alloc_last,
  input  logic [16:0]  alloc_grant,
  input  logic [7:0]   alloc_index,
  input  logic [3:0]   alloc_profile,
  input  logic         alloc_ploam,
  input  logic         alloc_report,

  output logic [2:0]   rd_queue,
  output logic         rd_select,
  input  logic [63:0]  rd_data,
  input  logic         rd_valid,
  output logic         rd_pop,
  input  logic [79:0]  q_stored,

  output logic         enc_valid,
  input  logic         enc_ready,
  output logic [63:0]  enc_data,
  output logic         enc_first,
  output logic         enc_last,
  output logic [7:0]   enc_k,
  output logic [4:0]   enc_punct,

  input  logic         rpt_valid,
  input  logic [7:0]   rpt_index,
  input  logic [31:0]  rpt_data,

  input  logic         ploam_wr_en,
  input  logic [5:0]   ploam_wr_addr,
  input  logic [63:0]  ploam_wr_data,
  output logic [7:0]   ploam_clear,

  input  logic [7:0]   cfg_ploam_ready,
  input  logic [9:0]   cfg_onu_id,
  input  logic [63:0]  cfg_qmap,
  input  logic [7:0]   cfg_qen,
  input  logic [383:0] cfg_profile
);

  localparam int FIFO_DEPTH = 6;
  localparam int CREDITS = FIFO_DEPTH + 1;       // output queue and encoder port register
  localparam logic [10:0] FILL_LIMIT = 11'd2047; // payload words of the longest idle frame

  typedef enum logic [2:0] {
    KIND_FS_HEADER,
    KIND_PLOAM,
    KIND_REPORT,
    KIND_XGEM_HEADER,
    KIND_PAYLOAD,
    KIND_ZERO,
    KIND_TRAILER
  } kind_t;

  typedef enum logic [3:0] {
    ST_START,
    ST_FS_HEADER,
    ST_PLOAM,
    ST_REPORT,
    ST_FRAME,
    ST_DECIDE,
    ST_PAYLOAD,
    ST_IDLE_FILL,
    ST_END
  } state_t;

  // REPORT PORT REGISTERS
  logic        report_port_valid;
  logic [7:0]  report_port_index;
  logic [31:0] report_port_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      report_port_valid <= 1'b0;
    else
      report_port_valid <= rpt_valid;
  end

  always_ff @(posedge clk) begin
    report_port_index <= rpt_index;
    report_port_data <= rpt_data;
  end

  // ALLOCATION INTAKE
  logic         next_valid;
  logic         next_decoded;
  logic         next_first;
  logic         next_last;
  logic         next_ploam;
  logic         next_report;
  logic [16:0]  next_grant;
  logic [7:0]   next_index;
  logic [3:0]   next_profile;
  logic [2:0]   next_queue;
  logic         next_queue_valid;
  logic [7:0]   next_k;
  logic [4:0]   next_punct;
  logic [16:0]  next_room;
  logic [31:0]  next_report_data;
  logic         next_ready;
  logic         next_take;
  logic         decode;
  logic         report_read;
  logic [2:0]   report_wait;                     // read in flight, one bit a cycle
  logic [2:0]   lookup_queue;
  logic         lookup_found;
  logic [12:0]  profile_fields;

  assign alloc_ready = !next_valid;
  assign decode = next_valid && !next_decoded;
  assign report_read = decode && next_report;
  assign next_ready = next_valid && next_decoded && report_wait == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_decoded <= 1'b0;
      report_wait <= '0;
    end else begin
      if (alloc_valid && !next_valid) begin
        next_valid <= 1'b1;
        next_decoded <= 1'b0;
      end else if (next_take) begin
        next_valid <= 1'b0;
        next_decoded <= 1'b0;
      end else if (decode) begin
        next_decoded <= 1'b1;
      end
      report_wait <= {report_wait[1:0], report_read};
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && !next_valid) begin
      next_first <= alloc_first;
      next_last <= alloc_last;
      next_ploam <= alloc_ploam;
      next_report <= alloc_report && alloc_grant != 17'd0;
      next_grant <= alloc_grant;
      next_index <= alloc_index;
      next_profile <= alloc_profile;
    end
  end

  // Queue map, lowest enabled queue wins
  always_comb begin
    lookup_queue = '0;
    lookup_found = 1'b0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (cfg_qen[q] && cfg_qmap[8*q +: 8] == next_index) begin
        lookup_queue = 3'(q);
        lookup_found = 1'b1;
      end
    end
  end

  assign profile_fields = cfg_profile[24*next_profile +: 13];

  always_ff @(posedge clk) begin
    if (decode) begin
      next_queue <= lookup_queue;
      next_queue_valid <= lookup_found;
      next_k <= profile_fields[7:0];
      next_punct <= profile_fields[12:8];
      next_room <= next_grant - 17'(next_report);
    end
  end

  // REPORT STORE
  // A read always takes the port. An update that meets it waits one cycle in the hold
  // register, and the read then returns the update's word instead of the stored one.
  logic        report_hold_valid;
  logic [7:0]  report_hold_index;
  logic [31:0] report_hold_data;
  logic        report_bypass;
  logic [31:0] report_bypass_data;
  logic        store_enable;
  logic        store_write;
  logic [7:0]  store_address;
  logic [31:0] store_write_data;
  logic [31:0] store_read_data;
  logic [31:0] report_read_data;
  logic        hold_load;

  assign hold_load = report_port_valid && (report_read || report_hold_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_hold_valid <= 1'b0;
      store_enable <= 1'b0;
    end else begin
      report_hold_valid <= hold_load || (report_hold_valid && report_read);
      store_enable <= report_read || report_hold_valid || report_port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      report_hold_index <= report_port_index;
      report_hold_data <= report_port_data;
    end
    if (report_read) begin
      report_bypass <= report_port_valid && report_port_index == next_index;
      report_bypass_data <= report_port_data;
    end
  end

  // Store input registers
  always_ff @(posedge clk) begin
    if (report_read) begin
      store_write <= 1'b0;
      store_address <= next_index;
    end else if (report_hold_valid) begin
      store_write <= 1'b1;
      store_address <= report_hold_index;
      store_write_data <= report_hold_data;
    end else begin
      store_write <= 1'b1;
      store_address <= report_port_index;
      store_write_data <= report_port_data;
    end
  end

  sram_256x32 u_report_store (
    .clk          (clk),
    .chip_enable  (store_enable),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  always_ff @(posedge clk) begin
    report_read_data <= store_read_data;
    if (report_wait[2])
      next_report_data <= report_bypass ? report_bypass_data : report_read_data;
  end

  // PLOAM STORE
  logic        ploam_write;
  logic [5:0]  ploam_write_address;
  logic [63:0] ploam_write_data;
  logic        ploam_read;
  logic        ploam_read_enable;
  logic [5:0]  ploam_read_address;
  logic [63:0] ploam_store_data;
  logic [63:0] ploam_word;
  logic [2:0]  ploam_slot;
  logic [2:0]  ploam_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ploam_write <= 1'b0;
      ploam_read_enable <= 1'b0;
    end else begin
      ploam_write <= ploam_wr_en;
      ploam_read_enable <= ploam_read;
    end
  end

  always_ff @(posedge clk) begin
    ploam_write_address <= ploam_wr_addr;
    ploam_write_data <= ploam_wr_data;
    ploam_read_address <= {ploam_slot, ploam_index};
    ploam_word <= ploam_store_data;
  end

  sram_rf_64x64 u_ploam_store (
    .clk       (clk),
    .wen_in    (ploam_write),
    .waddr_in  (ploam_write_address),
    .wdata_in  (ploam_write_data),
    .ren_in    (ploam_read_enable),
    .raddr_in  (ploam_read_address),
    .rdata_out (ploam_store_data)
  );

  // SEQUENCER REGISTERS
  state_t       state;
  state_t       state_next;
  logic [16:0]  room;                            // payload words left in the allocation
  logic [10:0]  body_count;                      // words left in the current frame body
  logic         alloc_idle;                      // rest of the allocation is idle fill
  logic         decide_frame;
  logic         decide_words;                    // the frame has payload words
  logic         room_zero;
  logic         room_one;
  logic         select_guard;                    // head and stored count still of the old queue
  logic [2:0]   selected_queue;
  logic         selected_valid;
  logic         credit_ok;

  logic         cur_last;
  logic         cur_ploam;
  logic         cur_report;
  logic [2:0]   cur_queue;
  logic         cur_queue_valid;
  logic [7:0]   cur_index;
  logic [7:0]   cur_k;
  logic [4:0]   cur_punct;
  logic [31:0]  cur_report_data;

  // Frame at the head of the queue: a rest, or a descriptor that was just taken
  logic         work_valid;
  logic [13:0]  work_bytes;
  logic [10:0]  work_words;
  logic [1:0]   work_key;
  logic [15:0]  work_port;
  logic [17:0]  work_options;

  logic [9:0]   stored;                          // stored words of the selected queue
  logic         stored_zero;
  logic [9:0]   queue_stored;

  logic         decide_idle;
  logic         decide_last;
  logic [13:0]  decide_length;

  // STORED WORDS
  // q_stored counts a pop from the next cycle on, so this register is exact one cycle later.
  assign queue_stored = q_stored[10*selected_queue +: 10];

  always_ff @(posedge clk) begin
    stored <= (rd_pop && queue_stored != 10'd0) ? queue_stored - 10'd1 : queue_stored;
    stored_zero <= rd_pop ? queue_stored <= 10'd1 : queue_stored == 10'd0;
  end

  // PER-QUEUE REST REGISTERS
  logic [7:0]  rest_valid;
  logic [49:0] rest_value [QUEUES];
  logic        rest_write;

  assign rest_write = state == ST_FRAME && room_zero && cur_queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rest_valid <= '0;
    else if (rest_write)
      rest_valid[cur_queue] <= work_valid;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_rest
    logic        rest_clk;
    logic [49:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rest_write && cur_queue == 3'(q)),
      .test_enable (scan_en),
      .gated_clk   (rest_clk)
    );

    always_ff @(posedge rest_clk) begin
      value <= {work_bytes, work_key, work_port, work_options};
    end

    assign rest_value[q] = value;
  end

  // DECISION ON THE FRAME AT THE HEAD
  // The header goes out in the cycle before, as a placeholder. This cycle sizes the frame
  // against the stored words and the room, or turns the placeholder into an idle header.
  logic [10:0] room_limit;
  logic [10:0] room_limit_minus_one;
  logic [10:0] stored_wide;
  logic        stored_fits;
  logic [10:0] limit;
  logic [10:0] limit_minus_one;
  logic        words_fit;
  logic        frame_ok;
  logic [10:0] body;
  logic [10:0] body_minus_one;
  logic        body_zero;
  logic        body_one;
  logic        body_emit;

  assign room_limit = |room[16:11] ? FILL_LIMIT : room[10:0];
  assign room_limit_minus_one = room_limit - 11'd1;
  assign stored_wide = {1'b0, stored};
  assign stored_fits = stored_wide <= room_limit;
  assign limit = stored_fits ? stored_wide : room_limit;
  assign limit_minus_one = stored_fits ? stored_wide - 11'd1 : room_limit_minus_one;
  assign words_fit = work_words <= stored_wide && work_words <= room_limit;
  assign frame_ok = decide_frame && !(decide_words && stored_zero);

  always_comb begin
    if (!frame_ok) begin
      body = room_limit;
      body_minus_one = room_limit_minus_one;
      body_zero = room_limit == 11'd0;
      body_one = room_limit == 11'd1;
    end else if (words_fit) begin
      body = work_words;
      body_minus_one = work_words - 11'd1;
      body_zero = work_words == 11'd0;
      body_one = work_words == 11'd1;
    end else begin
      body = limit;
      body_minus_one = limit_minus_one;
      body_zero = 1'b0;
      body_one = limit == 11'd1;
    end
  end

  assign body_emit = frame_ok ? decide_words && credit_ok && rd_valid : credit_ok && !body_zero;

  // TOKEN GENERATION
  logic        emit;
  kind_t       emit_kind;
  logic [63:0] emit_data;
  logic        emit_first;
  logic        emit_last;
  logic        pop;
  logic        take_descriptor;
  logic        fill_now;
  logic        ploam_present;
  logic [63:0] descriptor_fields;
  logic [63:0] work_fields;

  assign fill_now = room_one || alloc_idle || !cur_queue_valid || (!work_valid && stored_zero);
  assign ploam_present = cur_ploam && cfg_ploam_ready[ploam_slot];
  assign descriptor_fields = {14'd0, rd_data[15:14], rd_data[31:16], rd_data[49:32], 14'd0};
  assign work_fields = {14'd0, work_key, work_port, work_options, 14'd0};

  always_comb begin
    state_next = state;
    emit = 1'b0;
    emit_kind = KIND_PAYLOAD;
    emit_data = rd_data;
    emit_first = 1'b0;
    emit_last = 1'b0;
    pop = 1'b0;
    take_descriptor = 1'b0;
    ploam_read = 1'b0;
    next_take = 1'b0;

    case (state)
      ST_START: begin
        if (next_ready) begin
          next_take = 1'b1;
          if (next_first)
            state_next = ST_FS_HEADER;
          else if (next_report)
            state_next = ST_REPORT;
          else
            state_next = ST_FRAME;
        end
      end

      ST_FS_HEADER: begin
        emit_kind = KIND_FS_HEADER;
        emit_data = {cfg_onu_id, ploam_present, 40'd0, cur_punct, cur_k};
        emit_first = 1'b1;
        if (credit_ok) begin
          emit = 1'b1;
          if (ploam_present)
            state_next = ST_PLOAM;
          else if (cur_report)
            state_next = ST_REPORT;
          else
            state_next = ST_FRAME;
        end
      end

      ST_PLOAM: begin
        emit_kind = KIND_PLOAM;
        if (credit_ok) begin
          emit = 1'b1;
          ploam_read = 1'b1;
          if (ploam_index == 3'd7)
            state_next = cur_report ? ST_REPORT : ST_FRAME;
        end
      end

      ST_REPORT: begin
        emit_kind = KIND_REPORT;
        emit_data = {cur_report_data, cur_index, 24'd0};
        if (credit_ok) begin
          emit = 1'b1;
          state_next = ST_FRAME;
        end
      end

      ST_FRAME: begin
        emit_kind = KIND_XGEM_HEADER;
        emit_data = work_valid ? work_fields : descriptor_fields;
        if (room_zero) begin
          state_next = cur_last ? ST_END : ST_START;
        end else if (!select_guard && credit_ok) begin
          if (fill_now || work_valid) begin
            emit = 1'b1;
            state_next = ST_DECIDE;
          end else if (rd_valid) begin
            // Pads are dropped here, a descriptor becomes the header
            pop = 1'b1;
            if (rd_data[63]) begin
              emit = 1'b1;
              take_descriptor = 1'b1;
              state_next = ST_DECIDE;
            end
          end
        end
      end

      ST_DECIDE: begin
        emit_kind = frame_ok ? KIND_PAYLOAD : KIND_ZERO;
        emit_data = frame_ok ? rd_data : 64'd0;
        if (body_emit) begin
          emit = 1'b1;
          pop = frame_ok;
        end
        if (body_zero || (body_emit && body_one))
          state_next = ST_FRAME;
        else
          state_next = frame_ok ? ST_PAYLOAD : ST_IDLE_FILL;
      end

      ST_PAYLOAD: begin
        if (rd_valid && credit_ok) begin
          emit = 1'b1;
          pop = 1'b1;
          if (body_count == 11'd1)
            state_next = ST_FRAME;
        end
      end

      ST_IDLE_FILL: begin
        emit_kind = KIND_ZERO;
        emit_data = 64'd0;
        if (credit_ok) begin
          emit = 1'b1;
          if (body_count == 11'd1)
            state_next = ST_FRAME;
        end
      end

      ST_END: begin
        emit_kind = KIND_TRAILER;
        emit_last = 1'b1;
        if (credit_ok) begin
          emit = 1'b1;
          state_next = ST_START;
        end
      end

      default: begin
        state_next = ST_START;
      end
    endcase
  end

  assign rd_pop = pop;

  // SEQUENCER STATE
  logic start_select;
  logic room_use;

  assign start_select = next_queue_valid && (!selected_valid || next_queue != selected_queue);
  assign room_use = emit && (state == ST_FRAME || state == ST_DECIDE || state == ST_PAYLOAD || state == ST_IDLE_FILL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_START;
      room <= '0;
      room_zero <= 1'b1;
      room_one <= 1'b0;
      body_count <= '0;
      alloc_idle <= 1'b0;
      decide_frame <= 1'b0;
      decide_words <= 1'b0;
      ploam_slot <= '0;
      ploam_index <= '0;
      ploam_clear <= '0;
      select_guard <= 1'b0;
      selected_queue <= '0;
      selected_valid <= 1'b0;
      rd_select <= 1'b0;
      rd_queue <= '0;
      work_valid <= 1'b0;
    end else begin
      state <= state_next;
      rd_select <= 1'b0;
      select_guard <= 1'b0;
      ploam_clear <= '0;

      // Allocation start
      if (next_take) begin
        room <= next_room;
        room_zero <= next_room == 17'd0;
        room_one <= next_room == 17'd1;
        alloc_idle <= 1'b0;
        work_valid <= next_queue_valid && rest_valid[next_queue];
        if (start_select) begin
          rd_select <= 1'b1;
          rd_queue <= next_queue;
          selected_queue <= next_queue;
          selected_valid <= 1'b1;
          select_guard <= 1'b1;
        end
      end else if (room_use) begin
        room <= room - 17'd1;
        room_zero <= room_one;
        room_one <= room == 17'd2;
      end

      // PLOAM message
      if (state == ST_FS_HEADER)
        ploam_index <= '0;
      if (ploam_read) begin
        ploam_index <= ploam_index + 3'd1;
        if (ploam_index == 3'd7) begin
          ploam_clear[ploam_slot] <= 1'b1;
          ploam_slot <= ploam_slot + 3'd1;
        end
      end

      // Frame decision
      if (state == ST_FRAME) begin
        decide_frame <= !fill_now;
        decide_words <= work_valid || rd_data[13:0] != 14'd0;
      end
      if (take_descriptor)
        work_valid <= 1'b1;
      if (state == ST_DECIDE) begin
        body_count <= body_emit ? body_minus_one : body;
        if (frame_ok)
          work_valid <= !words_fit;
        else
          alloc_idle <= 1'b1;
      end else if (emit && (state == ST_PAYLOAD || state == ST_IDLE_FILL)) begin
        body_count <= body_count - 11'd1;
      end
    end
  end

  // Allocation and frame fields
  always_ff @(posedge clk) begin
    if (next_take) begin
      cur_last <= next_last;
      cur_ploam <= next_ploam;
      cur_report <= next_report;
      cur_queue <= next_queue;
      cur_queue_valid <= next_queue_valid;
      cur_index <= next_index;
      cur_k <= next_k;
      cur_punct <= next_punct;
      cur_report_data <= next_report_data;
      {work_bytes, work_key, work_port, work_options} <= rest_value[next_queue];
      work_words <= rest_value[next_queue][49:39] + 11'(|rest_value[next_queue][38:36]);
    end else if (take_descriptor) begin
      work_bytes <= rd_data[13:0];
      work_words <= rd_data[13:3] + 11'(|rd_data[2:0]);
      work_key <= rd_data[15:14];
      work_port <= rd_data[31:16];
      work_options <= rd_data[49:32];
    end else if (state == ST_DECIDE && frame_ok && !words_fit) begin
      // Both differences are formed ahead of the choice to keep the compare off the subtractors
      if (stored_fits) begin
        work_bytes <= {work_bytes[13:3] - stored_wide, work_bytes[2:0]};
        work_words <= work_words - stored_wide;
      end else begin
        work_bytes <= {work_bytes[13:3] - room_limit, work_bytes[2:0]};
        work_words <= work_words - room_limit;
      end
    end

    if (state == ST_DECIDE) begin
      decide_idle <= !frame_ok;
      decide_last <= !frame_ok || words_fit;
      if (!frame_ok)
        decide_length <= {room_limit, 3'd0};
      else if (words_fit)
        decide_length <= work_bytes;
      else
        decide_length <= {limit, 3'd0};
    end
  end

  // WORD PIPELINE
  // Stage 1 holds a header placeholder while its frame is sized, stage 2 fills in its fields,
  // stage 3 adds the HEC, the PLOAM words and the trailer and keeps the BIP.
  logic        s1_valid;
  kind_t       s1_kind;
  logic [63:0] s1_data;
  logic        s1_first;
  logic        s1_last;
  logic        s2_valid;
  kind_t       s2_kind;
  logic [63:0] s2_data;
  logic        s2_first;
  logic        s2_last;
  logic        s3_valid;
  kind_t       s3_kind;
  logic [63:0] s3_data;
  logic        s3_first;
  logic        s3_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= emit;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= emit_kind;
    s1_data <= emit_data;
    s1_first <= emit_first;
    s1_last <= emit_last;
    s2_kind <= s1_kind;
    s2_data <= s1_data;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s3_kind <= s2_kind;
    s3_first <= s2_first;
    s3_last <= s2_last;
    if (s2_kind != KIND_XGEM_HEADER)
      s3_data <= s2_data;
    else if (decide_idle)
      s3_data <= {decide_length, 2'd0, 16'hFFFF, 18'd0, 1'b1, 13'd0};
    else
      s3_data <= {decide_length, s2_data[49:14], decide_last, 13'd0};
  end

  // Header error control and final word
  logic [12:0] hec;
  logic [63:0] word;
  logic [63:0] bip;
  logic [65:0] queue_data;

  assembler_hec u_hec (
    .data (s3_data[63:13]),
    .hec  (hec)
  );

  always_comb begin
    case (s3_kind)
      KIND_XGEM_HEADER: word = {s3_data[63:13], hec};
      KIND_FS_HEADER:   word = {s3_data[63:45], hec, 32'd0};
      KIND_PLOAM:       word = ploam_word;
      KIND_TRAILER:     word = bip;
      default:          word = s3_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_kind == KIND_FS_HEADER)
      bip <= word;
    else if (s3_valid && s3_kind != KIND_TRAILER)
      bip <= bip ^ word;
  end

  // The profile fields ride in the low half of the FS header, which is zero on the line.
  assign queue_data = {s3_first, s3_last, word[63:13], s3_kind == KIND_FS_HEADER ? s3_data[12:0] : word[12:0]};

  // OUTPUT QUEUE AND ENCODER PORT
  logic                        queue_valid;
  logic [65:0]                 queue_head;
  logic                        queue_pop;
  logic                        release_credit;
  logic [$clog2(CREDITS+1)-1:0] credit;

  assign queue_pop = queue_valid && (!enc_valid || enc_ready);
  assign release_credit = enc_valid && enc_ready;
  assign credit_ok = credit != '0;

  assembler_word_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (66)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (s3_valid),
    .push_data  (queue_data),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDITS[$clog2(CREDITS+1)-1:0];
      enc_valid <= 1'b0;
      enc_first <= 1'b0;
      enc_last <= 1'b0;
    end else begin
      credit <= credit - $bits(credit)'(emit) + $bits(credit)'(release_credit);
      if (queue_pop) begin
        enc_valid <= 1'b1;
        enc_first <= queue_head[65];
        enc_last <= queue_head[64];
      end else if (enc_ready) begin
        enc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      enc_data <= queue_head[65] ? {queue_head[63:32], 32'd0} : queue_head[63:0];
      if (queue_head[65]) begin
        enc_k <= queue_head[7:0];
        enc_punct <= queue_head[12:8];
      end
    end
  end

endmodule
