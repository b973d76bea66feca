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

  // The stage registers load in every busy cycle; the stage count says which value is meant.
  always_ff @(posedge clk) begin
    if (eqd_event) begin
      eq_old_q <= cfg_eqd_old;
      eq_new_q <= cfg_eqd;
    end
  end

  logic op_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (op_busy),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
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

  // FIRST-RECORD FLAGS
  // Bit 48 of every record, kept beside each table and cleared when a map starts in it. The scanner
  // finds the next burst's first record and the burst's record count here, without reading.
  logic [255:0] first_flags [2];
  logic [1:0]   flags_clear;

  for (genvar t = 0; t < 2; t++) begin : g_flags
    assign flags_clear[t] = writer_state == W_IDLE && map_event && free_found && free_table == 1'(t);

    for (genvar g = 0; g < 4; g++) begin : g_quarter
      logic quarter_clk;
      logic quarter_write;

      assign quarter_write = write_now && write_table == 1'(t) && bwm_index_q[7:6] == 2'(g);

      clock_gate u_flags_gate (
        .clk         (clk),
        .enable      (flags_clear[t] || quarter_write),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
      );

      logic [63:0] flags_value;

      always_ff @(posedge quarter_clk) begin
        for (int b = 0; b < 64; b++) begin
          if (quarter_write && bwm_index_q[5:0] == 6'(b)) begin
            flags_value[b] <= bwm_record_q[48];
          end else if (flags_clear[t]) begin
            flags_value[b] <= 1'b0;
          end
        end
      end

      assign first_flags[t][64 * g +: 64] = flags_value;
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
  logic        read_walk_1;
  logic        read_walk_2;
  logic        read_walk_3;
  logic        read_count_1;    // stream read whose grant goes into the walk's sum
  logic        read_count_2;
  logic        read_count_3;
  logic        read_table_1;
  logic        read_table_2;
  logic [6:0]  read_tag_1;     // first, last, profile, PLOAM of a stream read
  logic [6:0]  read_tag_2;
  logic [6:0]  read_tag_3;
  logic        read_epoch_1;   // reads of an abandoned scan or walk are dropped by epoch
  logic        read_epoch_2;
  logic        read_epoch_3;
  logic [48:0] record;

  logic        scan_request;
  logic        scan_epoch;
  logic [7:0]  scan_address;
  logic        scan_table;

  logic        stream_request;
  logic        stream_go;
  logic [7:0]  stream_address;
  logic        stream_table;
  logic [6:0]  stream_tag;
  logic        stream_count;

  logic        walk_request;
  logic        walk_go;
  logic [7:0]  walk_address;
  logic        walk_table;
  logic        walk_epoch;

  logic        read_now;
  logic        read_table;
  logic [7:0]  read_address;

  // A first record goes ahead of the stream, which has four allocations queued, and the walk takes
  // what both leave.
  assign stream_go = stream_request & !scan_request;
  assign walk_go = walk_request & !stream_request & !scan_request;
  assign read_now = scan_request | stream_go | walk_go;
  assign read_table = scan_request ? scan_table : (stream_go ? stream_table : walk_table);
  assign read_address = scan_request ? scan_address : (stream_go ? stream_address : walk_address);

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
    read_walk_1 <= walk_go;
    read_walk_2 <= read_walk_1;
    read_walk_3 <= read_walk_2;
    read_count_1 <= stream_go & stream_count;
    read_count_2 <= read_count_1;
    read_count_3 <= read_count_2;
    read_table_1 <= read_table;
    read_table_2 <= read_table_1;
    read_tag_1 <= stream_tag;
    read_tag_2 <= read_tag_1;
    read_tag_3 <= read_tag_2;
    read_epoch_1 <= scan_request ? scan_epoch : walk_epoch;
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

  assign record_start = record[16:0];
  assign record_grant = record[33:17];
  assign record_index = record[41:34];
  assign record_profile = record[45:42];
  assign record_ploam = record[46];
  assign record_report = record[47];

  // PENDING BURSTS
  // Two slots: bursts evaluated ahead of their hand-over, in start order.
  logic [1:0]        slot_valid;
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
  logic              slot_close;      // record count known
  logic              slot_measure;    // line length known
  logic [1:0]        slot_measured;
  logic [1:0]        slot_summed;     // taken by the walk
  logic [1:0]        slot_checked;
  logic [1:0]        slot_late;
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

  // NEXT FIRST RECORD
  // The first flag at or above the probe, in two register stages: groups of 16 flags, then the
  // first group that holds one. None gives the table's record count.
  logic [8:0]   scan_probe;
  logic [1:0]   probe_age;
  logic         probe_ready;
  logic [8:0]   scan_records;
  logic [255:0] probe_flags;
  logic [15:0]  probe_low;        // flags at or above the probe's place in its group
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [8:0]   next_first;

  assign probe_flags = first_flags[scan_table];
  assign probe_ready = probe_age == 2'd2;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      probe_low[b] = 4'(b) >= scan_probe[3:0];
    end
  end

  // The stages load only while the probe settles.
  logic probe_clk;

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (!probe_ready),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] masked;
      if (scan_probe[8] || 4'(g) < scan_probe[7:4]) begin
        masked = '0;
      end else if (4'(g) == scan_probe[7:4]) begin
        masked = probe_flags[16 * g +: 16] & probe_low;
      end else begin
        masked = probe_flags[16 * g +: 16];
      end
      group_any[g] <= masked != '0;
      group_first[g] <= '0;
      for (int b = 15; b >= 0; b--) begin
        if (masked[b]) begin
          group_first[g] <= 4'(b);
        end
      end
    end
  end

  always_ff @(posedge probe_clk) begin
    next_first <= scan_records;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        next_first <= {1'b0, 4'(g), group_first[g]};
      end
    end
  end

  // SCANNER
  // Records ahead of the table's first burst are counted one a cycle. A burst's first record is read
  // alone and evaluated, and its record count comes from the flags.
  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_WAIT = 2'd1;
  localparam logic [1:0] S_EVAL_LOAD = 2'd2;
  localparam logic [1:0] S_EVAL_CHECK = 2'd3;

  logic [1:0]  scan_state;
  logic        scan_active;
  logic [1:0]  scan_tag;
  logic [8:0]  scan_index;
  logic        eval_stale;
  logic        eval_drop;
  logic        take_found;
  logic        take_table;
  logic [1:0]  take_distance;
  logic [1:0]  record_distance;
  logic signed [18:0] frame_shift;
  logic        scan_data;
  logic        scan_finished;
  logic        scan_orphan_now;
  logic        first_request;
  logic        scan_late;
  logic        scan_orphan;
  logic        scan_stale;

  assign take_found = (table_state[0] == T_CLOSED) || (table_state[1] == T_CLOSED);
  assign take_table = (table_state[0] == T_CLOSED && table_state[1] == T_CLOSED) ? closed_first
                    : (table_state[0] != T_CLOSED);
  assign take_distance = table_tag[take_table] - frame[1:0];
  assign scan_data = read_valid_3 & !read_stream_3 & !read_walk_3 & (read_epoch_3 == scan_epoch);
  assign scan_finished = scan_index == scan_records;

  always_comb begin
    case (record_distance)
      2'd1: frame_shift = FRAME_EXT;
      2'd3: frame_shift = -FRAME_EXT;
      default: frame_shift = '0;
    endcase
  end

  assign scan_orphan_now = enabled && scan_state == S_IDLE && scan_active && probe_ready && !scan_finished
                         && scan_index != next_first;
  assign first_request = scan_state == S_IDLE && scan_active && probe_ready && !scan_finished
                       && scan_index == next_first && !slot_valid[tail];
  assign scan_request = enabled & first_request;
  assign scan_address = scan_index[7:0];
  assign eval_drop = eval_stale || slot_distance[tail] < EVAL_MARGIN;

  assign eval_steps = {1'b0, eval_first_step} + {1'b0, step};
  assign slot_load[0] = scan_state == S_EVAL_LOAD && tail == 1'b0;
  assign slot_load[1] = scan_state == S_EVAL_LOAD && tail == 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state <= S_IDLE;
      scan_active <= 1'b0;
      scan_index <= '0;
      scan_probe <= '0;
      probe_age <= '0;
      scan_epoch <= 1'b0;
      scan_late <= 1'b0;
      scan_orphan <= 1'b0;
      scan_stale <= 1'b0;
      tail <= 1'b0;
    end else begin
      scan_late <= 1'b0;
      scan_orphan <= scan_orphan_now;
      scan_stale <= 1'b0;
      if (!probe_ready) begin
        probe_age <= probe_age + 2'd1;
      end
      if (!enabled) begin
        scan_state <= S_IDLE;
        scan_active <= 1'b0;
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
                  scan_probe <= '0;
                  probe_age <= '0;
                end else begin
                  scan_stale <= 1'b1;
                end
              end
            end else if (scan_finished) begin
              scan_active <= 1'b0;
            end else if (scan_orphan_now) begin
              scan_index <= scan_index + 9'd1;
            end else if (scan_request) begin
              scan_probe <= scan_index + 9'd1;
              probe_age <= '0;
              scan_state <= S_WAIT;
            end
          end
          S_WAIT: begin
            if (scan_data) begin
              scan_state <= S_EVAL_LOAD;
            end
          end
          S_EVAL_LOAD: begin
            scan_state <= S_EVAL_CHECK;
          end
          default: begin
            if (eval_drop) begin
              scan_late <= 1'b1;
            end else begin
              tail <= !tail;
            end
            scan_index <= next_first;
            scan_state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // Evaluation of a burst's first record: distance to its frame-extended start. The frame distance
  // of the table is registered from the next frame number, so it matches the counter of its cycle.
  logic eval_clk;

  clock_gate u_eval_gate (
    .clk         (clk),
    .enable      (scan_state == S_WAIT),
    .test_enable (scan_en),
    .gated_clk   (eval_clk)
  );

  always_ff @(posedge eval_clk) begin
    record_distance <= scan_tag - frame_next[1:0];
    eval_base <= $signed({2'b00, record_start}) + frame_shift - $signed({2'b00, count});
    eval_first_step <= step;
    eval_stale <= record_distance == 2'd2;
  end

  // RECORD WALK
  // The walk sums a burst's grants for its length, one burst at a time in start order. It reads from
  // the burst's last record down, in cycles that the scanner and the stream leave free. Once the
  // burst's own stream runs, the stream's reads below the walk count too, and the sum is complete
  // when the two meet, so the walk never waits for the assembler.
  localparam logic [1:0] K_IDLE = 2'd0;
  localparam logic [1:0] K_WALK = 2'd1;
  localparam logic [1:0] K_DRAIN = 2'd2;
  localparam logic [1:0] K_READY = 2'd3;

  logic [1:0]  walk_state;
  logic [8:0]  walk_first;
  logic [8:0]  walk_low;         // lowest record requested
  logic [19:0] walk_sum;
  logic        walk_ploam;
  logic [20:0] walk_fields;
  logic        walk_slot;
  logic        walk_handed;      // the burst is handed over
  logic        walk_job;
  logic [1:0]  walk_drain;
  logic        walk_pick;
  logic        walk_start;
  logic        walk_abandon;
  logic        walk_kept;        // handed over, or accepted in this cycle
  logic        walk_coop;        // the stream reads the walk's burst
  logic        walk_covered;
  logic [8:0]  stream_next;
  logic        walk_add;
  logic [19:0] walk_sum_next;
  logic [20:0] walk_sum_wide;
  logic [3:0]  pick_profile;

  logic        handover_pop;
  logic [1:0]  job_valid;
  logic        job_head;
  logic        job_tail;
  logic [8:0]  job_sent;
  logic [7:0]  job_first [2];

  logic        length_start;
  logic        length_busy;
  logic        length_done;
  logic        length_owned;     // the running computation still has its burst
  logic        length_slot;
  logic        length_handed;
  logic        length_abandon;
  logic        length_kept;      // handed over, or accepted in this cycle
  logic [19:0] length_cycles;
  logic [19:0] length_words;
  logic [20:0] length_fields;

  // Bursts are taken in order: the head slot first, the other one once the head has been taken.
  assign walk_pick = (slot_valid[head] && !slot_summed[head]) ? head : !head;
  assign walk_start = walk_state == K_IDLE && slot_valid[walk_pick] && slot_checked[walk_pick]
                    && !slot_late[walk_pick] && !slot_summed[walk_pick]
                    && !(handover_pop && head == walk_pick) && enabled;
  // A burst accepted in this cycle is handed over already, whatever engine_en does in it.
  assign walk_kept = walk_handed || (accept && head == walk_slot);
  assign walk_abandon = walk_state != K_IDLE && !walk_kept
                      && (!enabled || (handover_pop && head == walk_slot));

  assign stream_next = {1'b0, job_first[job_head]} + job_sent;
  assign walk_coop = walk_handed && job_valid[walk_job] && job_head == walk_job;
  assign walk_covered = walk_low == walk_first || (walk_coop && stream_next >= walk_low);
  assign walk_request = walk_state == K_WALK && !walk_covered && !walk_abandon;
  assign walk_address = 8'(walk_low - 9'd1);
  assign stream_count = walk_coop && walk_state == K_WALK && stream_next < walk_low;

  assign walk_add = read_valid_3 && ((read_walk_3 && read_epoch_3 == walk_epoch) || read_count_3);
  assign walk_sum_wide = {1'b0, walk_sum} + {4'd0, record_grant};
  assign walk_sum_next = (walk_sum_wide > {1'b0, SUM_LIMIT}) ? SUM_LIMIT : walk_sum_wide[19:0];
  assign pick_profile = slot_profile[walk_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= K_IDLE;
      walk_epoch <= 1'b0;
      walk_handed <= 1'b0;
    end else begin
      case (walk_state)
        K_IDLE: begin
          if (walk_start) begin
            walk_state <= K_WALK;
            walk_handed <= 1'b0;
          end
        end
        K_WALK: begin
          if (walk_abandon) begin
            walk_state <= K_IDLE;
            walk_epoch <= !walk_epoch;
          end else if (walk_covered) begin
            walk_state <= K_DRAIN;
          end
        end
        K_DRAIN: begin
          if (walk_abandon) begin
            walk_state <= K_IDLE;
          end else if (walk_drain == 2'd0) begin
            walk_state <= K_READY;
          end
        end
        default: begin
          if (walk_abandon || length_start) begin
            walk_state <= K_IDLE;
          end
        end
      endcase
      if (walk_state != K_IDLE && walk_kept) begin
        walk_handed <= 1'b1;
      end
    end
  end

  logic walk_clk;
  logic sum_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_start),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (walk_start || walk_go || walk_add),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_table <= slot_table[walk_pick];
    walk_first <= {1'b0, slot_first[walk_pick]};
    walk_ploam <= slot_ploam[walk_pick];
    walk_fields <= {cfg_profile[24 * pick_profile + 16 +: 8], cfg_profile[24 * pick_profile +: 13]};
    walk_slot <= walk_pick;
  end

  always_ff @(posedge sum_clk) begin
    if (walk_start) begin
      walk_low <= {1'b0, slot_first[walk_pick]} + slot_records[walk_pick];
      walk_sum <= '0;
    end else begin
      if (walk_go) begin
        walk_low <= walk_low - 9'd1;
      end
      if (walk_add) begin
        walk_sum <= walk_sum_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == K_WALK) begin
      walk_drain <= 2'd2;
    end else if (walk_drain != 2'd0) begin
      walk_drain <= walk_drain - 2'd1;
    end
    if (accept && head == walk_slot) begin
      walk_job <= job_tail;
    end
  end

  // LENGTH
  // Its inputs are held from the start to the result, while the walk goes on to the next burst.
  assign length_start = walk_state == K_READY && !walk_abandon && !length_busy;
  assign length_kept = length_handed || (accept && head == length_slot);
  assign length_abandon = length_owned && !length_kept
                        && (!enabled || (handover_pop && head == length_slot));

  logic length_clk;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_start),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_words <= walk_sum + 20'd2 + (walk_ploam ? 20'd8 : 20'd0);
    length_fields <= walk_fields;
    length_slot <= walk_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_owned <= 1'b0;
      length_handed <= 1'b0;
    end else begin
      if (length_start) begin
        length_owned <= 1'b1;
        length_handed <= walk_kept;
      end else if (length_done || length_abandon) begin
        length_owned <= 1'b0;
      end else if (length_owned && accept && head == length_slot) begin
        length_handed <= 1'b1;
      end
    end
  end

  engine_length u_length (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (length_start),
    .fs_words       (length_words),
    .info_words     (length_fields[7:0]),
    .extra_puncture (length_fields[12:8]),
    .preamble_count (length_fields[20:13]),
    .busy           (length_busy),
    .done           (length_done),
    .line_cycles    (length_cycles)
  );

  // Slot contents
  // A burst is judged late again when the one ahead of it leaves the queue, which is when a
  // single-candidate engine would first read it. A late slot is counted then and dropped as head.
  logic       late_pop;
  logic       overlap_pop;
  logic       head_settled;     // the overlap flag belongs to the current head
  logic       promote_late;

  assign late_pop = slot_valid[head] & slot_late[head] & !handover_now;
  assign overlap_pop = slot_valid[head] & slot_checked[head] & !slot_late[head]
                     & head_settled & last_length_ready & overlap & !handover_now;
  assign promote_late = handover_pop & slot_valid[!head] & slot_checked[!head] & !slot_late[!head]
                      & (slot_distance[!head] < EVAL_MARGIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_checked <= '0;
      slot_late <= '0;
      slot_measured <= '0;
      slot_summed <= '0;
      head <= 1'b0;
      head_settled <= 1'b0;
    end else if (!enabled) begin
      head_settled <= 1'b0;
      slot_valid <= '0;
      slot_checked <= '0;
      slot_late <= '0;
      slot_measured <= '0;
      slot_summed <= '0;
    end else begin
      head_settled <= !handover_pop;
      if (handover_pop) begin
        slot_valid[head] <= 1'b0;
        slot_checked[head] <= 1'b0;
        slot_late[head] <= 1'b0;
        slot_measured[head] <= 1'b0;
        slot_summed[head] <= 1'b0;
        head <= !head;
      end
      if (promote_late) begin
        slot_late[!head] <= 1'b1;
      end
      if (slot_open) begin
        slot_valid[tail] <= 1'b1;
        slot_checked[tail] <= 1'b0;
        slot_late[tail] <= 1'b0;
        slot_measured[tail] <= 1'b0;
        slot_summed[tail] <= 1'b0;
      end
      if (scan_state == S_EVAL_CHECK) begin
        if (eval_drop) begin
          slot_valid[tail] <= 1'b0;
        end else begin
          slot_checked[tail] <= 1'b1;
        end
      end
      if (walk_start) begin
        slot_summed[walk_pick] <= 1'b1;
      end
      if (slot_measure && !(handover_pop && head == length_slot)) begin
        slot_measured[length_slot] <= 1'b1;
      end
    end
  end

  assign slot_open = scan_state == S_WAIT && scan_data;
  assign slot_close = scan_state == S_EVAL_CHECK;
  assign slot_measure = length_done & length_owned & !length_handed;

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
      records_value <= next_first - scan_index;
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
  // and for one more cycle in which the overlap flag takes the new length. A burst that was handed
  // over keeps its walk and length through an engine_en clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_length <= '0;
      last_length_valid <= 1'b1;
      last_length_ready <= 1'b1;
    end else begin
      last_length_ready <= last_length_valid;
      if (accept) begin
        if (slot_measured[head]) begin
          last_length <= slot_length[head];
        end else if (slot_measure && head == length_slot) begin
          last_length <= length_cycles;
        end else begin
          last_length_valid <= 1'b0;
        end
      end else if (length_done && length_owned && length_handed) begin
        last_length <= length_cycles;
        last_length_valid <= 1'b1;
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
  logic       job_table [2];
  logic [8:0] job_records [2];
  logic [3:0] job_profile [2];
  logic       job_ploam [2];
  logic [2:0] stream_inflight;
  logic [2:0] alloc_count;
  logic       job_done;

  assign stream_inflight = {2'b00, read_valid_1 & read_stream_1} + {2'b00, read_valid_2 & read_stream_2}
                         + {2'b00, read_valid_3 & read_stream_3};
  assign stream_request = job_valid[job_head] && job_sent != job_records[job_head]
                        && (alloc_count + stream_inflight) < 3'd4;
  assign stream_address = job_first[job_head] + job_sent[7:0];
  assign stream_table = job_table[job_head];
  assign stream_tag = {job_sent == '0, job_sent == job_records[job_head] - 9'd1, job_profile[job_head],
                       job_ploam[job_head]};
  assign job_done = job_valid[job_head] && job_sent == job_records[job_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      job_head <= 1'b0;
      job_tail <= 1'b0;
      job_sent <= '0;
    end else begin
      if (accept) begin
        job_valid[job_tail] <= 1'b1;
        job_tail <= !job_tail;
      end
      if (job_done) begin
        job_valid[job_head] <= 1'b0;
        job_head <= !job_head;
        job_sent <= '0;
      end else if (stream_go) begin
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
    logic [8:0] records_value;
    logic [3:0] profile_value;
    logic       ploam_value;

    always_ff @(posedge job_clk) begin
      table_value <= slot_table[head];
      first_value <= slot_first[head];
      records_value <= slot_records[head];
      profile_value <= slot_profile[head];
      ploam_value <= slot_ploam[head];
    end

    assign job_table[j] = table_value;
    assign job_first[j] = first_value;
    assign job_records[j] = records_value;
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

  assign alloc_push = read_valid_3 & read_stream_3;
  assign alloc_pop = alloc_valid & alloc_ready;
  assign alloc_word = {read_tag_3, record_report, record_index, record_grant};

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
                   || (walk_state != K_IDLE && walk_table == 1'(t))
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
