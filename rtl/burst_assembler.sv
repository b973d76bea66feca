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
  localparam logic [11:0] FILL_LIMIT = 12'd2047; // payload words of the longest idle frame

  typedef enum logic [2:0] {
    KIND_FS_HEADER,
    KIND_PLOAM,
    KIND_REPORT,
    KIND_XGEM_HEADER,
    KIND_PAYLOAD,
    KIND_ZERO,
    KIND_TRAILER,
    KIND_HEADER_DONE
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
  // A port register, then a decode step into a queue of decoded allocations, so that the next
  // allocation is ready and its queue known while the current one is still sent. An entry with
  // a report flag is ready once its report read returns, three cycles after the decode.
  localparam int ALLOC_ENTRIES = 4;

  logic         next_valid;
  logic         next_first;
  logic         next_last;
  logic         next_ploam;
  logic         next_report;
  logic [16:0]  next_grant;
  logic [7:0]   next_index;
  logic [3:0]   next_profile;
  logic         decode;
  logic         report_read;
  logic [2:0]   report_wait;                     // read in flight, one bit a cycle
  logic [1:0]   report_tag [3];                  // entry of each read in flight
  logic [2:0]   lookup_queue;
  logic         lookup_found;
  logic [16:0]  lookup_room;

  logic [1:0]   entry_write;
  logic [1:0]   entry_read;
  logic [2:0]   entry_count;
  logic [3:0]   entry_ready;
  logic         next_take;

  // The interface allows reads of the report store every other cycle at most.
  assign decode = next_valid && entry_count != 3'(ALLOC_ENTRIES) && !(next_report && report_wait[0]);
  assign report_read = decode && next_report;
  assign alloc_ready = !next_valid || decode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      report_wait <= '0;
    end else begin
      if (alloc_valid && alloc_ready)
        next_valid <= 1'b1;
      else if (decode)
        next_valid <= 1'b0;
      report_wait <= {report_wait[1:0], report_read};
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_ready) begin
      next_first <= alloc_first;
      next_last <= alloc_last;
      next_ploam <= alloc_ploam;
      next_report <= alloc_report && alloc_grant != 17'd0;
      next_grant <= alloc_grant;
      next_index <= alloc_index;
      next_profile <= alloc_profile;
    end
    report_tag[0] <= entry_write;
    report_tag[1] <= report_tag[0];
    report_tag[2] <= report_tag[1];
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

  assign lookup_room = next_grant - 17'(next_report);

  // Decoded allocations
  logic        entry_first [ALLOC_ENTRIES];
  logic        entry_last [ALLOC_ENTRIES];
  logic        entry_ploam [ALLOC_ENTRIES];
  logic        entry_report [ALLOC_ENTRIES];
  logic [7:0]  entry_index [ALLOC_ENTRIES];
  logic [3:0]  entry_profile [ALLOC_ENTRIES];
  logic [2:0]  entry_queue [ALLOC_ENTRIES];
  logic        entry_queue_valid [ALLOC_ENTRIES];
  logic [16:0] entry_room [ALLOC_ENTRIES];
  logic [31:0] entry_report_data [ALLOC_ENTRIES];
  logic [31:0] report_value;

  for (genvar e = 0; e < ALLOC_ENTRIES; e++) begin : g_entry
    logic        fields_clk;
    logic        report_clk;
    logic [36:0] fields;
    logic [31:0] report_word;

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (decode && entry_write == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    clock_gate u_report_gate (
      .clk         (clk),
      .enable      (report_wait[2] && report_tag[2] == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= {next_first, next_last, next_ploam, next_report, next_index, next_profile, lookup_queue,
                 lookup_found, lookup_room};
    end

    always_ff @(posedge report_clk) begin
      report_word <= report_value;
    end

    assign {entry_first[e], entry_last[e], entry_ploam[e], entry_report[e], entry_index[e], entry_profile[e],
            entry_queue[e], entry_queue_valid[e], entry_room[e]} = fields;
    assign entry_report_data[e] = report_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
      entry_ready <= '0;
    end else begin
      if (decode)
        entry_write <= entry_write + 2'd1;
      if (next_take)
        entry_read <= entry_read + 2'd1;
      entry_count <= entry_count + 3'(decode) - 3'(next_take);
      for (int e = 0; e < ALLOC_ENTRIES; e++) begin
        if (decode && entry_write == 2'(e))
          entry_ready[e] <= !next_report;
        else if (report_wait[2] && report_tag[2] == 2'(e))
          entry_ready[e] <= 1'b1;
      end
    end
  end

  // Head of the queue, the allocation that is taken next
  logic         head_valid;
  logic         head_ready;
  logic         head_first;
  logic         head_last;
  logic         head_ploam;
  logic         head_report;
  logic [7:0]   head_index;
  logic [3:0]   head_profile;
  logic [2:0]   head_queue;
  logic         head_queue_valid;
  logic [16:0]  head_room;
  logic [31:0]  head_report_data;
  logic [12:0]  profile_fields;

  assign head_valid = entry_count != '0;
  assign head_ready = head_valid && entry_ready[entry_read];
  assign head_first = entry_first[entry_read];
  assign head_last = entry_last[entry_read];
  assign head_ploam = entry_ploam[entry_read];
  assign head_report = entry_report[entry_read];
  assign head_index = entry_index[entry_read];
  assign head_profile = entry_profile[entry_read];
  assign head_queue = entry_queue[entry_read];
  assign head_queue_valid = entry_queue_valid[entry_read];
  assign head_room = entry_room[entry_read];
  assign head_report_data = entry_report_data[entry_read];
  assign profile_fields = cfg_profile[24*head_profile +: 13];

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

  // Reads are two cycles apart at least, so the bypass word of a read is still held when its
  // data leaves the macro.
  always_ff @(posedge clk) begin
    report_read_data <= (report_wait[1] && report_bypass) ? report_bypass_data : store_read_data;
  end

  assign report_value = report_read_data;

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
  logic [11:0]  body_count;                      // words left in the current frame body
  logic         alloc_idle;                      // rest of the allocation is idle fill
  logic         alloc_end;                       // the allocation ends with this cycle
  logic         decide_frame;
  logic         decide_words;                    // the frame has payload words
  logic         room_zero;
  logic         room_one;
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
  logic [11:0]  work_words;                      // up to 2,048 for 16,383 bytes
  logic [1:0]   work_key;
  logic [15:0]  work_port;
  logic [17:0]  work_options;
  logic         work_valid_next;
  logic [13:0]  work_bytes_next;
  logic [11:0]  work_words_next;
  logic [1:0]   work_key_next;
  logic [15:0]  work_port_next;
  logic [17:0]  work_options_next;
  logic         keep_work;

  logic [9:0]   stored;                          // stored words of the current queue
  logic         stored_zero;
  logic [9:0]   queue_stored;
  logic [9:0]   head_stored;
  logic         head_pop;

  logic         decide_idle;
  logic         decide_last;
  logic [13:0]  decide_length;

  // STORED WORDS
  // q_stored counts a pop from the next cycle on, so this register is exact one cycle later. At
  // an allocation change it takes the next allocation's queue, so it is right in its first cycle.
  assign queue_stored = q_stored[10*cur_queue +: 10];
  assign head_stored = q_stored[10*head_queue +: 10];
  assign head_pop = rd_pop && head_queue == cur_queue;

  always_ff @(posedge clk) begin
    if (next_take) begin
      stored <= (head_pop && head_stored != 10'd0) ? head_stored - 10'd1 : head_stored;
      stored_zero <= head_pop ? head_stored <= 10'd1 : head_stored == 10'd0;
    end else begin
      stored <= (rd_pop && queue_stored != 10'd0) ? queue_stored - 10'd1 : queue_stored;
      stored_zero <= rd_pop ? queue_stored <= 10'd1 : queue_stored == 10'd0;
    end
  end

  // PER-QUEUE REST REGISTERS
  // The head frame of the queue goes back to its rest register when the allocation ends. The
  // next allocation of the same queue keeps the working copy, because the write lands a cycle later.
  logic [7:0]  rest_valid;
  logic [49:0] rest_value [QUEUES];
  logic        rest_write;

  assign rest_write = alloc_end && cur_queue_valid;
  assign keep_work = alloc_end && cur_queue_valid && head_queue_valid && head_queue == cur_queue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rest_valid <= '0;
    else if (rest_write)
      rest_valid[cur_queue] <= work_valid_next;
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
      value <= {work_bytes_next, work_key_next, work_port_next, work_options_next};
    end

    assign rest_value[q] = value;
  end

  // DECISION ON THE FRAME AT THE HEAD
  // The header goes out in the cycle before, as a placeholder. This cycle sizes the frame
  // against the stored words and the room, or turns the placeholder into an idle header.
  logic [11:0] room_limit;
  logic [11:0] room_limit_minus_one;
  logic [11:0] stored_wide;
  logic        stored_fits;
  logic [11:0] limit;
  logic [11:0] limit_minus_one;
  logic        words_fit;
  logic        frame_ok;
  logic [11:0] body;
  logic [11:0] body_minus_one;
  logic        body_zero;
  logic        body_one;
  logic        body_emit;

  assign room_limit = |room[16:11] ? FILL_LIMIT : {1'b0, room[10:0]};
  assign room_limit_minus_one = room_limit - 12'd1;
  assign stored_wide = {2'b00, stored};
  assign stored_fits = stored_wide <= room_limit;
  assign limit = stored_fits ? stored_wide : room_limit;
  assign limit_minus_one = stored_fits ? stored_wide - 12'd1 : room_limit_minus_one;
  assign words_fit = work_words <= stored_wide && work_words <= room_limit;
  assign frame_ok = decide_frame && !(decide_words && stored_zero);

  always_comb begin
    if (!frame_ok) begin
      body = room_limit;
      body_minus_one = room_limit_minus_one;
      body_zero = room_limit == 12'd0;
      body_one = room_limit == 12'd1;
    end else if (words_fit) begin
      body = work_words;
      body_minus_one = work_words - 12'd1;
      body_zero = work_words == 12'd0;
      body_one = work_words == 12'd1;
    end else begin
      body = limit;
      body_minus_one = limit_minus_one;
      body_zero = 1'b0;
      body_one = limit == 12'd1;
    end
  end

  assign body_emit = frame_ok ? decide_words && credit_ok && rd_valid : credit_ok && !body_zero;

  // TOKEN GENERATION
  // A header whose frame needs no sizing (a frame without payload, or an idle frame in the last
  // word of room) goes out complete, so such frames take one cycle each.
  localparam logic [63:0] IDLE_HEADER_EMPTY = {14'd0, 2'd0, 16'hFFFF, 18'd0, 1'b1, 13'd0};

  logic        emit;
  kind_t       emit_kind;
  logic [63:0] emit_data;
  logic        emit_first;
  logic        emit_last;
  logic        pop;
  logic        take_descriptor;
  logic        fill_now;
  logic        ploam_present;
  logic        descriptor_empty;
  logic [63:0] descriptor_fields;
  logic [63:0] work_fields;

  assign fill_now = room_one || alloc_idle || !cur_queue_valid || (!work_valid && stored_zero);
  assign ploam_present = cur_ploam && cfg_ploam_ready[ploam_slot];
  assign descriptor_empty = rd_data[13:0] == 14'd0;
  assign descriptor_fields = {14'd0, rd_data[15:14], rd_data[31:16], rd_data[49:32], descriptor_empty, 13'd0};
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
    alloc_end = 1'b0;

    case (state)
      ST_START: begin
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
          if (room_zero)
            alloc_end = 1'b1;
          else
            state_next = ST_FRAME;
        end
      end

      ST_FRAME: begin
        emit_kind = KIND_XGEM_HEADER;
        emit_data = work_valid ? work_fields : descriptor_fields;
        if (room_zero) begin
          alloc_end = 1'b1;
        end else if (credit_ok) begin
          if (room_one) begin
            emit = 1'b1;
            emit_kind = KIND_HEADER_DONE;
            emit_data = IDLE_HEADER_EMPTY;
            alloc_end = 1'b1;
          end else if (fill_now || work_valid) begin
            emit = 1'b1;
            state_next = ST_DECIDE;
          end else if (rd_valid) begin
            // Pads are dropped here, a descriptor becomes the header
            pop = 1'b1;
            if (rd_data[63]) begin
              emit = 1'b1;
              if (descriptor_empty) begin
                emit_kind = KIND_HEADER_DONE;
              end else begin
                take_descriptor = 1'b1;
                state_next = ST_DECIDE;
              end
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
        if ((body_emit && room_one) || (body_zero && room_zero))
          alloc_end = 1'b1;
        else if (body_zero || (body_emit && body_one))
          state_next = ST_FRAME;
        else
          state_next = frame_ok ? ST_PAYLOAD : ST_IDLE_FILL;
      end

      ST_PAYLOAD: begin
        if (rd_valid && credit_ok) begin
          emit = 1'b1;
          pop = 1'b1;
          if (room_one)
            alloc_end = 1'b1;
          else if (body_count == 12'd1)
            state_next = ST_FRAME;
        end
      end

      ST_IDLE_FILL: begin
        emit_kind = KIND_ZERO;
        emit_data = 64'd0;
        if (credit_ok) begin
          emit = 1'b1;
          if (room_one)
            alloc_end = 1'b1;
          else if (body_count == 12'd1)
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

    // Next allocation, in the cycle that ends the current one when it is ready
    next_take = 1'b0;
    if (alloc_end) begin
      if (cur_last) begin
        state_next = ST_END;
      end else if (head_ready) begin
        next_take = 1'b1;
        state_next = head_report ? ST_REPORT : ST_FRAME;
      end else begin
        state_next = ST_START;
      end
    end else if (state == ST_START && head_ready) begin
      next_take = 1'b1;
      if (head_first)
        state_next = ST_FS_HEADER;
      else if (head_report)
        state_next = ST_REPORT;
      else
        state_next = ST_FRAME;
    end
  end

  assign rd_pop = pop;

  // Working frame after this cycle, before an allocation change
  always_comb begin
    work_valid_next = work_valid;
    work_bytes_next = work_bytes;
    work_words_next = work_words;
    work_key_next = work_key;
    work_port_next = work_port;
    work_options_next = work_options;
    if (take_descriptor) begin
      work_valid_next = 1'b1;
      work_bytes_next = rd_data[13:0];
      work_words_next = {1'b0, rd_data[13:3]} + 12'(|rd_data[2:0]);
      work_key_next = rd_data[15:14];
      work_port_next = rd_data[31:16];
      work_options_next = rd_data[49:32];
    end else if (state == ST_DECIDE && frame_ok) begin
      work_valid_next = !words_fit;
      // Both differences are formed ahead of the choice to keep the compare off the subtractors.
      // A fragment is at most 2,047 words, so the byte count keeps its 11-bit word field.
      if (!words_fit && stored_fits) begin
        work_bytes_next = {work_bytes[13:3] - stored_wide[10:0], work_bytes[2:0]};
        work_words_next = work_words - stored_wide;
      end else if (!words_fit) begin
        work_bytes_next = {work_bytes[13:3] - room_limit[10:0], work_bytes[2:0]};
        work_words_next = work_words - room_limit;
      end
    end
  end

  // SEQUENCER STATE
  // Every queue keeps its own head in the buffer, so the read queue is simply the current
  // allocation's queue and an allocation change costs no cycle.
  logic room_use;

  assign rd_queue = cur_queue;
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
      cur_queue <= '0;
      work_valid <= 1'b0;
    end else begin
      state <= state_next;
      ploam_clear <= '0;

      // Room of the allocation
      if (next_take) begin
        room <= head_room;
        room_zero <= head_room == 17'd0;
        room_one <= head_room == 17'd1;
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
        decide_words <= work_valid || !descriptor_empty;
      end
      if (state == ST_DECIDE)
        body_count <= body_emit ? body_minus_one : body;
      else if (emit && (state == ST_PAYLOAD || state == ST_IDLE_FILL))
        body_count <= body_count - 12'd1;

      // Allocation change
      if (next_take) begin
        cur_queue <= head_queue;
        alloc_idle <= 1'b0;
        work_valid <= keep_work ? work_valid_next : head_queue_valid && rest_valid[head_queue];
      end else begin
        if (state == ST_DECIDE && !frame_ok)
          alloc_idle <= 1'b1;
        work_valid <= work_valid_next;
      end
    end
  end

  // Allocation and frame fields
  always_ff @(posedge clk) begin
    if (next_take) begin
      cur_last <= head_last;
      cur_ploam <= head_ploam;
      cur_report <= head_report;
      cur_queue_valid <= head_queue_valid;
      cur_index <= head_index;
      cur_k <= profile_fields[7:0];
      cur_punct <= profile_fields[12:8];
      cur_report_data <= head_report_data;
    end

    if (next_take && !keep_work) begin
      {work_bytes, work_key, work_port, work_options} <= rest_value[head_queue];
      work_words <= {1'b0, rest_value[head_queue][49:39]} + 12'(|rest_value[head_queue][38:36]);
    end else begin
      work_bytes <= work_bytes_next;
      work_words <= work_words_next;
      work_key <= work_key_next;
      work_port <= work_port_next;
      work_options <= work_options_next;
    end

    if (state == ST_DECIDE) begin
      decide_idle <= !frame_ok;
      decide_last <= !frame_ok || words_fit;
      if (!frame_ok)
        decide_length <= {room_limit[10:0], 3'd0};
      else if (words_fit)
        decide_length <= work_bytes;
      else
        decide_length <= {limit[10:0], 3'd0};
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
      KIND_HEADER_DONE: word = {s3_data[63:13], hec};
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
