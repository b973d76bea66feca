// Allocation engine with the corrected frame counter, the map tables and the burst schedule.
module alloc_engine
  import penichel_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bwm_valid,
  input  logic [7:0]   bwm_index,
  input  logic [63:0]  bwm_record,
  input  logic         bwm_last,
  input  logic         rng_strobe,

  input  logic         cfg_engine_en,
  input  logic [16:0]  cfg_eqd,
  input  logic         cfg_eqd_write,
  input  logic [16:0]  cfg_eqd_old,
  input  logic [383:0] cfg_profile,

  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic         alloc_first,
  output logic         alloc_last,
  output logic [16:0]  alloc_grant,
  output logic [7:0]   alloc_index,
  output logic [3:0]   alloc_profile,
  output logic         alloc_ploam,
  output logic         alloc_report,

  output logic         burst_load,
  output logic [3:0]   burst_profile,
  output logic         burst_fire,
  input  logic         line_busy,

  output logic         status_locked,
  output logic [7:0]   status_frame,
  output logic [7:0]   status_raw_frame,
  output logic         ev_drop_late,
  output logic         ev_drop_overlap,
  output logic         ev_drop_offset,
  output logic         ev_table_stale,
  output logic         ev_map_overrun
);

  localparam logic [16:0] LAST_COUNT = 17'(FRAME_CYCLES - 1);
  localparam logic signed [18:0] FRAME_EXT = 19'(FRAME_CYCLES);
  localparam logic signed [18:0] HALF_FRAME = 19'(FRAME_CYCLES / 2);
  localparam logic signed [18:0] HANDOVER_LEAD = 19'(LEAD_CYCLES);
  localparam logic signed [18:0] EVAL_MARGIN = 19'(LEAD_CYCLES + READ_MARGIN);
  localparam logic signed [18:0] LOAD_MARGIN = 19'(READ_MARGIN);
  localparam logic signed [17:0] OFFSET_LIMIT = 18'(OFFSET_TOLERANCE);
  localparam logic [19:0] SUM_LIMIT = 20'hFFE00;
  localparam logic signed [21:0] WAIT_FLOOR = -22'sd2000000;

  // Table states
  localparam logic [1:0] T_FREE = 2'd0;
  localparam logic [1:0] T_FILL = 2'd1;
  localparam logic [1:0] T_CLOSED = 2'd2;
  localparam logic [1:0] T_TAKEN = 2'd3;

  // PORT REGISTERS
  logic        bwm_valid_q;
  logic        bwm_last_q;
  logic [7:0]  bwm_index_q;
  logic [63:0] bwm_record_q;
  logic        strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bwm_valid_q <= 1'b0;
      bwm_last_q <= 1'b0;
      strobe_q <= 1'b0;
    end else begin
      bwm_valid_q <= bwm_valid;
      bwm_last_q <= bwm_last;
      strobe_q <= rng_strobe;
    end
  end

  always_ff @(posedge clk) begin
    bwm_index_q <= bwm_index;
    bwm_record_q <= bwm_record;
  end

  // STROBE PIPELINE AND RAW FRAME
  logic       strobe_d1;
  logic       strobe_d2;
  logic [7:0] raw_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_d1 <= 1'b0;
      strobe_d2 <= 1'b0;
      raw_frame <= '0;
    end else begin
      strobe_d1 <= strobe_q;
      strobe_d2 <= strobe_d1;
      if (strobe_q) begin
        raw_frame <= raw_frame + 8'd1;
      end
    end
  end

  // EQUALIZATION TARGET
  // Counter value due three cycles after the strobe: (0 - e) mod frame.
  logic [16:0] eqd_target;
  logic        eqd_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eqd_target <= '0;
      eqd_nonzero <= 1'b0;
    end else begin
      eqd_nonzero <= cfg_eqd != '0;
      if (cfg_eqd == '0) begin
        eqd_target <= '0;
      end else begin
        eqd_target <= 17'(FRAME_CYCLES) - cfg_eqd;
      end
    end
  end

  // SHARED STATE
  logic        locked;
  logic        enabled;          // engine enabled and locked
  logic [16:0] count;
  logic [7:0]  frame;
  logic [1:0]  step;
  logic        waiting;
  logic        waiting_now;
  logic        handover_now;
  logic        accept;

  logic signed [17:0] offset;
  logic        offset_nonzero;
  logic        offset_positive;
  logic        offset_big;
  logic        overlap;            // head starts before the end of the last handed-over burst
  logic        last_length_valid;
  logic        last_length_ready;
  logic        length_to_last;
  logic        last_slot;          // slot whose length the last handed-over burst waits for

  // OFFSET COMPUTATION
  // A strobe replaces the pending offset, an EQD write adds (old - new). Corrections stop while busy.
  logic [2:0]  op_stage;
  logic        op_strobe;
  logic        eq_pending;
  logic [16:0] eq_old_q;
  logic [16:0] eq_new_q;
  logic signed [17:0] op_diff;
  logic signed [17:0] eq_delta;
  logic signed [18:0] op_sum;
  logic signed [17:0] op_result;
  logic signed [17:0] op_minus_frame;
  logic signed [17:0] op_plus_frame;
  logic signed [17:0] op_same;
  logic        op_above;
  logic        op_below;
  logic        strobe_start;
  logic        eqd_event;
  logic        lock_load;
  logic        op_busy;
  logic        op_load;

  assign strobe_start = strobe_d2 & locked;
  // A write in the cycle of the lock is taken as a correction too, because the lock loads the
  // target of the old value.
  assign eqd_event = cfg_eqd_write & (locked | lock_load);
  assign op_busy = op_stage != 3'd0;
  assign op_load = op_stage == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_stage <= '0;
      op_strobe <= 1'b0;
      eq_pending <= 1'b0;
    end else begin
      if (strobe_start) begin
        op_stage <= 3'd1;
        op_strobe <= 1'b1;
        eq_pending <= 1'b0;
      end else if (op_stage == 3'd0 && (eq_pending || eqd_event)) begin
        op_stage <= 3'd1;
        op_strobe <= 1'b0;
        eq_pending <= 1'b0;
      end else begin
        if (eqd_event) begin
          eq_pending <= 1'b1;
        end
        if (op_stage == 3'd4) begin
          op_stage <= '0;
        end else if (op_stage != 3'd0) begin
          op_stage <= op_stage + 3'd1;
        end
      end
    end
  end

  // The stage registers load every cycle; the stage count says which value is meant.
  always_ff @(posedge clk) begin
    if (eqd_event) begin
      eq_old_q <= cfg_eqd_old;
      eq_new_q <= cfg_eqd;
    end
    eq_delta <= $signed({1'b0, eq_old_q}) - $signed({1'b0, eq_new_q});
    op_diff <= $signed({1'b0, eqd_target}) - $signed({1'b0, count});
    if (op_strobe) begin
      op_sum <= 19'(op_diff);
    end else begin
      op_sum <= 19'(offset) + 19'(eq_delta);
    end
    op_above <= op_sum >= HALF_FRAME;
    op_below <= op_sum < -HALF_FRAME;
    op_minus_frame <= 18'(op_sum - FRAME_EXT);
    op_plus_frame <= 18'(op_sum + FRAME_EXT);
    op_same <= 18'(op_sum);
  end

  always_comb begin
    if (op_above) begin
      op_result = op_minus_frame;
    end else if (op_below) begin
      op_result = op_plus_frame;
    end else begin
      op_result = op_same;
    end
  end

  // CORRECTION AND COUNTER STEP
  // Corrections also pause from the fire until the burst has left the line. The engine's own fire
  // flag covers the cycle after the fire, line_busy from the output stage the rest.
  logic correct;

  assign correct = locked & offset_nonzero & !waiting_now & !burst_fire & !line_busy & !op_busy;

  always_comb begin
    if (!correct) begin
      step = 2'd1;
    end else if (offset_positive) begin
      step = 2'd2;
    end else begin
      step = 2'd0;
    end
  end

  // PENDING OFFSET
  logic signed [17:0] offset_next;

  always_comb begin
    if (op_load) begin
      offset_next = op_result;
    end else if (correct && offset_positive) begin
      offset_next = offset - 18'sd1;
    end else if (correct) begin
      offset_next = offset + 18'sd1;
    end else begin
      offset_next = offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      offset_nonzero <= 1'b0;
      offset_positive <= 1'b0;
      offset_big <= 1'b0;
    end else begin
      offset <= offset_next;
      offset_nonzero <= offset_next != '0;
      offset_positive <= offset_next > 18'sd0;
      offset_big <= (offset_next > OFFSET_LIMIT) || (offset_next < -OFFSET_LIMIT);
    end
  end

  // CORRECTED COUNTER
  logic        at_last;
  logic        at_second_last;
  logic [16:0] count_plus_one;
  logic [16:0] count_plus_two;
  logic        wrap;

  assign at_last = count == LAST_COUNT;
  assign at_second_last = count == LAST_COUNT - 17'd1;
  assign count_plus_one = at_last ? 17'd0 : count + 17'd1;
  assign count_plus_two = at_last ? 17'd1 : (at_second_last ? 17'd0 : count + 17'd2);
  assign wrap = (step == 2'd1 && at_last) || (step == 2'd2 && (at_last || at_second_last));
  assign lock_load = strobe_d2 & !locked & cfg_engine_en;

  logic [7:0] frame_next;

  always_comb begin
    if (lock_load) begin
      frame_next = raw_frame - {7'd0, eqd_nonzero};
    end else begin
      frame_next = frame + {7'd0, wrap};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      frame <= '0;
      locked <= 1'b0;
      enabled <= 1'b0;
    end else begin
      enabled <= cfg_engine_en & locked;
      frame <= frame_next;
      if (lock_load) begin
        count <= eqd_target;
        locked <= 1'b1;
      end else begin
        case (step)
          2'd0: count <= count;
          2'd1: count <= count_plus_one;
          default: count <= count_plus_two;
        endcase
      end
    end
  end

  assign status_locked = locked;
  assign status_frame = frame;
  assign status_raw_frame = raw_frame;

  // TABLE MACROS
  logic [1:0]  table_state [2];
  logic [8:0]  table_records [2];
  logic [1:0]  table_tag [2];
  logic        closed_first;       // table that closed first while both are closed
  logic [1:0]  table_ce;
  logic [1:0]  table_we;
  logic [7:0]  table_address [2];
  logic [63:0] table_write_data;
  logic [63:0] table_read_data [2];

  sram_256x64 u_table0 (
    .clk     (clk),
    .ce_in   (table_ce[0]),
    .we_in   (table_we[0]),
    .addr_in (table_address[0]),
    .wd_in   (table_write_data),
    .rd_out  (table_read_data[0])
  );

  sram_256x64 u_table1 (
    .clk     (clk),
    .ce_in   (table_ce[1]),
    .we_in   (table_we[1]),
    .addr_in (table_address[1]),
    .wd_in   (table_write_data),
    .rd_out  (table_read_data[1])
  );

  // MAP WRITER
  localparam logic [1:0] W_IDLE = 2'd0;
  localparam logic [1:0] W_FILL = 2'd1;
  localparam logic [1:0] W_DISCARD = 2'd2;

  logic [1:0] writer_state;
  logic       writer_table;
  logic [7:0] writer_highest;
  logic       writer_any;
  logic       free_found;
  logic       free_table;
  logic       write_now;
  logic       write_table;
  logic       close_now;
  logic       close_table;
  logic [8:0] close_records;
  logic       map_event;

  assign map_event = bwm_valid_q | bwm_last_q;
  assign free_found = (table_state[0] == T_FREE) || (table_state[1] == T_FREE);
  assign free_table = table_state[0] != T_FREE;

  always_comb begin
    write_now = 1'b0;
    write_table = writer_table;
    close_now = 1'b0;
    close_table = writer_table;
    close_records = '0;
    if (writer_state == W_IDLE && map_event && free_found) begin
      write_now = bwm_valid_q;
      write_table = free_table;
      close_now = bwm_last_q;
      close_table = free_table;
      close_records = bwm_valid_q ? {1'b0, bwm_index_q} + 9'd1 : 9'd0;
    end else if (writer_state == W_FILL) begin
      write_now = bwm_valid_q;
      close_now = bwm_last_q;
      if (bwm_valid_q && (!writer_any || bwm_index_q > writer_highest)) begin
        close_records = {1'b0, bwm_index_q} + 9'd1;
      end else if (writer_any) begin
        close_records = {1'b0, writer_highest} + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_state <= W_IDLE;
      writer_table <= 1'b0;
      writer_any <= 1'b0;
      writer_highest <= '0;
      ev_map_overrun <= 1'b0;
    end else begin
      ev_map_overrun <= 1'b0;
      case (writer_state)
        W_IDLE: begin
          if (map_event && free_found) begin
            writer_table <= free_table;
            writer_any <= bwm_valid_q;
            writer_highest <= bwm_index_q;
            if (!bwm_last_q) begin
              writer_state <= W_FILL;
            end
          end else if (map_event) begin
            ev_map_overrun <= 1'b1;
            if (!bwm_last_q) begin
              writer_state <= W_DISCARD;
            end
          end
        end
        W_FILL: begin
          if (bwm_valid_q && (!writer_any || bwm_index_q > writer_highest)) begin
            writer_highest <= bwm_index_q;
          end
          if (bwm_valid_q) begin
            writer_any <= 1'b1;
          end
          if (bwm_last_q) begin
            writer_state <= W_IDLE;
          end
        end
        default: begin
          if (bwm_last_q) begin
            writer_state <= W_IDLE;
          end
        end
      endcase
    end
  end

  // READ PIPELINE
  // Request, macro input registers, macro read, read data register.
  logic        read_valid_1;
  logic        read_valid_2;
  logic        read_valid_3;
  logic        read_stream_1;
  logic        read_stream_2;
  logic        read_stream_3;
  logic        read_table_1;
  logic        read_table_2;
  logic [6:0]  read_tag_1;     // first, last, profile, PLOAM of a stream read
  logic [6:0]  read_tag_2;
  logic [6:0]  read_tag_3;
  logic        read_epoch_1;   // scan reads of an abandoned walk are dropped by epoch
  logic        read_epoch_2;
  logic        read_epoch_3;
  logic [48:0] record;

  logic        scan_request;
  logic        scan_epoch;

  // Stream jobs
  logic [1:0] job_valid;
  logic       job_table [2];
  logic [7:0] job_first [2];
  logic [8:0] job_records [2];
  logic [1:0] job_known;      // record count known
  logic [3:0] job_profile [2];
  logic       job_ploam [2];
  logic       job_head;
  logic       job_tail;
  logic [8:0] job_sent;
  logic [2:0] stream_inflight;
  logic [2:0] alloc_count;
  logic       job_done;
  logic       job_more;
  logic       head_closing;
  logic [7:0]  scan_address;
  logic        stream_request;
  logic        stream_go;
  logic [7:0]  stream_address;
  logic        stream_table;
  logic [6:0]  stream_tag;
  logic        read_now;
  logic        read_table;
  logic [7:0]  read_address;
  logic        scan_granted;

  assign read_now = stream_go | scan_request;
  assign scan_granted = scan_request & !stream_go;
  assign read_address = stream_go ? stream_address : scan_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= '0;
      table_we <= '0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        table_ce[t] <= (write_now && write_table == 1'(t)) || (read_now && read_table == 1'(t));
        table_we[t] <= write_now && write_table == 1'(t);
      end
      read_valid_1 <= read_now;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (write_now && write_table == 1'(t)) begin
        table_address[t] <= bwm_index_q;
      end else begin
        table_address[t] <= read_address;
      end
    end
    table_write_data <= bwm_record_q;
    read_stream_1 <= stream_go;
    read_stream_2 <= read_stream_1;
    read_stream_3 <= read_stream_2;
    read_table_1 <= read_table;
    read_table_2 <= read_table_1;
    read_tag_1 <= stream_tag;
    read_tag_2 <= read_tag_1;
    read_tag_3 <= read_tag_2;
    read_epoch_1 <= scan_epoch;
    read_epoch_2 <= read_epoch_1;
    read_epoch_3 <= read_epoch_2;
    record <= read_table_2 ? table_read_data[1][48:0] : table_read_data[0][48:0];
  end

  // Record fields
  logic [16:0] record_start;
  logic [16:0] record_grant;
  logic [7:0]  record_index;
  logic [3:0]  record_profile;
  logic        record_ploam;
  logic        record_report;
  logic        record_new;

  assign record_start = record[16:0];
  assign record_grant = record[33:17];
  assign record_index = record[41:34];
  assign record_profile = record[45:42];
  assign record_ploam = record[46];
  assign record_report = record[47];
  assign record_new = record[48];

  // PENDING BURSTS
  // Two slots: bursts evaluated ahead of their hand-over, in start order.
  logic [1:0]        slot_valid;
  logic [1:0]        slot_ready;
  logic [1:0]        slot_table;
  logic [7:0]        slot_first [2];
  logic [8:0]        slot_records [2];
  logic [3:0]        slot_profile [2];
  logic [1:0]        slot_ploam;
  logic [19:0]       slot_length [2];
  logic signed [18:0] slot_distance [2];
  logic [1:0]        slot_load;
  logic [1:0]        eval_first_step;
  logic signed [18:0] eval_base;
  logic [2:0]        eval_steps;
  logic              slot_open;
  logic              slot_close;      // records counted
  logic              slot_measure;    // line length known
  logic [1:0]        slot_measured;
  logic              head;
  logic              tail;

  // A loaded slot also takes off the counter step of the evaluation cycle.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    engine_countdown #(
      .WIDTH    (19),
      .MAX_STEP (4)
    ) u_distance (
      .clk        (clk),
      .rst_n      (rst_n),
      .load       (slot_load[i]),
      .load_value (eval_base),
      .step       (slot_load[i] ? eval_steps : {1'b0, step}),
      .count      (slot_distance[i])
    );
  end

  // SCANNER
  // A burst's first record is read alone and evaluated. The walk then requests one record a cycle
  // in cycles that the stream leaves free, up to the next first record or the end of the table.
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_WAIT = 3'd1;
  localparam logic [2:0] S_EVAL_LOAD = 3'd2;
  localparam logic [2:0] S_EVAL_CHECK = 3'd3;
  localparam logic [2:0] S_WALK = 3'd4;

  logic [2:0]  scan_state;
  logic        scan_active;
  logic        scan_table;
  logic [1:0]  scan_tag;
  logic [8:0]  scan_records;
  logic [8:0]  scan_index;       // next record to take in
  logic [8:0]  scan_issue;       // next record to request on the walk
  logic        scan_in_burst;
  logic        scan_ending;      // the walk met the next first record
  logic        scan_dropped;
  logic [19:0] scan_sum;
  logic [8:0]  scan_burst_records;
  logic        eval_stale;

  logic        take_found;
  logic        take_table;
  logic [1:0]  take_distance;
  logic [1:0]  record_distance;
  logic signed [18:0] frame_shift;
  logic        scan_data;
  logic        finalize;
  logic        scan_finished;
  logic        walk_request;
  logic        feeding;          // the walk hands its records to the stream
  logic        feed_push;
  logic        feed_wait;        // a record reached the stream's frontier while its reads were on their way
  logic [3:0]  queue_fill;
  logic [2:0]  walk_inflight;
  logic [16:0] hold_grant;       // last record of the burst that the walk took in
  logic [7:0]  hold_index;
  logic        hold_report;
  logic        first_request;
  logic [19:0] sum_next;
  logic [20:0] sum_wide;

  logic        length_start;
  logic        length_busy;
  logic        length_done;
  logic        length_owned;     // the running computation belongs to this enable period
  logic        length_slot;
  logic [19:0] length_cycles;
  logic [19:0] length_words;
  logic [20:0] length_fields;
  logic [20:0] profile_fields;
  logic        scan_ploam;

  assign take_found = (table_state[0] == T_CLOSED) || (table_state[1] == T_CLOSED);
  assign take_table = (table_state[0] == T_CLOSED && table_state[1] == T_CLOSED) ? closed_first
                    : (table_state[0] != T_CLOSED);
  assign take_distance = table_tag[take_table] - frame[1:0];
  assign scan_data = read_valid_3 & !read_stream_3 & (read_epoch_3 == scan_epoch);
  assign scan_finished = scan_index == scan_records;

  always_comb begin
    case (record_distance)
      2'd1: frame_shift = FRAME_EXT;
      2'd3: frame_shift = -FRAME_EXT;
      default: frame_shift = '0;
    endcase
  end

  assign first_request = scan_state == S_IDLE && scan_active && !scan_finished && !slot_valid[tail];
  assign walk_request = scan_state == S_WALK && !scan_ending && scan_issue != scan_records
                      && !(feeding && queue_fill >= 4'd4);
  assign scan_request = enabled & (first_request | walk_request);
  assign scan_address = (scan_state == S_WALK) ? scan_issue[7:0] : scan_index[7:0];

  assign walk_inflight = {2'b00, read_valid_1 & !read_stream_1} + {2'b00, read_valid_2 & !read_stream_2}
                       + {2'b00, read_valid_3 & !read_stream_3};

  // Once the stream of a burst that is still being counted has caught up with the walk, the walk
  // passes each record on as soon as the record after it shows that it is not the last, so every
  // record is read once.
  assign feeding = job_valid[job_head] && !job_known[job_head]
                 && {1'b0, job_sent} + 10'd1 == {1'b0, scan_burst_records};
  assign feed_push = feeding && scan_state == S_WALK && scan_data && !record_new && stream_inflight == '0;
  assign feed_wait = feeding && scan_state == S_WALK && scan_data && !record_new && stream_inflight != '0;
  assign queue_fill = {1'b0, alloc_count} + {1'b0, stream_inflight} + {1'b0, walk_inflight};

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((scan_state == S_WAIT && scan_data && record_new)
                  || (scan_state == S_WALK && scan_data && !record_new && !feed_wait)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_grant <= record_grant;
    hold_index <= record_index;
    hold_report <= record_report;
  end

  // The length unit takes one burst at a time; a burst that is dropped needs none.
  assign finalize = enabled && scan_state == S_WALK && (scan_ending || scan_finished)
                  && (scan_dropped || !length_busy);

  assign sum_wide = {1'b0, scan_sum} + {4'd0, record_grant};
  assign sum_next = (sum_wide > {1'b0, SUM_LIMIT}) ? SUM_LIMIT : sum_wide[19:0];

  assign eval_steps = {1'b0, eval_first_step} + {1'b0, step};
  assign slot_load[0] = scan_state == S_EVAL_LOAD && tail == 1'b0;
  assign slot_load[1] = scan_state == S_EVAL_LOAD && tail == 1'b1;

  // LENGTH
  // Its inputs are held from the start to the result, while the scanner goes on to the next burst.
  assign length_start = finalize & !scan_dropped;

  always_ff @(posedge clk) begin
    if (slot_open) begin
      profile_fields <= {cfg_profile[24 * record_profile + 16 +: 8], cfg_profile[24 * record_profile +: 13]};
      scan_ploam <= record_ploam;
    end
  end

  logic length_clk;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_start),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_words <= scan_sum + 20'd2 + (scan_ploam ? 20'd8 : 20'd0);
    length_fields <= profile_fields;
    length_slot <= tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_owned <= 1'b0;
    end else if (!enabled) begin
      length_owned <= 1'b0;
    end else if (length_start) begin
      length_owned <= 1'b1;
    end else if (length_done) begin
      length_owned <= 1'b0;
    end
  end

  engine_length u_length (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (length_start),
    .fs_words       (length_words),
    .info_words     (length_fields[7:0]),
    .extra_puncture (length_fields[12:8]),
    .preamble_count (length_fields[20:13]),
    .busy           (length_busy),
    .done           (length_done),
    .line_cycles    (length_cycles)
  );

  logic scan_late;
  logic scan_orphan;
  logic scan_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state <= S_IDLE;
      scan_active <= 1'b0;
      scan_in_burst <= 1'b0;
      scan_ending <= 1'b0;
      scan_dropped <= 1'b0;
      scan_index <= '0;
      scan_issue <= '0;
      scan_epoch <= 1'b0;
      scan_late <= 1'b0;
      scan_orphan <= 1'b0;
      scan_stale <= 1'b0;
      tail <= 1'b0;
    end else begin
      scan_late <= 1'b0;
      scan_orphan <= 1'b0;
      scan_stale <= 1'b0;
      if (!enabled) begin
        scan_state <= S_IDLE;
        scan_active <= 1'b0;
        scan_in_burst <= 1'b0;
        scan_ending <= 1'b0;
        tail <= head;
        if (scan_state != S_IDLE) begin
          scan_epoch <= !scan_epoch;
        end
      end else begin
        case (scan_state)
          S_IDLE: begin
            if (!scan_active) begin
              if (take_found) begin
                if (take_distance == 2'd0 || take_distance == 2'd1) begin
                  scan_active <= 1'b1;
                  scan_table <= take_table;
                  scan_tag <= table_tag[take_table];
                  scan_records <= table_records[take_table];
                  scan_index <= '0;
                end else begin
                  scan_stale <= 1'b1;
                end
              end
            end else if (scan_finished) begin
              scan_active <= 1'b0;
            end else if (scan_granted) begin
              scan_state <= S_WAIT;
            end
          end
          S_WAIT: begin
            if (scan_data) begin
              scan_index <= scan_index + 9'd1;
              scan_issue <= scan_index + 9'd1;
              if (record_new) begin
                scan_in_burst <= 1'b1;
                scan_dropped <= 1'b0;
                scan_sum <= {3'd0, record_grant};
                scan_burst_records <= 9'd1;
                scan_state <= S_EVAL_LOAD;
              end else begin
                scan_orphan <= 1'b1;
                scan_state <= S_IDLE;
              end
            end
          end
          S_EVAL_LOAD: begin
            scan_state <= S_EVAL_CHECK;
          end
          S_EVAL_CHECK: begin
            if (eval_stale || slot_distance[tail] < EVAL_MARGIN) begin
              scan_dropped <= 1'b1;
              scan_late <= 1'b1;
            end
            scan_state <= S_WALK;
          end
          S_WALK: begin
            if (scan_granted) begin
              scan_issue <= scan_issue + 9'd1;
            end
            if (scan_data && (record_new || feed_wait)) begin
              // The next burst's first record is read again alone, and a record that the stream's reads
              // would overtake is read again; reads already on their way are dropped.
              scan_ending <= record_new;
              scan_issue <= scan_index;
              scan_epoch <= !scan_epoch;
            end else if (scan_data) begin
              scan_index <= scan_index + 9'd1;
              scan_sum <= sum_next;
              scan_burst_records <= scan_burst_records + 9'd1;
            end
            if (finalize) begin
              scan_in_burst <= 1'b0;
              scan_ending <= 1'b0;
              scan_state <= S_IDLE;
              if (!scan_dropped) begin
                tail <= !tail;
              end
            end
          end
          default: begin
            scan_state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // Evaluation of a burst's first record: distance to its frame-extended start. The frame distance
  // of the table is registered from the next frame number, so it matches the counter of its cycle.
  always_ff @(posedge clk) begin
    record_distance <= scan_tag - frame_next[1:0];
    eval_base <= $signed({2'b00, record_start}) + frame_shift - $signed({2'b00, count});
    eval_first_step <= step;
    if (scan_state == S_WAIT) begin
      eval_stale <= record_distance == 2'd2;
    end
  end

  // Slot contents
  // A burst is judged late again when the one ahead of it leaves the queue, which is when a
  // single-candidate engine would first read it. A late slot is counted then and dropped as head.
  logic       handover_pop;
  logic       late_pop;
  logic       overlap_pop;
  logic       head_settled;     // the overlap flag belongs to the current head
  logic [1:0] slot_checked;
  logic [1:0] slot_late;
  logic       promote_late;

  assign late_pop = slot_valid[head] & slot_late[head] & !handover_now;
  assign overlap_pop = slot_valid[head] & slot_checked[head] & !slot_late[head]
                     & head_settled & last_length_ready & overlap & !handover_now;
  assign promote_late = handover_pop & slot_valid[!head] & slot_checked[!head] & !slot_late[!head]
                      & (slot_distance[!head] < EVAL_MARGIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_ready <= '0;
      slot_checked <= '0;
      slot_late <= '0;
      slot_measured <= '0;
      head <= 1'b0;
      head_settled <= 1'b0;
    end else if (!enabled) begin
      head_settled <= 1'b0;
      slot_valid <= '0;
      slot_ready <= '0;
      slot_checked <= '0;
      slot_late <= '0;
      slot_measured <= '0;
    end else begin
      head_settled <= !handover_pop;
      if (handover_pop) begin
        slot_valid[head] <= 1'b0;
        slot_ready[head] <= 1'b0;
        slot_checked[head] <= 1'b0;
        slot_late[head] <= 1'b0;
        slot_measured[head] <= 1'b0;
        head <= !head;
      end
      if (promote_late) begin
        slot_late[!head] <= 1'b1;
      end
      if (slot_open) begin
        slot_valid[tail] <= 1'b1;
        slot_ready[tail] <= 1'b0;
        slot_checked[tail] <= 1'b0;
        slot_late[tail] <= 1'b0;
        slot_measured[tail] <= 1'b0;
      end
      if (scan_state == S_EVAL_CHECK) begin
        if (eval_stale || slot_distance[tail] < EVAL_MARGIN) begin
          slot_valid[tail] <= 1'b0;
        end else begin
          slot_checked[tail] <= 1'b1;
        end
      end
      if (slot_close) begin
        slot_ready[tail] <= 1'b1;
      end
      if (slot_measure && !(handover_pop && head == length_slot)) begin
        slot_measured[length_slot] <= 1'b1;
      end
    end
  end

  assign slot_open = scan_state == S_WAIT && scan_data && !scan_in_burst && record_new;
  assign slot_close = length_start;
  assign slot_measure = length_done & length_owned;

  for (genvar i = 0; i < 2; i++) begin : g_slot_fields
    logic open_clk;
    logic close_clk;
    logic measure_clk;

    clock_gate u_open_gate (
      .clk         (clk),
      .enable      (slot_open && tail == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    clock_gate u_close_gate (
      .clk         (clk),
      .enable      (slot_close && tail == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    clock_gate u_measure_gate (
      .clk         (clk),
      .enable      (slot_measure && length_slot == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (measure_clk)
    );

    logic        table_value;
    logic [7:0]  first_value;
    logic [3:0]  profile_value;
    logic        ploam_value;
    logic [8:0]  records_value;
    logic [19:0] length_value;

    always_ff @(posedge open_clk) begin
      table_value <= scan_table;
      first_value <= scan_index[7:0];
      profile_value <= record_profile;
      ploam_value <= record_ploam;
    end

    always_ff @(posedge close_clk) begin
      records_value <= scan_burst_records;
    end

    always_ff @(posedge measure_clk) begin
      length_value <= length_cycles;
    end

    assign slot_table[i] = table_value;
    assign slot_first[i] = first_value;
    assign slot_profile[i] = profile_value;
    assign slot_ploam[i] = ploam_value;
    assign slot_records[i] = records_value;
    assign slot_length[i] = length_value;
  end

  // HAND-OVER AND FIRE
  // The hand-over edge is found one cycle ahead from the distance and this cycle's counter step,
  // so the correction pause starts on the exact cycle after it.
  logic               head_ready;
  logic signed [18:0] head_distance;
  logic               reach_lead;
  logic               handover_next;
  logic               fire_next;
  logic               head_far;
  logic signed [21:0] wait_distance;
  logic signed [22:0] head_lead;
  logic [19:0]        last_length;
  logic               drop_overlap_now;
  logic               drop_offset_now;
  logic               drop_late_now;

  // A burst is handed over while its records are still being counted; its stream then stays
  // behind the walk.
  assign head_ready = slot_valid[head];
  assign head_distance = slot_distance[head];

  always_comb begin
    case (step)
      2'd0: reach_lead = head_distance <= HANDOVER_LEAD;
      2'd1: reach_lead = head_distance <= HANDOVER_LEAD + 19'sd1;
      default: reach_lead = head_distance <= HANDOVER_LEAD + 19'sd2;
    endcase
  end

  // Overlap is judged as soon as a burst is head; at the hand-over only the offset and the
  // distance left for the pattern load count.
  assign head_far = head_distance >= LOAD_MARGIN;
  assign drop_overlap_now = overlap_pop;
  assign drop_offset_now = handover_now & offset_big;
  assign drop_late_now = handover_now & !offset_big & !head_far;
  assign accept = handover_now & !offset_big & head_far;
  assign waiting_now = waiting | accept;
  assign fire_next = waiting & (wait_distance <= 22'sd1);
  assign handover_next = enabled & head_ready & slot_checked[head] & !slot_late[head] & head_settled
                       & last_length_ready & !overlap & !handover_now & !handover_pop & reach_lead & (!waiting_now | fire_next);
  assign handover_pop = handover_now | late_pop | overlap_pop;

  // The distance to the last handed-over burst keeps running after its fire, so the overlap
  // test compares distances: S_head < S_last + L_last.
  engine_countdown #(
    .WIDTH     (22),
    .MAX_STEP  (2),
    .USE_FLOOR (1'b1),
    .FLOOR     (WAIT_FLOOR)
  ) u_wait_distance (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (accept),
    .load_value (22'(head_distance)),
    .step       ({1'b0, step}),
    .count      (wait_distance)
  );

  assign head_lead = 23'(head_distance) - 23'(wait_distance);

  // A burst can be handed over before its length is known; the next overlap test waits for it,
  // and for one more cycle in which the overlap flag takes the new length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_length <= '0;
      last_length_valid <= 1'b1;
      last_length_ready <= 1'b1;
      length_to_last <= 1'b0;
    end else begin
      last_length_ready <= last_length_valid;
      if (accept) begin
        if (slot_measured[head]) begin
          last_length <= slot_length[head];
        end else if (slot_measure && head == length_slot) begin
          last_length <= length_cycles;
        end else begin
          last_length_valid <= 1'b0;
          length_to_last <= 1'b1;
          last_slot <= head;
        end
      end else if (slot_measure && length_to_last && length_slot == last_slot) begin
        last_length <= length_cycles;
        last_length_valid <= 1'b1;
        length_to_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handover_now <= 1'b0;
      waiting <= 1'b0;
      overlap <= 1'b0;
      burst_load <= 1'b0;
      burst_fire <= 1'b0;
      burst_profile <= '0;
    end else begin
      handover_now <= handover_next;
      overlap <= head_lead < $signed({3'b000, last_length});
      burst_load <= accept;
      burst_fire <= fire_next;
      if (accept) begin
        waiting <= 1'b1;
        burst_profile <= slot_profile[head];
      end else if (fire_next) begin
        waiting <= 1'b0;
      end
    end
  end

  // STREAM JOBS
  assign stream_inflight = {2'b00, read_valid_1 & read_stream_1} + {2'b00, read_valid_2 & read_stream_2}
                         + {2'b00, read_valid_3 & read_stream_3};
  // Before its count is known, a job reads only records that the walk has passed, so none of them
  // is its last.
  assign job_more = job_known[job_head] ? job_sent != job_records[job_head]
                                        : {1'b0, job_sent} + 10'd1 < {1'b0, scan_burst_records};
  assign stream_request = job_valid[job_head] && job_more && (alloc_count + stream_inflight) < 3'd4;
  assign stream_address = job_first[job_head] + job_sent[7:0];
  assign stream_table = job_table[job_head];
  assign stream_tag = {job_sent == '0, job_known[job_head] && job_sent == job_records[job_head] - 9'd1,
                       job_profile[job_head], job_ploam[job_head]};
  assign read_table = stream_go ? stream_table : scan_table;

  assign stream_go = stream_request;
  assign job_done = job_valid[job_head] && job_known[job_head] && job_sent == job_records[job_head];
  assign head_closing = slot_close && tail == head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      job_known <= '0;
      job_head <= 1'b0;
      job_tail <= 1'b0;
      job_sent <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (job_valid[j] && !job_known[j] && slot_close) begin
          job_records[j] <= scan_burst_records;
          job_known[j] <= 1'b1;
        end
      end
      if (accept) begin
        job_valid[job_tail] <= 1'b1;
        job_known[job_tail] <= slot_ready[head] | head_closing;
        job_records[job_tail] <= head_closing ? scan_burst_records : slot_records[head];
        job_tail <= !job_tail;
      end
      if (job_done) begin
        job_valid[job_head] <= 1'b0;
        job_head <= !job_head;
        job_sent <= '0;
      end else if (stream_go || feed_push) begin
        job_sent <= job_sent + 9'd1;
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_job
    logic job_clk;

    clock_gate u_job_gate (
      .clk         (clk),
      .enable      (accept && job_tail == 1'(j)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    logic       table_value;
    logic [7:0] first_value;
    logic [3:0] profile_value;
    logic       ploam_value;

    always_ff @(posedge job_clk) begin
      table_value <= slot_table[head];
      first_value <= slot_first[head];
      profile_value <= slot_profile[head];
      ploam_value <= slot_ploam[head];
    end

    assign job_table[j] = table_value;
    assign job_first[j] = first_value;
    assign job_profile[j] = profile_value;
    assign job_ploam[j] = ploam_value;
  end

  // ALLOCATION OUTPUT QUEUE
  localparam int ALLOC_BITS = 33;

  logic [ALLOC_BITS-1:0] alloc_entry [4];
  logic [1:0]            alloc_write_pointer;
  logic [1:0]            alloc_read_pointer;
  logic                  alloc_push;
  logic                  alloc_pop;
  logic [ALLOC_BITS-1:0] alloc_word;

  assign alloc_push = (read_valid_3 & read_stream_3) | feed_push;
  assign alloc_pop = alloc_valid & alloc_ready;

  always_comb begin
    if (feed_push) begin
      alloc_word = {job_sent == '0, 1'b0, job_profile[job_head], job_ploam[job_head], hold_report, hold_index,
                    hold_grant};
    end else begin
      alloc_word = {read_tag_3, record_report, record_index, record_grant};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_alloc
    logic                  entry_clk;
    logic [ALLOC_BITS-1:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (alloc_push && alloc_write_pointer == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= alloc_word;
    end

    assign alloc_entry[k] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_write_pointer <= '0;
      alloc_read_pointer <= '0;
      alloc_count <= '0;
    end else begin
      if (alloc_push) begin
        alloc_write_pointer <= alloc_write_pointer + 2'd1;
      end
      if (alloc_pop) begin
        alloc_read_pointer <= alloc_read_pointer + 2'd1;
      end
      alloc_count <= alloc_count + {2'b00, alloc_push} - {2'b00, alloc_pop};
    end
  end

  assign alloc_valid = alloc_count != '0;
  assign {alloc_first, alloc_last, alloc_profile, alloc_ploam, alloc_report, alloc_index, alloc_grant}
    = alloc_entry[alloc_read_pointer];

  // TABLE STATES
  logic [1:0] table_used;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      table_used[t] = (scan_active && scan_table == 1'(t))
                   || (slot_valid[0] && slot_table[0] == 1'(t))
                   || (slot_valid[1] && slot_table[1] == 1'(t))
                   || (job_valid[0] && job_table[0] == 1'(t))
                   || (job_valid[1] && job_table[1] == 1'(t))
                   || (read_valid_1 && read_table_1 == 1'(t))
                   || (read_valid_2 && read_table_2 == 1'(t));
    end
  end

  logic take_now;
  logic stale_now;

  assign take_now = enabled && scan_state == S_IDLE && !scan_active && take_found
                  && (take_distance == 2'd0 || take_distance == 2'd1);
  assign stale_now = enabled && scan_state == S_IDLE && !scan_active && take_found && !take_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state[0] <= T_FREE;
      table_state[1] <= T_FREE;
      closed_first <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        case (table_state[t])
          T_FREE: begin
            if (write_now && write_table == 1'(t)) begin
              table_state[t] <= close_now ? T_CLOSED : T_FILL;
            end else if (close_now && close_table == 1'(t)) begin
              table_state[t] <= T_CLOSED;
            end
          end
          T_FILL: begin
            if (close_now && close_table == 1'(t)) begin
              table_state[t] <= T_CLOSED;
            end
          end
          T_CLOSED: begin
            if (!enabled || (stale_now && take_table == 1'(t))) begin
              table_state[t] <= T_FREE;
            end else if (take_now && take_table == 1'(t)) begin
              table_state[t] <= T_TAKEN;
            end
          end
          default: begin
            if (!table_used[t]) begin
              table_state[t] <= T_FREE;
            end
          end
        endcase
      end
      if (close_now) begin
        closed_first <= (table_state[!close_table] == T_CLOSED) ? !close_table : close_table;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      table_records[close_table] <= close_records;
      table_tag[close_table] <= raw_frame[1:0];
    end
  end

  // EVENTS
  // Late drops come from three places and can meet in one cycle, so they are queued as a count.
  logic [2:0] late_queue;
  logic [2:0] late_queue_next;

  assign late_queue_next = late_queue + {2'b00, scan_late} + {2'b00, scan_orphan} + {2'b00, drop_late_now}
                         + {2'b00, promote_late} - {2'b00, late_queue != '0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_queue <= '0;
      ev_drop_late <= 1'b0;
      ev_drop_overlap <= 1'b0;
      ev_drop_offset <= 1'b0;
      ev_table_stale <= 1'b0;
    end else begin
      late_queue <= late_queue_next;
      ev_drop_late <= late_queue != '0;
      ev_drop_overlap <= drop_overlap_now;
      ev_drop_offset <= drop_offset_now;
      ev_table_stale <= scan_stale;
    end
  end

endmodule
