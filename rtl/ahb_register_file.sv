// Register file, counters and memory write windows in the core domain.
module ahb_register_file
  import penichel_pkg::*;
#(
  parameter int ROTATORS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // COMMAND FROM THE BRIDGE
  input  logic         command_valid,
  input  logic [13:0]  command_addr,      // word address
  input  logic         command_write,
  input  logic [31:0]  command_wdata,
  output logic         command_done,
  output logic         command_error,
  output logic [31:0]  command_rdata,

  // CONFIGURATION
  output logic         cfg_engine_en,
  output logic         cfg_encoder_en,
  output logic         cfg_tx_disable_next,   // value that CTRL[2] takes at the next edge
  output logic [9:0]   cfg_onu_id,
  output logic [16:0]  cfg_eqd,
  output logic         cfg_eqd_write,
  output logic [16:0]  cfg_eqd_old,
  output logic [63:0]  cfg_qmap,
  output logic [7:0]   cfg_qen,
  output logic [383:0] cfg_profile,
  output logic [7:0]   cfg_ploam_ready,
  input  logic [7:0]   ploam_clear,

  // STATUS AND EVENTS
  input  logic         status_locked,
  input  logic [7:0]   status_frame,
  input  logic [7:0]   status_raw_frame,
  input  logic         ev_drop_late,
  input  logic         ev_drop_overlap,
  input  logic         ev_drop_offset,
  input  logic         ev_table_stale,
  input  logic         ev_map_overrun,
  input  logic         ev_xgem_length_error,
  input  logic         ev_line_underrun,
  input  logic         ev_burst_sent,

  // MEMORY WRITE PORTS
  output logic         ploam_wr_en,
  output logic [5:0]   ploam_wr_addr,
  output logic [63:0]  ploam_wr_data,
  output logic         bm_wr_en,
  output logic [6:0]   bm_wr_addr,
  output logic [63:0]  bm_wr_data,
  output logic         pat_wr_req,
  output logic [7:0]   pat_wr_addr,
  output logic [31:0]  pat_wr_data,
  input  logic         pat_wr_ack
);

  localparam int REGISTERS = 10;
  localparam int COUNTERS = 8;
  localparam logic [31:0] MAX_WEIGHT = (ROTATORS == 1) ? 32'd5 : 32'd8;

  // Register numbers in the first page, one word each
  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int ONU_ID = 2;
  localparam int EQD = 3;
  localparam int STATUS = 4;
  localparam int QMAP_LO = 5;
  localparam int QMAP_HI = 6;
  localparam int QEN = 7;
  localparam int PLOAM_READY = 8;
  localparam int BM_MAX_WEIGHT = 9;

  // ADDRESS DECODE
  logic [REGISTERS-1:0] register_hit;
  logic [COUNTERS-1:0]  counter_hit;
  logic [PROFILES-1:0]  profile_hit;
  logic                 ploam_hit;
  logic                 pattern_hit;
  logic                 matrix_hit;
  logic                 first_page;

  assign first_page = command_addr[13:7] == 7'd0;
  assign ploam_hit = command_addr[13:7] == 7'h08;
  assign pattern_hit = command_addr[13:8] == 6'h08;
  assign matrix_hit = command_addr[13:8] == 6'h0C;

  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      register_hit[i] = first_page & (command_addr[6:0] == 7'(i));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_hit[i] = first_page & (command_addr[6:0] == 7'(16 + i));
    end
    for (int i = 0; i < PROFILES; i++) begin
      profile_hit[i] = first_page & (command_addr[6:0] == 7'(64 + i));
    end
  end

  // REFUSALS
  logic        mapped;
  logic        read_only_write;
  logic        eqd_refused;
  logic        profile_refused;
  logic        ploam_refused;
  logic        matrix_refused;
  logic [63:0] matrix_word;
  logic [3:0]  entry_valid;
  logic [3:0]  entry_row_bad;
  logic        weight_bad;
  logic [31:0] low_half;

  assign mapped = (|register_hit) | (|counter_hit) | (|profile_hit) | ploam_hit | pattern_hit | matrix_hit;
  assign read_only_write = register_hit[ID] | register_hit[STATUS] | register_hit[BM_MAX_WEIGHT];
  assign eqd_refused = register_hit[EQD] & (command_wdata[16:0] >= 17'(FRAME_CYCLES));
  assign profile_refused = (|profile_hit)
                         & ((command_wdata[7:0] == 8'd0)
                          | (command_wdata[7:0] > 8'(INFO_WORDS))
                          | (command_wdata[12:8] > 5'(MAX_EXTRA_PUNCTURE)));

  // PLOAM word w sits at word address 0x400 + 2w + half, and slot w / 8 owns it
  assign ploam_refused = ploam_hit & cfg_ploam_ready[command_addr[6:4]];

  // Entries are checked when the high half commits the whole word
  assign matrix_word = {command_wdata, low_half};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_valid[e] = matrix_word[16 * e + 15];
      entry_row_bad[e] = entry_valid[e] & (matrix_word[16 * e + 8 +: 4] > 4'(BASE_ROWS - 1));
    end
  end

  // With one rotator the second word of a column may hold one valid entry at most
  logic [2:0] valid_count;

  assign valid_count = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]);
  assign weight_bad = (ROTATORS == 1) & command_addr[1] & (valid_count > 3'd1);

  assign matrix_refused = matrix_hit
                        & (cfg_encoder_en | (command_addr[0] & ((|entry_row_bad) | weight_bad)));

  // DECODE STAGE
  logic                 decoded_valid;
  logic                 decoded_error;
  logic [REGISTERS-1:0] decoded_register;
  logic [COUNTERS-1:0]  decoded_counter;
  logic [PROFILES-1:0]  decoded_profile;
  logic                 decoded_ploam;
  logic                 decoded_pattern;
  logic                 decoded_matrix;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_error <= 1'b0;
      decoded_register <= '0;
      decoded_counter <= '0;
      decoded_profile <= '0;
      decoded_ploam <= 1'b0;
      decoded_pattern <= 1'b0;
      decoded_matrix <= 1'b0;
    end else begin
      decoded_valid <= command_valid;
      if (command_valid) begin
        decoded_error <= !mapped
                       | (command_write & (read_only_write | eqd_refused | profile_refused
                                           | ploam_refused | matrix_refused));
        decoded_register <= register_hit;
        decoded_counter <= counter_hit;
        decoded_profile <= profile_hit;
        decoded_ploam <= ploam_hit;
        decoded_pattern <= pattern_hit;
        decoded_matrix <= matrix_hit;
      end
    end
  end

  // EXECUTE STAGE
  logic write_ok;
  logic pattern_write;

  // Gated by the reset as well, so that an access cut by a core reset is neither written nor acknowledged
  assign write_ok = rst_n & decoded_valid & command_write & !decoded_error;
  assign pattern_write = write_ok & decoded_pattern;
  assign command_done = rst_n & ((decoded_valid & !pattern_write) | (pat_wr_req & pat_wr_ack));
  assign command_error = decoded_error;

  // CONTROL REGISTERS
  logic [7:0] ploam_set;

  assign ploam_set = (write_ok & decoded_register[PLOAM_READY]) ? command_wdata[7:0] : 8'd0;

  // The transmitter disable bit is also given as the value that it takes at the next edge, so that
  // the output stage silences the line in the cycle after the write (interface, Transmitter disable).
  logic cfg_tx_disable;

  assign cfg_tx_disable_next = (write_ok & decoded_register[CTRL]) ? command_wdata[2] : cfg_tx_disable;

  // A clear from the assembler wins over a set of the same slot, whose message was just sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_engine_en <= 1'b0;
      cfg_encoder_en <= 1'b0;
      cfg_tx_disable <= 1'b0;
      cfg_qen <= '0;
      cfg_ploam_ready <= '0;
      cfg_eqd_write <= 1'b0;
    end else begin
      if (write_ok & decoded_register[CTRL]) begin
        cfg_engine_en <= command_wdata[0];
        cfg_encoder_en <= command_wdata[1];
      end
      cfg_tx_disable <= cfg_tx_disable_next;
      if (write_ok & decoded_register[QEN]) cfg_qen <= command_wdata[7:0];
      cfg_ploam_ready <= (cfg_ploam_ready | ploam_set) & ~ploam_clear;
      cfg_eqd_write <= write_ok & decoded_register[EQD];
    end
  end

  // ONU-ID
  logic onu_clk;

  clock_gate u_onu_gate (
    .clk         (clk),
    .enable      ((write_ok & decoded_register[ONU_ID]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (onu_clk)
  );

  always_ff @(posedge onu_clk) begin
    if (!rst_n) cfg_onu_id <= '0;
    else cfg_onu_id <= command_wdata[9:0];
  end

  // EQUALIZATION DELAY
  logic eqd_clk;

  clock_gate u_eqd_gate (
    .clk         (clk),
    .enable      ((write_ok & decoded_register[EQD]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (eqd_clk)
  );

  always_ff @(posedge eqd_clk) begin
    if (!rst_n) begin
      cfg_eqd <= '0;
      cfg_eqd_old <= '0;
    end else begin
      cfg_eqd <= command_wdata[16:0];
      cfg_eqd_old <= cfg_eqd;
    end
  end

  // QUEUE MAP
  for (genvar half = 0; half < 2; half++) begin : g_qmap
    logic qmap_clk;

    clock_gate u_qmap_gate (
      .clk         (clk),
      .enable      ((write_ok & decoded_register[QMAP_LO + half]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (qmap_clk)
    );

    logic [31:0] map_q;

    always_ff @(posedge qmap_clk) begin
      if (!rst_n) map_q <= '0;
      else map_q <= command_wdata;
    end

    assign cfg_qmap[32 * half +: 32] = map_q;
  end

  // PROFILES
  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    logic profile_clk;

    clock_gate u_profile_gate (
      .clk         (clk),
      .enable      ((write_ok & decoded_profile[p]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (profile_clk)
    );

    logic [7:0] preamble_q;
    logic [4:0] puncture_q;
    logic [7:0] info_q;

    always_ff @(posedge profile_clk) begin
      if (!rst_n) begin
        preamble_q <= '0;
        puncture_q <= '0;
        info_q <= '0;
      end else begin
        preamble_q <= command_wdata[23:16];
        puncture_q <= command_wdata[12:8];
        info_q <= command_wdata[7:0];
      end
    end

    assign cfg_profile[24 * p +: 24] = {preamble_q, 3'd0, puncture_q, info_q};
  end

  // STATUS SAMPLES
  logic       locked_q;
  logic [7:0] frame_q;
  logic [7:0] raw_frame_q;

  always_ff @(posedge clk) begin
    locked_q <= status_locked;
    frame_q <= status_frame;
    raw_frame_q <= status_raw_frame;
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0] event_in;
  logic [COUNTERS-1:0] event_q;
  logic [16*COUNTERS-1:0] counter;

  assign event_in = {ev_burst_sent, ev_line_underrun, ev_xgem_length_error, ev_map_overrun,
                     ev_table_stale, ev_drop_offset, ev_drop_overlap, ev_drop_late};

  always_ff @(posedge clk) begin
    if (!rst_n) event_q <= '0;
    else event_q <= event_in;
  end

  // A write clears the counter, and an event in the same cycle is counted after the clear.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic clear;

    assign clear = write_ok & decoded_counter[i];

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (event_q[i] | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [15:0] count_q;

    always_ff @(posedge counter_clk) begin
      if (!rst_n) count_q <= '0;
      else if (clear) count_q <= {15'd0, event_q[i]};
      else if (count_q != 16'hFFFF) count_q <= count_q + 16'd1;
    end

    assign counter[16 * i +: 16] = count_q;
  end

  // HELD LOW HALF
  // One register serves the PLOAM and base-matrix windows: a high half commits the last low half written.
  logic low_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (write_ok & (decoded_ploam | decoded_matrix) & !command_addr[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= command_wdata;
  end

  // MEMORY WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ploam_wr_en <= 1'b0;
      bm_wr_en <= 1'b0;
      pat_wr_req <= 1'b0;
    end else begin
      ploam_wr_en <= write_ok & decoded_ploam & command_addr[0];
      bm_wr_en <= write_ok & decoded_matrix & command_addr[0];
      if (pattern_write) pat_wr_req <= 1'b1;
      else if (pat_wr_ack) pat_wr_req <= 1'b0;
    end
  end

  // Address and data come straight from the command registers, which hold until the next request.
  assign ploam_wr_addr = command_addr[6:1];
  assign ploam_wr_data = {command_wdata, low_half};
  assign bm_wr_addr = command_addr[7:1];
  assign bm_wr_data = {command_wdata, low_half};
  assign pat_wr_addr = command_addr[7:0];
  assign pat_wr_data = command_wdata;

  // READ DATA
  always_comb begin
    command_rdata = '0;
    if (decoded_register[ID]) command_rdata |= BLOCK_ID;
    if (decoded_register[CTRL]) command_rdata |= {29'd0, cfg_tx_disable, cfg_encoder_en, cfg_engine_en};
    if (decoded_register[ONU_ID]) command_rdata |= {22'd0, cfg_onu_id};
    if (decoded_register[EQD]) command_rdata |= {15'd0, cfg_eqd};
    if (decoded_register[STATUS]) command_rdata |= {8'd0, raw_frame_q, frame_q, 7'd0, locked_q};
    if (decoded_register[QMAP_LO]) command_rdata |= cfg_qmap[31:0];
    if (decoded_register[QMAP_HI]) command_rdata |= cfg_qmap[63:32];
    if (decoded_register[QEN]) command_rdata |= {24'd0, cfg_qen};
    if (decoded_register[PLOAM_READY]) command_rdata |= {24'd0, cfg_ploam_ready};
    if (decoded_register[BM_MAX_WEIGHT]) command_rdata |= MAX_WEIGHT;
    for (int i = 0; i < COUNTERS; i++) begin
      if (decoded_counter[i]) command_rdata |= {16'd0, counter[16 * i +: 16]};
    end
    for (int p = 0; p < PROFILES; p++) begin
      if (decoded_profile[p]) command_rdata |= {8'd0, cfg_profile[24 * p +: 24]};
    end
  end

endmodule
