package penichel_model_pkg;

  localparam int FRAME_CYCLES = 125000;
  localparam int HALF_FRAME = 62500;
  localparam int LEAD_CYCLES = 64;
  localparam int LATE_LIMIT = 80;
  localparam int OFFSET_TOLERANCE = 8;
  localparam int FIRE_LATENCY = 4;
  localparam int INFO_WORDS = 228;
  localparam int PARITY_SENT = 42;
  localparam int IDLE_PORT = 16'hFFFF;
  localparam int IDLE_MAX_WORDS = 2048;

  typedef logic [63:0] word_t;

  // RANDOM NUMBERS
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value = next64();
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function word_t word();
      return next64();
    endfunction
  endclass

  // SMALL HELPERS
  function automatic int mod_frame(longint value);
    longint result = value % FRAME_CYCLES;
    if (result < 0) result += FRAME_CYCLES;
    return int'(result);
  endfunction

  function automatic int wrap_offset(longint value);
    int result = mod_frame(value);
    if (result >= HALF_FRAME) result -= FRAME_CYCLES;
    return result;
  endfunction

  function automatic int mod4(longint value);
    longint result = value % 4;
    if (result < 0) result += 4;
    return int'(result);
  endfunction

  function automatic int line_cycles(int words);
    int rest = words % 7;
    return 9 * (words / 7) + rest + ((rest > 4) ? 1 : 0);
  endfunction

  function automatic int codewords(int fs_words, int k);
    return (fs_words + k - 1) / k;
  endfunction

  function automatic int burst_line_words(int preamble_count, int fs_words, int k, int x);
    return preamble_count + 1 + fs_words + codewords(fs_words, k) * (PARITY_SENT - x);
  endfunction

  // HEC AND HEADERS
  function automatic logic [12:0] hec13(logic [50:0] value);
    logic [11:0] remainder = '0;
    logic feedback;
    for (int i = 50; i >= 0; i--) begin
      feedback = value[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) remainder = remainder ^ 12'h539;
    end
    return {remainder, ^{value, remainder}};
  endfunction

  function automatic word_t xgem_header(int pli, int key, int port, int options, bit last);
    logic [50:0] fields;
    fields = {pli[13:0], key[1:0], port[15:0], options[17:0], last};
    return {fields, hec13(fields)};
  endfunction

  function automatic word_t idle_header(int words);
    return xgem_header(8 * (words - 1), 0, IDLE_PORT, 0, 1'b1);
  endfunction

  function automatic bit header_hec_ok(word_t header);
    return hec13(header[63:13]) == header[12:0];
  endfunction

  function automatic word_t fs_header(int onu_id, bit ploam);
    logic [18:0] fields;
    fields = {onu_id[9:0], ploam, 8'h00};
    return {fields, hec13({fields, 32'h0}), 32'h0};
  endfunction

  function automatic word_t report_word(logic [31:0] data, int index);
    return {data, index[7:0], 24'h0};
  endfunction

  function automatic word_t bwm_pack(int start, int grant, int alloc_id, int profile, bit ploam,
                                     bit report, bit new_burst);
    word_t record = '0;
    record[16:0] = start[16:0];
    record[33:17] = grant[16:0];
    record[41:34] = alloc_id[7:0];
    record[45:42] = profile[3:0];
    record[46] = ploam;
    record[47] = report;
    record[48] = new_burst;
    return record;
  endfunction

  // SCRAMBLER
  class scrambler;
    bit history[58];
    longint count;

    function new();
      count = 0;
      foreach (history[i]) history[i] = 1'b1;
    endfunction

    function bit next_bit();
      bit value;
      if (count < 58) value = 1'b1;
      else value = history[(count + 19) % 58] ^ history[count % 58];
      history[count % 58] = value;
      count++;
      return value;
    endfunction

    function word_t next_word();
      word_t value;
      for (int i = 63; i >= 0; i--) value[i] = next_bit();
      return value;
    endfunction
  endclass

  // LDPC ENCODER
  class ldpc_code;
    word_t store[128];

    function new();
      foreach (store[i]) store[i] = '0;
    endfunction

    function logic [255:0] rotate(logic [255:0] block, int shift);
      if (shift == 0) return block;
      return (block >> shift) | (block << (256 - shift));
    endfunction

    function void parity(word_t info[$], int x, ref word_t result[$]);
      logic [255:0] rows[12];
      logic [255:0] block;
      logic [255:0] running;
      logic [15:0] entry;
      result.delete();
      foreach (rows[i]) rows[i] = '0;
      for (int column = 0; column < 57; column++) begin
        for (int w = 0; w < 4; w++) begin
          int index = 4 * column + w;
          block[255 - 64 * w -: 64] = (index < info.size()) ? info[index] : 64'h0;
        end
        for (int half = 0; half < 2; half++) begin
          for (int e = 0; e < 4; e++) begin
            entry = store[2 * column + half][16 * e +: 16];
            if (entry[15] && entry[11:8] < 12) rows[entry[11:8]] ^= rotate(block, entry[7:0]);
          end
        end
      end
      running = '0;
      for (int i = 0; i < 12; i++) begin
        running = running ^ rows[i];
        for (int w = 0; w < 4; w++) begin
          if (4 * i + w < PARITY_SENT - x) result.push_back(running[255 - 64 * w -: 64]);
        end
      end
    endfunction
  endclass

  // BANDWIDTH MAP AND BURSTS
  class alloc_record;
    int index;
    int start;
    int grant;
    int alloc_id;
    int profile;
    bit ploam;
    bit report;
    bit new_burst;

    function void unpack(int record_index, word_t record);
      index = record_index;
      start = record[16:0];
      grant = record[33:17];
      alloc_id = record[41:34];
      profile = record[45:42];
      ploam = record[46];
      report = record[47];
      new_burst = record[48];
    endfunction
  endclass

  class map_table;
    int seq;
    int tag;
    longint closed_at;
    alloc_record records[$];
  endclass

  class burst_plan;
    int id;
    int table_seq;
    alloc_record records[$];
    longint start_abs;
    longint end_abs;
    int profile;
    bit ploam;
    int fs_words_planned;
  endclass

  typedef enum int {EV_HANDOVER, EV_FIRE, EV_DROP_LATE, EV_DROP_OVERLAP, EV_DROP_OFFSET, EV_STALE,
                    EV_OVERRUN, EV_ORPHAN} event_kind_t;

  class engine_event;
    event_kind_t kind;
    burst_plan burst;
    longint at_edge;
    longint now;
  endclass

  class pending_offset;
    longint at_edge;
    bit add;
    int value;
  endclass

  // CORRECTED COUNTER AND ENGINE
  // A new offset takes effect 4 edges after its computation starts, and no correction is applied
  // in those 4 steps. The strobe's edge is seen at the port, but the edge at which an EQD write
  // reaches the engine is not, so the bench runs two copies that place that write at the earliest
  // and the latest edge the bridge allows, and a burst start must match both.
  class frame_model;
    bit locked;
    int count;
    longint frame;
    int raw;
    int offset;
    int eqd;
    bit engine_en;
    int increment;
    longint line_hold_until;
    longint strobe_pipe[$];
    pending_offset pendings[$];

    map_table closed[$];
    map_table current;
    longint current_base;
    int record_pointer;
    burst_plan candidate;
    burst_plan waiting;
    bit burst_waiting;
    bit have_previous;
    longint previous_end;
    int table_seq;
    longint last_closed_at;

    bit writing;
    bit ignoring;
    map_table building;
    int highest;

    int profile_k[16];
    int profile_x[16];
    int profile_pre[16];

    int drop_late;
    int drop_overlap;
    int drop_offset;
    int table_stale;
    int map_overrun;
    engine_event events[$];

    function new();
      reset();
    endfunction

    function void reset();
      locked = 0;
      count = 0;
      frame = 0;
      raw = 0;
      offset = 0;
      eqd = 0;
      engine_en = 0;
      increment = 1;
      line_hold_until = 0;
      strobe_pipe.delete();
      pendings.delete();
      closed.delete();
      current = null;
      candidate = null;
      waiting = null;
      burst_waiting = 0;
      have_previous = 0;
      previous_end = 0;
      writing = 0;
      ignoring = 0;
      building = null;
      highest = -1;
      drop_late = 0;
      drop_overlap = 0;
      drop_offset = 0;
      table_stale = 0;
      map_overrun = 0;
      events.delete();
      foreach (profile_k[i]) begin
        profile_k[i] = 0;
        profile_x[i] = 0;
        profile_pre[i] = 0;
      end
    endfunction

    function longint now();
      return frame * FRAME_CYCLES + count;
    endfunction

    // EQD write seen by the engine after edge w: P changes at w + 5. A write that arrives while an
    // earlier computation is pending is added after it.
    function void eqd_write(longint write_edge, int value);
      pending_offset pending = new();
      pending.at_edge = write_edge + 5;
      if (pendings.size() > 0 && pendings[pendings.size() - 1].at_edge > pending.at_edge)
        pending.at_edge = pendings[pendings.size() - 1].at_edge;
      pending.add = 1;
      pending.value = eqd - value;
      eqd = value;
      if (locked) pendings.push_back(pending);
    endfunction

    // No correction in the 4 steps before a pending offset takes effect.
    function bit offset_frozen(longint at_edge);
      foreach (pendings[i]) if (at_edge >= pendings[i].at_edge - 4) return 1;
      return 0;
    endfunction

    function void note(event_kind_t kind, burst_plan burst, longint at_edge);
      engine_event item = new();
      item.kind = kind;
      item.burst = burst;
      item.at_edge = at_edge;
      item.now = now();
      events.push_back(item);
    endfunction

    function int planned_words(burst_plan burst);
      int words = 2 + (burst.ploam ? 8 : 0);
      foreach (burst.records[i]) words += burst.records[i].grant;
      return words;
    endfunction

    function void writer(longint at_edge, bit valid, int index, word_t record, bit last);
      alloc_record item;
      if (!valid && !last) return;
      if (!writing && !ignoring) begin
        if (closed.size() + ((current != null) ? 1 : 0) >= 2) begin
          map_overrun++;
          note(EV_OVERRUN, null, at_edge);
          ignoring = 1;
        end else begin
          writing = 1;
          building = new();
          highest = -1;
        end
      end
      if (writing && valid) begin
        item = new();
        item.unpack(index, record);
        if (index > highest) highest = index;
        while (building.records.size() <= index) building.records.push_back(null);
        building.records[index] = item;
      end
      if (last) begin
        if (writing) begin
          building.tag = raw;
          building.seq = table_seq++;
          building.closed_at = now();
          last_closed_at = building.closed_at;
          if (engine_en && locked) closed.push_back(building);
          building = null;
        end
        writing = 0;
        ignoring = 0;
      end
    endfunction

    // line_busy is phy_burst_en after at_edge; the line monitor checks it against the prediction.
    function void step(longint at_edge, bit strobe, bit bwm_valid, int bwm_index, word_t bwm_record,
                       bit bwm_last, bit line_busy);
      // counter transition into this at_edge
      if (locked) begin
        count += increment;
        if (count >= FRAME_CYCLES) begin
          count -= FRAME_CYCLES;
          frame++;
        end
      end else begin
        count = (count + 1) % FRAME_CYCLES;
      end

      // strobe and offset computation
      if (strobe) begin
        raw++;
        strobe_pipe.push_back(at_edge + 3);
      end
      if (strobe_pipe.size() > 0 && strobe_pipe[0] == at_edge) begin
        int target = mod_frame(-eqd);
        void'(strobe_pipe.pop_front());
        if (!locked) begin
          if (engine_en) begin
            count = target;
            frame = raw - ((eqd > 0) ? 1 : 0);
            locked = 1;
            offset = 0;
          end
        end else begin
          // the computation uses the EQD in force, so writes not yet added are already in it
          pending_offset pending = new();
          pending_offset kept[$];
          foreach (pendings[i]) if (!pendings[i].add) kept.push_back(pendings[i]);
          pendings = kept;
          pending.at_edge = at_edge + 4;
          pending.add = 0;
          pending.value = wrap_offset(target - count);
          pendings.push_back(pending);
        end
      end
      while (pendings.size() > 0 && pendings[0].at_edge <= at_edge) begin
        pending_offset pending = pendings.pop_front();
        if (pending.add) offset = wrap_offset(offset + pending.value);
        else offset = pending.value;
      end

      writer(at_edge, bwm_valid, bwm_index, bwm_record, bwm_last);

      if (locked) fire(at_edge);
      if (locked && engine_en) engine(at_edge);
      else begin
        closed.delete();
        current = null;
        candidate = null;
      end

      if (locked && offset != 0 && !burst_waiting && at_edge >= line_hold_until && !line_busy &&
          !offset_frozen(at_edge)) begin
        if (offset > 0) begin
          increment = 2;
          offset--;
        end else begin
          increment = 0;
          offset++;
        end
      end else begin
        increment = 1;
      end
    endfunction

    // A burst that was handed over fires also when the engine has been disabled since.
    function void fire(longint at_edge);
      if (burst_waiting && now() >= waiting.start_abs) begin
        // corrections stay paused until the burst is on the line, where phy_burst_en takes over
        line_hold_until = at_edge + FIRE_LATENCY;
        note(EV_FIRE, waiting, at_edge);
        waiting = null;
        burst_waiting = 0;
      end
    endfunction

    function void engine(longint at_edge);
      longint time_now = now();
      forever begin
        if (candidate == null) begin
          alloc_record first;
          burst_plan burst;
          if (current == null) begin
            map_table taken;
            int distance;
            if (closed.size() == 0) break;
            taken = closed.pop_front();
            distance = mod4(taken.tag - frame);
            if (distance >= 2) begin
              table_stale++;
              note(EV_STALE, null, at_edge);
              continue;
            end
            current = taken;
            current_base = frame + distance;
            record_pointer = 0;
          end
          if (record_pointer >= current.records.size()) begin
            current = null;
            continue;
          end
          first = current.records[record_pointer];
          if (first == null || !first.new_burst) begin
            drop_late++;
            note(EV_ORPHAN, null, at_edge);
            record_pointer++;
            continue;
          end
          burst = new();
          burst.id = current.seq * 256 + record_pointer;
          burst.table_seq = current.seq;
          burst.records.push_back(first);
          record_pointer++;
          while (record_pointer < current.records.size() && current.records[record_pointer] != null &&
                 !current.records[record_pointer].new_burst) begin
            burst.records.push_back(current.records[record_pointer]);
            record_pointer++;
          end
          burst.profile = first.profile;
          burst.ploam = first.ploam;
          burst.start_abs = current_base * FRAME_CYCLES + first.start;
          burst.fs_words_planned = planned_words(burst);
          burst.end_abs = burst.start_abs + line_cycles(burst_line_words(
              profile_pre[burst.profile], burst.fs_words_planned,
              (profile_k[burst.profile] > 0) ? profile_k[burst.profile] : 1,
              profile_x[burst.profile]));
          if (burst.start_abs - time_now < LATE_LIMIT) begin
            drop_late++;
            note(EV_DROP_LATE, burst, at_edge);
            continue;
          end
          if (have_previous && burst.start_abs < previous_end) begin
            drop_overlap++;
            note(EV_DROP_OVERLAP, burst, at_edge);
            continue;
          end
          candidate = burst;
        end
        if (!burst_waiting && time_now >= candidate.start_abs - LEAD_CYCLES) begin
          if (offset > OFFSET_TOLERANCE || offset < -OFFSET_TOLERANCE) begin
            drop_offset++;
            note(EV_DROP_OFFSET, candidate, at_edge);
            candidate = null;
            continue;
          end
          waiting = candidate;
          burst_waiting = 1;
          have_previous = 1;
          previous_end = candidate.end_abs;
          note(EV_HANDOVER, candidate, at_edge);
          candidate = null;
          continue;
        end
        break;
      end
    endfunction
  endclass

  // XGEM FRAMES AND QUEUES
  class xgem_frame;
    int queue;
    int length;
    int key;
    int port;
    int options;
    bit bad_eof;
    bit oversize;
    bit pad_after;
    word_t data[$];
    longint done_edge;
    longint not_before;                           // first edge at which the packet engine may send it

    function new(int queue_number, int bytes, int key_index, int port_id, int option_bits);
      queue = queue_number;
      length = bytes;
      key = key_index;
      port = port_id;
      options = option_bits;
      bad_eof = 0;
      oversize = 0;
      pad_after = 0;
      done_edge = -1;
      not_before = 0;
    endfunction

    function int words();
      return (length + 7) / 8;
    endfunction

    function word_t descriptor(logic [13:0] ignored);
      return {ignored, options[17:0], port[15:0], key[1:0], length[13:0]};
    endfunction

    function void fill(prng random);
      data.delete();
      for (int i = 0; i < words(); i++) begin
        word_t value = random.word();
        int tail = length - 8 * i;
        if (tail < 8) value = value & ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * tail));
        data.push_back(value);
      end
    endfunction
  endclass

  class queue_state;
    xgem_frame frames[$];
    int predict_frame;
    int predict_sent;
    int line_frame;
    int line_sent;
    int uncertain;
    longint accepted_words;
    longint consumed_words;
    longint written_words;
    bit odd;
    bit pad_pending;
    longint pad_edge;

    function new();
      clear();
    endfunction

    function void clear();
      frames.delete();
      predict_frame = 0;
      predict_sent = 0;
      line_frame = 0;
      line_sent = 0;
      uncertain = 0;
      accepted_words = 0;
      consumed_words = 0;
      written_words = 0;
      odd = 0;
      pad_pending = 0;
      pad_edge = 0;
    endfunction

    // A frame that ends in the first half of a slot gets a pad word once the queue has been idle.
    function void settle(longint at_edge);
      if (pad_pending && at_edge >= pad_edge + 5) begin
        pad_pending = 0;
        written_words++;
        odd = 0;
        frames[frames.size() - 1].pad_after = 1;
      end
    endfunction

    function void accept(longint at_edge, bit frame_end);
      settle(at_edge);
      pad_pending = 0;
      accepted_words++;
      written_words++;
      odd = !odd;
      if (frame_end && odd) begin
        pad_pending = 1;
        pad_edge = at_edge;
      end
    endfunction
  endclass

  // EXPECTED BURST
  class expected_burst;
    burst_plan plan;
    int pre;
    int k;
    int x;
    word_t preamble;
    word_t delimiter;
    bit ploam_sent;
    word_t fs[$];
    int report_index[$];
    int alloc_queue[$];
    bit exact;
    int line_words;
    int post_frame[8];
    int post_sent[8];
    bit touched[8];
    longint handover_edge;
    longint fire_edge[2];
    bit fired[2];
    bit started;
  endclass

  // FRAMER CONTENT
  class framer_model;
    int onu_id;
    int qmap[8];
    bit qen[8];
    int profile_k[16];
    int profile_x[16];
    int profile_pre[16];
    logic [31:0] pattern[256];
    word_t ploam_store[64];
    bit ploam_ready[8];
    int ploam_next;
    ldpc_code code;
    queue_state queues[8];
    logic [31:0] report_value[256][$];
    longint report_edge[256][$];
    int frame_margin;

    function new();
      code = new();
      foreach (queues[i]) queues[i] = new();
      frame_margin = 24;
      reset();
    endfunction

    function void reset();
      onu_id = 0;
      foreach (qmap[i]) begin
        qmap[i] = 0;
        qen[i] = 0;
      end
      foreach (profile_k[i]) begin
        profile_k[i] = 0;
        profile_x[i] = 0;
        profile_pre[i] = 0;
      end
      foreach (ploam_ready[i]) ploam_ready[i] = 0;
      ploam_next = 0;
      foreach (queues[i]) queues[i].clear();
    endfunction

    function void report_update(longint at_edge, int index, logic [31:0] value);
      report_value[index].push_back(value);
      report_edge[index].push_back(at_edge);
    endfunction

    // a report word may carry any value that its index held in the window
    function bit report_ok(int index, logic [31:0] value, longint from_edge, longint to_edge);
      int size = report_value[index].size();
      for (int i = 0; i < size; i++) begin
        longint valid_from = report_edge[index][i];
        longint valid_to = (i + 1 < size) ? report_edge[index][i + 1] + 2 : 64'h7FFF_FFFF_FFFF;
        if (valid_from <= to_edge && valid_to >= from_edge - 4 && report_value[index][i] == value)
          return 1;
      end
      return 0;
    endfunction

    function int queue_for(int alloc_id);
      for (int q = 0; q < 8; q++) if (qen[q] && qmap[q] == alloc_id) return q;
      return -1;
    endfunction

    // Idle frames of 2,048 words while more remain, then one frame of the rest.
    function void idle_fill(int words, ref word_t fs[$], ref int report_index[$]);
      while (words > 0) begin
        int size = (words > IDLE_MAX_WORDS) ? IDLE_MAX_WORDS : words;
        fs.push_back(idle_header(size));
        report_index.push_back(-1);
        for (int i = 1; i < size; i++) begin
          fs.push_back(64'h0);
          report_index.push_back(-1);
        end
        words -= size;
      end
    endfunction

    function expected_burst predict(burst_plan plan, longint at_edge, bit quiet[8]);
      expected_burst result = new();
      int frame_index[8];
      int sent[8];
      int profile = plan.profile;
      result.plan = plan;
      result.handover_edge = at_edge;
      result.pre = profile_pre[profile];
      result.k = profile_k[profile];
      result.x = profile_x[profile];
      result.preamble = {pattern[4 * profile + 1], pattern[4 * profile]};
      result.delimiter = {pattern[4 * profile + 3], pattern[4 * profile + 2]};
      result.exact = 1;
      result.fired[0] = 0;
      result.fired[1] = 0;
      result.started = 0;
      for (int q = 0; q < 8; q++) begin
        frame_index[q] = queues[q].predict_frame;
        sent[q] = queues[q].predict_sent;
        result.touched[q] = 0;
      end
      result.ploam_sent = plan.ploam && ploam_ready[ploam_next];
      result.fs.push_back(fs_header(onu_id, result.ploam_sent));
      result.report_index.push_back(-1);
      if (result.ploam_sent) begin
        for (int i = 0; i < 8; i++) begin
          result.fs.push_back(ploam_store[8 * ploam_next + i]);
          result.report_index.push_back(-1);
        end
        ploam_ready[ploam_next] = 0;
        ploam_next = (ploam_next + 1) % 8;
      end
      foreach (plan.records[a]) begin
        alloc_record record = plan.records[a];
        int room = record.grant;
        int q = queue_for(record.alloc_id);
        result.alloc_queue.push_back(q);
        if (record.report) begin
          result.fs.push_back(64'h0);
          result.report_index.push_back(record.alloc_id);
          room--;
        end
        if (q >= 0) begin
          result.touched[q] = 1;
          if (queues[q].uncertain > 0) result.exact = 0;
        end
        while (room > 0) begin
          xgem_frame item;
          int remaining;
          int pieces;
          bit last;
          if (q < 0 || room == 1) begin
            idle_fill(room, result.fs, result.report_index);
            break;
          end
          if (frame_index[q] >= queues[q].frames.size()) begin
            if (!quiet[q]) result.exact = 0;
            idle_fill(room, result.fs, result.report_index);
            break;
          end
          item = queues[q].frames[frame_index[q]];
          if (item.done_edge < 0 || item.done_edge + frame_margin > at_edge) begin
            result.exact = 0;
            idle_fill(room, result.fs, result.report_index);
            break;
          end
          remaining = item.words() - sent[q];
          pieces = (remaining < room - 1) ? remaining : room - 1;
          last = (pieces == remaining);
          result.fs.push_back(xgem_header(last ? item.length - 8 * sent[q] : 8 * pieces, item.key,
                                          item.port, item.options, last));
          result.report_index.push_back(-1);
          for (int i = 0; i < pieces; i++) begin
            result.fs.push_back(item.data[sent[q] + i]);
            result.report_index.push_back(-1);
          end
          room -= 1 + pieces;
          if (last) begin
            frame_index[q]++;
            sent[q] = 0;
          end else begin
            sent[q] += pieces;
          end
        end
      end
      result.fs.push_back(64'h0);
      result.report_index.push_back(-2);
      result.line_words = burst_line_words(result.pre, result.fs.size(), result.k, result.x);
      for (int q = 0; q < 8; q++) begin
        result.post_frame[q] = frame_index[q];
        result.post_sent[q] = sent[q];
        if (result.touched[q]) begin
          if (result.exact) begin
            queues[q].predict_frame = frame_index[q];
            queues[q].predict_sent = sent[q];
          end else begin
            queues[q].uncertain++;
          end
        end
      end
      return result;
    endfunction

    // Line words of a burst as sent, up to the first one that depends on a report word or on ingress timing;
    // returns how many are known. A silenced burst is checked against them up to its silence.
    function int expected_line(expected_burst burst, ref word_t words[$]);
      scrambler key = new();
      word_t codeword[$];
      word_t parity[$];
      word_t bip = '0;
      int position = 0;
      words.delete();
      for (int i = 0; i < burst.pre; i++) words.push_back(burst.preamble);
      words.push_back(burst.delimiter);
      if (!burst.exact) return words.size();
      while (position < burst.fs.size()) begin
        int take = burst.fs.size() - position;
        if (take > burst.k) take = burst.k;
        codeword.delete();
        for (int i = 0; i < take; i++) begin
          word_t value = burst.fs[position];
          if (burst.report_index[position] >= 0) return words.size();
          if (burst.report_index[position] == -2) value = bip;
          bip ^= value;
          codeword.push_back(value);
          words.push_back(value ^ key.next_word());
          position++;
        end
        code.parity(codeword, burst.x, parity);
        foreach (parity[i]) words.push_back(parity[i] ^ key.next_word());
      end
      return words.size();
    endfunction

    // Compare one finished burst with its expectation; returns the number of errors.
    // observed_edges holds the edge at which each line word was on phy_data; a report word is read
    // before its place in the FS burst, so no update after that edge can be in it.
    function int check(expected_burst burst, word_t observed[$], longint observed_edges[$], ref string notes[$]);
      int errors = 0;
      int position = 0;
      scrambler descrambler = new();
      word_t info[$];
      word_t codeword[$];
      word_t parity[$];
      word_t bip = '0;
      longint info_edges[$];
      int cw = 0;
      if (observed.size() != burst.line_words) begin
        notes.push_back($sformatf("burst %0d: %0d line words, expected %0d", burst.plan.id,
                                  observed.size(), burst.line_words));
        return 1;
      end
      for (int i = 0; i < burst.pre; i++) begin
        if (observed[position] !== burst.preamble) begin
          errors++;
          notes.push_back($sformatf("burst %0d: preamble word %0d is %h, expected %h", burst.plan.id,
                                    i, observed[position], burst.preamble));
        end
        position++;
      end
      if (observed[position] !== burst.delimiter) begin
        errors++;
        notes.push_back($sformatf("burst %0d: delimiter %h, expected %h", burst.plan.id,
                                  observed[position], burst.delimiter));
      end
      position++;
      while (position < observed.size() && info.size() < burst.fs.size()) begin
        int take = burst.fs.size() - info.size();
        if (take > burst.k) take = burst.k;
        codeword.delete();
        for (int i = 0; i < take; i++) begin
          word_t value = observed[position] ^ descrambler.next_word();
          codeword.push_back(value);
          info.push_back(value);
          info_edges.push_back(observed_edges[position]);
          position++;
        end
        code.parity(codeword, burst.x, parity);
        foreach (parity[i]) begin
          word_t value = observed[position] ^ descrambler.next_word();
          if (value !== parity[i] && errors < 8) begin
            errors++;
            notes.push_back($sformatf("burst %0d: codeword %0d parity word %0d is %h, expected %h",
                                      burst.plan.id, cw, i, value, parity[i]));
          end
          position++;
        end
        cw++;
      end
      for (int i = 0; i + 1 < info.size(); i++) bip ^= info[i];
      if (info[info.size() - 1] !== bip) begin
        errors++;
        notes.push_back($sformatf("burst %0d: trailer %h, expected BIP %h", burst.plan.id,
                                  info[info.size() - 1], bip));
      end
      if (burst.exact) errors += check_exact(burst, info, info_edges, notes);
      else errors += parse(burst, info, info_edges, notes);
      return errors;
    endfunction

    function int check_exact(expected_burst burst, word_t info[$], longint info_edges[$], ref string notes[$]);
      int errors = 0;
      for (int i = 0; i + 1 < info.size(); i++) begin
        int index = burst.report_index[i];
        if (index >= 0) begin
          if (info[i][23:0] !== 24'h0 || info[i][31:24] !== index[7:0] ||
              !report_ok(index, info[i][63:32], burst.handover_edge, info_edges[i])) begin
            errors++;
            notes.push_back($sformatf("burst %0d: FS word %0d report %h for index %0d not expected",
                                      burst.plan.id, i, info[i], index));
          end
        end else if (info[i] !== burst.fs[i]) begin
          errors++;
          if (errors < 6)
            notes.push_back($sformatf("burst %0d: FS word %0d is %h, expected %h", burst.plan.id, i,
                                      info[i], burst.fs[i]));
        end
      end
      for (int q = 0; q < 8; q++) begin
        if (burst.touched[q]) begin
          advance_line(q, burst.post_frame[q], burst.post_sent[q]);
        end
      end
      return errors;
    endfunction

    function void advance_line(int q, int frame_index, int sent);
      for (int f = queues[q].line_frame; f < frame_index && f < queues[q].frames.size(); f++)
        queues[q].consumed_words += 1 + queues[q].frames[f].words() + queues[q].frames[f].pad_after;
      queues[q].line_frame = frame_index;
      queues[q].line_sent = sent;
    endfunction

    // Structural parse for bursts whose fragment sizes depend on ingress timing.
    function int parse(expected_burst burst, word_t info[$], longint info_edges[$], ref string notes[$]);
      int errors = 0;
      int position = 0;
      bit ploam_bit;
      string name = $sformatf("burst %0d", burst.plan.id);
      ploam_bit = info[0][53];
      if (info[0] !== fs_header(onu_id, ploam_bit) || ploam_bit !== burst.ploam_sent) begin
        notes.push_back($sformatf("%s: FS header %h, expected %h", name, info[0],
                                  fs_header(onu_id, burst.ploam_sent)));
        return 1;
      end
      position = 1;
      if (ploam_bit) begin
        for (int i = 1; i <= 8; i++) begin
          if (info[i] !== burst.fs[i]) begin
            errors++;
            notes.push_back($sformatf("%s: PLOAM word %0d is %h, expected %h", name, i - 1, info[i],
                                      burst.fs[i]));
          end
        end
        position = 9;
      end
      foreach (burst.plan.records[a]) begin
        alloc_record record = burst.plan.records[a];
        int room = record.grant;
        int q = burst.alloc_queue[a];
        bit idle = 0;
        if (record.report) begin
          word_t value = info[position];
          if (value[23:0] !== 24'h0 || value[31:24] !== record.alloc_id[7:0] ||
              !report_ok(record.alloc_id, value[63:32], burst.handover_edge, info_edges[position])) begin
            errors++;
            notes.push_back($sformatf("%s: report word %h for index %0d not expected", name, value,
                                      record.alloc_id));
          end
          position++;
          room--;
        end
        while (room > 0) begin
          word_t header = info[position];
          int pli = header[63:50];
          int port = header[47:32];
          if (!header_hec_ok(header)) begin
            notes.push_back($sformatf("%s: XGEM header %h at FS word %0d has a bad HEC", name, header,
                                      position));
            return errors + 1;
          end
          if (port == IDLE_PORT) begin
            int words = pli / 8 + 1;
            if (header !== idle_header(words) || words != ((room > IDLE_MAX_WORDS) ? IDLE_MAX_WORDS : room)) begin
              notes.push_back($sformatf("%s: idle header %h at FS word %0d with %0d words of room", name,
                                        header, position, room));
              return errors + 1;
            end
            for (int i = 1; i < words; i++) begin
              if (info[position + i] !== 64'h0) begin
                errors++;
                notes.push_back($sformatf("%s: idle payload word %h", name, info[position + i]));
              end
            end
            idle = 1;
            position += words;
            room -= words;
          end else begin
            xgem_frame item;
            int remaining;
            int pieces;
            bit last;
            if (idle || q < 0 || room < 2 || queues[q].line_frame >= queues[q].frames.size()) begin
              notes.push_back($sformatf("%s: XGEM header %h at FS word %0d where idle fill is due", name,
                                        header, position));
              return errors + 1;
            end
            item = queues[q].frames[queues[q].line_frame];
            remaining = item.words() - queues[q].line_sent;
            last = header[13];
            pieces = last ? remaining : pli / 8;
            if (port != item.port || header[49:48] != item.key[1:0] || header[31:14] != item.options[17:0] ||
                pieces > room - 1 || pieces < 0 || (!last && (pli % 8 != 0 || pieces >= remaining || pieces == 0)) ||
                (last && pli != item.length - 8 * queues[q].line_sent)) begin
              notes.push_back($sformatf("%s: XGEM header %h at FS word %0d does not fit frame (port %h, %0d bytes, %0d words sent, room %0d)",
                                        name, header, position, item.port, item.length,
                                        queues[q].line_sent, room));
              return errors + 1;
            end
            for (int i = 0; i < pieces; i++) begin
              if (info[position + 1 + i] !== item.data[queues[q].line_sent + i]) begin
                errors++;
                if (errors < 6)
                  notes.push_back($sformatf("%s: payload word %h, expected %h (port %h word %0d)", name,
                                            info[position + 1 + i], item.data[queues[q].line_sent + i],
                                            item.port, queues[q].line_sent + i));
              end
            end
            position += 1 + pieces;
            room -= 1 + pieces;
            if (last) begin
              queues[q].consumed_words += 1 + item.words() + item.pad_after;
              queues[q].line_frame++;
              queues[q].line_sent = 0;
            end else begin
              queues[q].line_sent += pieces;
            end
          end
        end
      end
      if (position != info.size() - 1) begin
        errors++;
        notes.push_back($sformatf("%s: %0d FS words before the trailer, expected %0d", name, position,
                                  info.size() - 1));
      end
      for (int q = 0; q < 8; q++) begin
        if (burst.touched[q]) begin
          queues[q].uncertain--;
          if (queues[q].uncertain == 0) begin
            queues[q].predict_frame = queues[q].line_frame;
            queues[q].predict_sent = queues[q].line_sent;
          end
        end
      end
      return errors;
    endfunction
  endclass

endpackage
