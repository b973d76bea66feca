// Unit testbench of the register block and its clock-domain bridge.
`timescale 1ns/1ps

module ahb_regs_tb;
  import penichel_pkg::*;

  // CLOCKS AND RESETS
  // hclk runs slightly off 2.5 ns so that its phase against core_clk drifts through every value
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_arst_n = 1'b0;
  logic harst_n = 1'b0;
  logic rst_n;
  logic hrst_n;

  // +core_period=NS runs the core clock slower than its 1.0 ns, to show the bridge's margins
  real core_period = 1.0;

  initial begin
    if ($value$plusargs("core_period=%f", core_period)) $display("core clock period %0.2f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #1.2535 hclk = ~hclk;
  end

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_arst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .arst_n    (harst_n),
    .test_mode (1'b0),
    .rst_n     (hrst_n)
  );

  // AHB BUS
  logic [1:0]  hsel;                      // one select per slave
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [1:0]  hreadyout;
  logic [1:0]  hresp;
  logic [31:0] hrdata [2];
  logic [1:0]  data_select;               // slave in data phase, 2 for none

  always_ff @(posedge hclk) begin
    if (!harst_n) data_select <= 2'd2;
    else if (hready) data_select <= hsel[0] ? 2'd0 : (hsel[1] ? 2'd1 : 2'd2);
  end

  assign hready = (data_select == 2'd2) ? 1'b1 : hreadyout[data_select[0]];

  // CORE-SIDE ENVIRONMENT
  logic         status_locked;
  logic [7:0]   status_frame;
  logic [7:0]   status_raw_frame;
  logic [7:0]   events;
  logic [7:0]   ploam_clear;
  logic         cfg_engine_en;
  logic         cfg_encoder_en;
  logic         cfg_tx_disable_next;
  logic [9:0]   cfg_onu_id;
  logic [16:0]  cfg_eqd;
  logic         cfg_eqd_write;
  logic [16:0]  cfg_eqd_old;
  logic [63:0]  cfg_qmap;
  logic [7:0]   cfg_qen;
  logic [383:0] cfg_profile;
  logic [7:0]   cfg_ploam_ready;
  logic         ploam_wr_en;
  logic [5:0]   ploam_wr_addr;
  logic [63:0]  ploam_wr_data;
  logic         bm_wr_en;
  logic [6:0]   bm_wr_addr;
  logic [63:0]  bm_wr_data;
  logic         pat_wr_req;
  logic [7:0]   pat_wr_addr;
  logic [31:0]  pat_wr_data;
  logic         pat_wr_ack;

  ahb_regs #(
    .ROTATORS (2)
  ) dut (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .hclk                 (hclk),
    .hrst_n               (hrst_n),
    .hsel                 (hsel[0]),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout[0]),
    .hresp                (hresp[0]),
    .hrdata               (hrdata[0]),
    .cfg_engine_en        (cfg_engine_en),
    .cfg_encoder_en       (cfg_encoder_en),
    .cfg_tx_disable_next  (cfg_tx_disable_next),
    .cfg_onu_id           (cfg_onu_id),
    .cfg_eqd              (cfg_eqd),
    .cfg_eqd_write        (cfg_eqd_write),
    .cfg_eqd_old          (cfg_eqd_old),
    .cfg_qmap             (cfg_qmap),
    .cfg_qen              (cfg_qen),
    .cfg_profile          (cfg_profile),
    .cfg_ploam_ready      (cfg_ploam_ready),
    .ploam_clear          (ploam_clear),
    .status_locked        (status_locked),
    .status_frame         (status_frame),
    .status_raw_frame     (status_raw_frame),
    .ev_drop_late         (events[0]),
    .ev_drop_overlap      (events[1]),
    .ev_drop_offset       (events[2]),
    .ev_table_stale       (events[3]),
    .ev_map_overrun       (events[4]),
    .ev_xgem_length_error (events[5]),
    .ev_line_underrun     (events[6]),
    .ev_burst_sent        (events[7]),
    .ploam_wr_en          (ploam_wr_en),
    .ploam_wr_addr        (ploam_wr_addr),
    .ploam_wr_data        (ploam_wr_data),
    .bm_wr_en             (bm_wr_en),
    .bm_wr_addr           (bm_wr_addr),
    .bm_wr_data           (bm_wr_data),
    .pat_wr_req           (pat_wr_req),
    .pat_wr_addr          (pat_wr_addr),
    .pat_wr_data          (pat_wr_data),
    .pat_wr_ack           (pat_wr_ack)
  );

  // Second slave with one rotator, for the column-weight rule and the shared hready
  logic         single_encoder_en;
  logic         single_bm_wr_en;
  logic         single_pat_wr_req;
  logic         single_pat_wr_ack;

  ahb_regs #(
    .ROTATORS (1)
  ) dut_single (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .hclk                 (hclk),
    .hrst_n               (hrst_n),
    .hsel                 (hsel[1]),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout[1]),
    .hresp                (hresp[1]),
    .hrdata               (hrdata[1]),
    .cfg_engine_en        (),
    .cfg_encoder_en       (single_encoder_en),
    .cfg_tx_disable_next  (),
    .cfg_onu_id           (),
    .cfg_eqd              (),
    .cfg_eqd_write        (),
    .cfg_eqd_old          (),
    .cfg_qmap             (),
    .cfg_qen              (),
    .cfg_profile          (),
    .cfg_ploam_ready      (),
    .ploam_clear          (8'd0),
    .status_locked        (1'b0),
    .status_frame         (8'd0),
    .status_raw_frame     (8'd0),
    .ev_drop_late         (1'b0),
    .ev_drop_overlap      (1'b0),
    .ev_drop_offset       (1'b0),
    .ev_table_stale       (1'b0),
    .ev_map_overrun       (1'b0),
    .ev_xgem_length_error (1'b0),
    .ev_line_underrun     (1'b0),
    .ev_burst_sent        (1'b0),
    .ploam_wr_en          (),
    .ploam_wr_addr        (),
    .ploam_wr_data        (),
    .bm_wr_en             (single_bm_wr_en),
    .bm_wr_addr           (),
    .bm_wr_data           (),
    .pat_wr_req           (single_pat_wr_req),
    .pat_wr_addr          (),
    .pat_wr_data          (),
    .pat_wr_ack           (single_pat_wr_ack)
  );

  int errors = 0;
  logic [7:0] armed_events = '0;      // event pulse placed on the next register write
  logic [7:0] armed_clear = '0;       // PLOAM clear placed on the next register write

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
  endtask

  // MEMORY PORT MODELS
  logic [31:0] pattern_memory [256];
  logic [63:0] ploam_memory [64];
  logic [63:0] matrix_memory [128];
  int          pattern_writes = 0;
  int          ploam_writes = 0;
  int          matrix_writes = 0;
  int          single_matrix_writes = 0;
  int          pattern_delay = 2;         // cycles from request to acknowledge
  int          pattern_wait = 0;
  int          pattern_word_writes [256];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pat_wr_ack <= 1'b0;
      pattern_wait <= 0;
    end else if (pat_wr_req & !pat_wr_ack) begin
      if (pattern_wait >= pattern_delay) begin
        pat_wr_ack <= 1'b1;
        pattern_memory[pat_wr_addr] <= pat_wr_data;
        pattern_writes <= pattern_writes + 1;
        pattern_word_writes[pat_wr_addr] <= pattern_word_writes[pat_wr_addr] + 1;
        pattern_wait <= 0;
      end else begin
        pattern_wait <= pattern_wait + 1;
      end
    end else begin
      pat_wr_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) single_pat_wr_ack <= 1'b0;
    else single_pat_wr_ack <= single_pat_wr_req & !single_pat_wr_ack;
  end

  always_ff @(posedge core_clk) begin
    if (ploam_wr_en) begin
      ploam_memory[ploam_wr_addr] <= ploam_wr_data;
      ploam_writes <= ploam_writes + 1;
    end
    if (bm_wr_en) begin
      matrix_memory[bm_wr_addr] <= bm_wr_data;
      matrix_writes <= matrix_writes + 1;
    end
    if (single_bm_wr_en) single_matrix_writes <= single_matrix_writes + 1;
  end

  // EQD WRITE PULSE
  int          eqd_pulses = 0;
  logic [16:0] eqd_expected_new;
  logic [16:0] eqd_expected_old;

  always @(posedge core_clk) begin
    if (cfg_eqd_write) begin
      eqd_pulses++;
      if (cfg_eqd !== eqd_expected_new || cfg_eqd_old !== eqd_expected_old)
        fail($sformatf("EQD pulse with new %0d old %0d, expected %0d %0d", cfg_eqd, cfg_eqd_old,
                       eqd_expected_new, eqd_expected_old));
    end
  end

  // AHB MASTER
  typedef struct {
    int          id;
    int          slave;                   // 0 or 1, or -1 for an IDLE cycle with hsel high
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
  } transfer_t;

  transfer_t   issue_queue [$];
  transfer_t   address_transfer;
  transfer_t   data_transfer;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  int          next_id = 0;
  bit          done [int];
  bit          done_error [int];
  logic [31:0] done_rdata [int];
  int          done_waits [int];
  bit          aborted [int];
  int          wait_count = 0;
  logic        last_hready = 1'b1;
  logic        last_hresp = 1'b0;
  logic [31:0] last_hrdata = '0;

  function automatic logic [31:0] bus_rdata();
    if (data_select == 2'd2) return 32'd0;
    return hrdata[data_select[0]];
  endfunction

  function automatic logic bus_hresp();
    if (data_select == 2'd2) return 1'b0;
    return hresp[data_select[0]];
  endfunction

  // Signals are driven just after each rising edge and sampled by the slaves at the next one
  initial begin
    hsel = '0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    forever begin
      @(posedge hclk);
      #0.2;
      if (!harst_n) begin
        if (address_valid) aborted[address_transfer.id] = 1'b1;
        if (data_valid) aborted[data_transfer.id] = 1'b1;
        if (address_valid) done[address_transfer.id] = 1'b1;
        if (data_valid) done[data_transfer.id] = 1'b1;
        address_valid = 1'b0;
        data_valid = 1'b0;
        last_hready = 1'b1;
        last_hresp = 1'b0;
      end else if (last_hready) begin
        if (data_valid) begin
          done_error[data_transfer.id] = last_hresp;
          done_rdata[data_transfer.id] = last_hrdata;
          done_waits[data_transfer.id] = wait_count;
          done[data_transfer.id] = 1'b1;
          data_valid = 1'b0;
        end
        if (address_valid) begin
          data_transfer = address_transfer;
          data_valid = 1'b1;
          wait_count = 0;
          address_valid = 1'b0;
        end
        if (issue_queue.size() > 0) begin
          address_transfer = issue_queue.pop_front();
          address_valid = 1'b1;
        end
      end else begin
        wait_count++;
      end

      if (address_valid) begin
        hsel = (address_transfer.slave < 0) ? 2'b01 : 2'(1 << address_transfer.slave);
        htrans = address_transfer.trans;
        haddr = address_transfer.addr;
        hwrite = address_transfer.write;
        hsize = address_transfer.size;
      end else begin
        hsel = '0;
        htrans = 2'b00;
      end
      if (data_valid) hwdata = data_transfer.data;

      last_hready = hready;
      last_hresp = bus_hresp();
      last_hrdata = bus_rdata();
    end
  end

  // The master drives IDLE from the moment its reset is asserted
  always @(negedge harst_n) begin
    hsel = '0;
    htrans = 2'b00;
  end

  function automatic int push(input int slave, input bit write, input logic [15:0] addr,
                              input logic [31:0] data, input logic [2:0] size = 3'b010,
                              input logic [1:0] trans = 2'b10);
    transfer_t t;
    t.id = next_id++;
    t.slave = slave;
    t.write = write;
    t.addr = addr;
    t.data = data;
    t.size = size;
    t.trans = trans;
    issue_queue.push_back(t);
    return t.id;
  endfunction

  task automatic wait_done(input int id);
    int cycles = 0;
    while (!done.exists(id)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("transfer %0d never completed", id));
        $finish;
      end
    end
  endtask

  // SLAVE PROTOCOL MONITOR
  // Every ERROR is exactly two cycles, and hreadyout is high from the first edge of an hclk reset. The
  // slave stays in reset through the second edge after harst_n rises, and a transfer that starts there
  // is held with hreadyout low and hresp low.
  logic [1:0] monitor_ready = 2'b11;
  logic [1:0] monitor_resp = 2'b00;
  logic [1:0] monitor_held = 2'b00;
  int         reset_cycles = 0;
  int         release_edges = 0;

  always @(posedge hclk) begin
    bit         low_at_edge;
    bit         slave_in_reset;
    logic [1:0] starts;
    low_at_edge = !harst_n;
    for (int s = 0; s < 2; s++) starts[s] = hsel[s] && htrans[1] && hready;
    #0.2;
    if (low_at_edge) begin
      reset_cycles++;
      release_edges = 0;
    end else begin
      reset_cycles = 0;
      if (release_edges < 3) release_edges++;
    end
    slave_in_reset = low_at_edge || release_edges <= 2;
    for (int s = 0; s < 2; s++) begin
      if (starts[s]) monitor_held[s] = slave_in_reset && !low_at_edge;
      else if (!slave_in_reset || low_at_edge) monitor_held[s] = 1'b0;
      if (monitor_held[s] && (hreadyout[s] || hresp[s]))
        fail($sformatf("slave %0d: transfer in the slave's reset not held (hreadyout %b, hresp %b)", s,
                       hreadyout[s], hresp[s]));
      if (hrst_n && harst_n && reset_cycles == 0) begin
        if (monitor_resp[s] && !monitor_ready[s] && !(hresp[s] && hreadyout[s]))
          fail($sformatf("slave %0d: ERROR first cycle not followed by the second", s));
        if (hresp[s] && hreadyout[s] && !(monitor_resp[s] && !monitor_ready[s]))
          fail($sformatf("slave %0d: ERROR second cycle without the first", s));
      end
      if (reset_cycles >= 1 && !(hreadyout[s] && !hresp[s]))
        fail($sformatf("slave %0d: hreadyout low or hresp high in reset", s));
      monitor_ready[s] = hreadyout[s];
      monitor_resp[s] = hresp[s];
    end
  end

  // REGISTER MODEL
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_ONU_ID = 16'h0008;
  localparam logic [15:0] A_EQD = 16'h000C;
  localparam logic [15:0] A_STATUS = 16'h0010;
  localparam logic [15:0] A_QMAP_LO = 16'h0014;
  localparam logic [15:0] A_QMAP_HI = 16'h0018;
  localparam logic [15:0] A_QEN = 16'h001C;
  localparam logic [15:0] A_PLOAM_READY = 16'h0020;
  localparam logic [15:0] A_BM_MAX_WEIGHT = 16'h0024;
  localparam logic [15:0] A_COUNTER = 16'h0040;
  localparam logic [15:0] A_PROFILE = 16'h0100;
  localparam logic [15:0] A_PLOAM = 16'h1000;
  localparam logic [15:0] A_PATTERN = 16'h2000;
  localparam logic [15:0] A_MATRIX = 16'h3000;

  logic [2:0]  m_ctrl;
  logic [9:0]  m_onu;
  logic [16:0] m_eqd;
  logic [63:0] m_qmap;
  logic [7:0]  m_qen;
  logic [7:0]  m_ready;
  logic [23:0] m_profile [16];
  logic [15:0] m_count [8];
  logic [31:0] m_low = '0;
  bit          tx_expected_value = 1'b0;  // CTRL[2] after the last accepted write
  int          tx_expected_changes = 0;

  task automatic model_reset();
    m_ctrl = '0;
    tx_expected_value = 1'b0;
    m_onu = '0;
    m_eqd = '0;
    m_qmap = '0;
    m_qen = '0;
    m_ready = '0;
    for (int i = 0; i < 16; i++) m_profile[i] = '0;
    for (int i = 0; i < 8; i++) m_count[i] = '0;
  endtask

  function automatic bit matrix_word_bad(input logic [63:0] word, input bit odd_word, input int rotators);
    int valid = 0;
    bit bad = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (word[16 * e + 15]) begin
        valid++;
        if (word[16 * e + 8 +: 4] > 4'd11) bad = 1'b1;
      end
    end
    if (rotators == 1 && odd_word && valid > 1) bad = 1'b1;
    return bad;
  endfunction

  // Expected response of slave 0, and the model updated by an accepted write
  task automatic model_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              input logic [2:0] size, output bit error, output logic [31:0] rdata);
    int word;
    error = 1'b0;
    rdata = '0;
    word = int'(addr[15:2]);
    if (size != 3'b010 || addr[1:0] != 2'b00) begin
      error = 1'b1;
    end else if (addr < 16'h0028) begin
      case (addr)
        A_ID: begin
          rdata = BLOCK_ID;
          error = write;
        end
        A_CTRL: begin
          rdata = {29'd0, m_ctrl};
          if (write) m_ctrl = data[2:0];
        end
        A_ONU_ID: begin
          rdata = {22'd0, m_onu};
          if (write) m_onu = data[9:0];
        end
        A_EQD: begin
          rdata = {15'd0, m_eqd};
          if (write) begin
            if (data[16:0] >= 17'd125000) error = 1'b1;
            else m_eqd = data[16:0];
          end
        end
        A_STATUS: begin
          rdata = {8'd0, status_raw_frame, status_frame, 7'd0, status_locked};
          error = write;
        end
        A_QMAP_LO: begin
          rdata = m_qmap[31:0];
          if (write) m_qmap[31:0] = data;
        end
        A_QMAP_HI: begin
          rdata = m_qmap[63:32];
          if (write) m_qmap[63:32] = data;
        end
        A_QEN: begin
          rdata = {24'd0, m_qen};
          if (write) m_qen = data[7:0];
        end
        A_PLOAM_READY: begin
          rdata = {24'd0, m_ready};
          if (write) m_ready = (m_ready | data[7:0]) & ~armed_clear;
        end
        default: begin
          rdata = 32'd8;
          error = write;
        end
      endcase
    end else if (addr >= A_COUNTER && addr < 16'h0060) begin
      rdata = {16'd0, m_count[(addr - A_COUNTER) >> 2]};
      if (write) m_count[(addr - A_COUNTER) >> 2] = '0;
    end else if (addr >= A_PROFILE && addr < 16'h0140) begin
      rdata = {8'd0, m_profile[(addr - A_PROFILE) >> 2]};
      if (write) begin
        if (data[7:0] == 8'd0 || data[7:0] > 8'd228 || data[12:8] > 5'd22) error = 1'b1;
        else m_profile[(addr - A_PROFILE) >> 2] = {data[23:16], 3'd0, data[12:0]};
      end
    end else if (addr >= A_PLOAM && addr < 16'h1200) begin
      if (write) begin
        if (m_ready[(addr - A_PLOAM) >> 6]) error = 1'b1;
        else if (!addr[2]) m_low = data;
      end
    end else if (addr >= A_PATTERN && addr < 16'h2400) begin
      error = 1'b0;
    end else if (addr >= A_MATRIX && addr < 16'h3400) begin
      if (write) begin
        if (m_ctrl[1]) error = 1'b1;
        else if (!addr[2]) m_low = data;
        else if (matrix_word_bad({data, m_low}, addr[3], 2)) error = 1'b1;
      end
    end else begin
      error = 1'b1;
    end
    if (error) rdata = '0;
  endtask

  task automatic check_outputs(input string where);
    bit bad = 1'b0;
    if ({cfg_tx_disable_next, cfg_encoder_en, cfg_engine_en} !== m_ctrl) bad = 1'b1;
    if (cfg_onu_id !== m_onu || cfg_eqd !== m_eqd || cfg_qmap !== m_qmap || cfg_qen !== m_qen) bad = 1'b1;
    if (cfg_ploam_ready !== m_ready) bad = 1'b1;
    for (int p = 0; p < 16; p++) begin
      if (cfg_profile[24 * p +: 24] !== m_profile[p]) bad = 1'b1;
    end
    if (bad) fail($sformatf("configuration outputs differ from the model after %s", where));
  endtask

  // One access to slave 0, checked against the model
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data = '0,
                        input logic [2:0] size = 3'b010);
    bit          expect_error;
    logic [31:0] expect_rdata;
    int          id;
    model_access(write, addr, data, size, expect_error, expect_rdata);
    if (write && addr == A_EQD && !expect_error) begin
      eqd_expected_old = cfg_eqd;
      eqd_expected_new = data[16:0];
    end
    if (tx_expected_value != m_ctrl[2]) tx_expected_changes++;
    tx_expected_value = m_ctrl[2];
    id = push(0, write, addr, data, size);
    wait_done(id);
    if (done_error[id] !== expect_error)
      fail($sformatf("%s 0x%04h: response %0d, expected %0d", write ? "write" : "read", addr,
                     done_error[id], expect_error));
    if (!write && !expect_error && done_rdata[id] !== expect_rdata)
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", addr, done_rdata[id], expect_rdata));
    if (done_waits[id] < 1)
      fail($sformatf("access 0x%04h ended without a wait state", addr));
    check_outputs($sformatf("access 0x%04h", addr));
  endtask

  task automatic read_all();
    for (logic [15:0] a = 16'h0; a < 16'h0028; a += 16'd4) access(1'b0, a);
    for (logic [15:0] a = A_COUNTER; a < 16'h0060; a += 16'd4) access(1'b0, a);
    for (logic [15:0] a = A_PROFILE; a < 16'h0140; a += 16'd4) access(1'b0, a);
  endtask

  task automatic pulse_events(input logic [7:0] mask);
    @(posedge core_clk);
    #0.1;
    events = mask;
    @(posedge core_clk);
    #0.1;
    events = '0;
    for (int i = 0; i < 8; i++) begin
      if (mask[i] && m_count[i] != 16'hFFFF) m_count[i]++;
    end
  endtask

  // RESET CONTROL
  task automatic reset_both();
    core_arst_n = 1'b0;
    harst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #0.3;
    core_arst_n = 1'b1;
    harst_n = 1'b1;
    model_reset();
    repeat (8) @(posedge hclk);
  endtask

  // Repeats a read from the first cycle after a reset until the first OKAY, and returns the number of
  // ERROR answers before it, which the callers require to be 0. Once an OKAY has come, every later read
  // must be OKAY too.
  task automatic read_until_okay(input logic [15:0] addr, input logic [31:0] expected, output int refused);
    int id;
    refused = 0;
    forever begin
      id = push(0, 1'b0, addr, '0);
      wait_done(id);
      if (!done_error[id]) break;
      refused++;
      if (refused > 10) begin
        fail($sformatf("read 0x%04h still refused after a reset", addr));
        return;
      end
    end
    if (done_rdata[id] !== expected)
      fail($sformatf("read 0x%04h after reset: 0x%08h, expected 0x%08h", addr, done_rdata[id], expected));
    repeat (3) begin
      id = push(0, 1'b0, addr, '0);
      wait_done(id);
      if (done_error[id] || done_rdata[id] !== expected) fail("access refused after the first OKAY");
    end
  endtask

  // TESTS
  task automatic test_reset_values();
    read_all();
    if (eqd_pulses != 0) fail("EQD pulse without a write");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    for (int round = 0; round < 4; round++) begin
      foreach (m_profile[p]) begin
        value = $urandom;
        value[7:0] = 8'(1 + $urandom_range(227));
        value[12:8] = 5'($urandom_range(22));
        access(1'b1, A_PROFILE + 16'(4 * p), value);
      end
      access(1'b1, A_CTRL, $urandom & 32'hFFFF_FFFD);
      access(1'b1, A_ONU_ID, $urandom);
      access(1'b1, A_EQD, 32'($urandom_range(124999)) | 32'hFFFE_0000);
      access(1'b1, A_QMAP_LO, $urandom);
      access(1'b1, A_QMAP_HI, $urandom);
      access(1'b1, A_QEN, $urandom);
      read_all();
    end
    access(1'b1, A_EQD, 32'd124999);
    access(1'b1, A_EQD, 32'd0);
    access(1'b1, A_CTRL, 32'hFFFF_FFFF);
    access(1'b1, A_CTRL, 32'h0000_0001);
    if (eqd_pulses != 6) fail($sformatf("%0d EQD pulses for 6 accepted writes", eqd_pulses));
  endtask

  task automatic test_refusals();
    int pulses_before;
    pulses_before = eqd_pulses;
    access(1'b1, A_EQD, 32'd125000);
    access(1'b1, A_EQD, 32'h0001_FFFF);
    if (eqd_pulses != pulses_before) fail("EQD pulse on a refused write");
    access(1'b1, A_ID, 32'h1);
    access(1'b1, A_STATUS, 32'h1);
    access(1'b1, A_BM_MAX_WEIGHT, 32'h1);
    access(1'b1, A_PROFILE + 16'd8, 32'h0000_0000);
    access(1'b1, A_PROFILE + 16'd8, 32'h0000_00E5);
    access(1'b1, A_PROFILE + 16'd8, 32'h0000_17E4);
    access(1'b1, A_PROFILE + 16'd8, 32'h00FF_16E4);
    access(1'b1, A_PROFILE + 16'd8, 32'h0000_0001);
    for (int i = 0; i < 15; i++) begin
      logic [15:0] a;
      a = (i == 0) ? 16'h0028 : (i == 1) ? 16'h003C : (i == 2) ? 16'h0060 : (i == 3) ? 16'h00FC :
          (i == 4) ? 16'h0140 : (i == 5) ? 16'h0200 : (i == 6) ? 16'h0FFC : (i == 7) ? 16'h1200 :
          (i == 8) ? 16'h1FFC : (i == 9) ? 16'h2400 : (i == 10) ? 16'h2FFC : (i == 11) ? 16'h3400 :
          (i == 12) ? 16'h4000 : (i == 13) ? 16'h8000 : 16'hFFFC;
      access(1'b0, a);
      access(1'b1, a, 32'hFFFF_FFFF);
    end
    access(1'b0, A_ONU_ID, '0, 3'b000);
    access(1'b0, A_ONU_ID, '0, 3'b001);
    access(1'b1, A_ONU_ID, 32'h3, 3'b011);
    access(1'b1, A_ONU_ID, 32'h3, 3'b100);
    access(1'b0, A_ONU_ID + 16'd1);
    access(1'b1, A_ONU_ID + 16'd2, 32'h3);
    access(1'b0, A_ONU_ID);
  endtask

  task automatic test_windows();
    int          writes;
    logic [31:0] low;
    logic [31:0] high;
    int          word;
    // PLOAM
    access(1'b1, A_PLOAM_READY, 32'h0);
    for (int i = 0; i < 6; i++) begin
      word = (i < 2) ? i * 63 : $urandom_range(63);
      low = $urandom;
      high = $urandom;
      writes = ploam_writes;
      access(1'b1, A_PLOAM + 16'(8 * word), low);
      if (ploam_writes != writes) fail("PLOAM low half wrote the store");
      access(1'b1, A_PLOAM + 16'(8 * word + 4), high);
      repeat (2) @(posedge core_clk);
      if (ploam_writes != writes + 1 || ploam_memory[word] !== {high, low})
        fail($sformatf("PLOAM word %0d not written", word));
      access(1'b0, A_PLOAM + 16'(8 * word));
      access(1'b0, A_PLOAM + 16'(8 * word + 4));
    end
    // A ready slot refuses both halves, the others stay open
    access(1'b1, A_PLOAM_READY, 32'h0000_0024);
    writes = ploam_writes;
    access(1'b1, A_PLOAM + 16'(64 * 2), 32'h1111_1111);
    access(1'b1, A_PLOAM + 16'(64 * 5 + 60), 32'h2222_2222);
    access(1'b1, A_PLOAM + 16'(64 * 3), 32'h3333_3333);
    access(1'b1, A_PLOAM + 16'(64 * 3 + 4), 32'h4444_4444);
    repeat (2) @(posedge core_clk);
    if (ploam_writes != writes + 1 || ploam_memory[24] !== 64'h4444_4444_3333_3333)
      fail("PLOAM write beside a ready slot");

    // Pattern: the access waits for the output stage
    for (int i = 0; i < 6; i++) begin
      word = (i < 2) ? i * 255 : $urandom_range(255);
      pattern_delay = (i == 2) ? 40 : $urandom_range(6);
      low = $urandom;
      writes = pattern_writes;
      access(1'b1, A_PATTERN + 16'(4 * word), low);
      if (pattern_writes != writes + 1 || pattern_memory[word] !== low)
        fail($sformatf("pattern word %0d not written before the response", word));
      access(1'b0, A_PATTERN + 16'(4 * word));
    end
    pattern_delay = 2;

    // Base matrix
    for (int i = 0; i < 6; i++) begin
      word = (i < 2) ? i * 127 : $urandom_range(127);
      low = $urandom & 32'h8B00_8B00;
      high = $urandom & 32'h8BFF_8BFF;
      writes = matrix_writes;
      access(1'b1, A_MATRIX + 16'(8 * word), low);
      access(1'b1, A_MATRIX + 16'(8 * word + 4), high);
      repeat (2) @(posedge core_clk);
      if (matrix_writes != writes + 1 || matrix_memory[word] !== {high, low})
        fail($sformatf("matrix word %0d not written", word));
      access(1'b0, A_MATRIX + 16'(8 * word + 4));
    end
    // Rows above 11 are refused in valid entries only, in either half
    writes = matrix_writes;
    access(1'b1, A_MATRIX + 16'h10, 32'h8C00_0000);
    access(1'b1, A_MATRIX + 16'h14, 32'h0000_0000);
    access(1'b1, A_MATRIX + 16'h10, 32'h0000_8F00);
    access(1'b1, A_MATRIX + 16'h14, 32'h0000_0000);
    access(1'b1, A_MATRIX + 16'h10, 32'h0000_0000);
    access(1'b1, A_MATRIX + 16'h14, 32'h8D00_0000);
    access(1'b1, A_MATRIX + 16'h14, 32'h0000_8E00);
    access(1'b1, A_MATRIX + 16'h14, 32'h7F00_0F00);
    access(1'b1, A_MATRIX + 16'h10, 32'h8B00_8B00);
    access(1'b1, A_MATRIX + 16'h1C, 32'h8B00_8B00);
    repeat (2) @(posedge core_clk);
    if (matrix_writes != writes + 2) fail($sformatf("%0d matrix writes, expected 2", matrix_writes - writes));
    // No matrix write while the encoder runs
    access(1'b1, A_CTRL, 32'h2);
    access(1'b1, A_MATRIX + 16'h20, 32'h0);
    access(1'b1, A_MATRIX + 16'h24, 32'h0);
    access(1'b1, A_CTRL, 32'h0);
    repeat (2) @(posedge core_clk);
    if (matrix_writes != writes + 2) fail("matrix written while the encoder was enabled");
  endtask

  // The one-rotator slave: odd words hold one valid entry at most
  task automatic single_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                               input bit expect_error, input logic [31:0] expect_rdata = '0);
    int id;
    id = push(1, write, addr, data);
    wait_done(id);
    if (done_error[id] !== expect_error)
      fail($sformatf("one-rotator slave 0x%04h: response %0d, expected %0d", addr, done_error[id], expect_error));
    if (!write && !expect_error && done_rdata[id] !== expect_rdata)
      fail($sformatf("one-rotator slave read 0x%04h: 0x%08h", addr, done_rdata[id]));
  endtask

  task automatic test_single_rotator();
    int writes;
    single_access(1'b0, A_BM_MAX_WEIGHT, 0, 1'b0, 32'd5);
    access(1'b0, A_BM_MAX_WEIGHT);
    writes = single_matrix_writes;
    single_access(1'b1, A_MATRIX + 16'h0, 32'h8100_8000, 1'b0);
    single_access(1'b1, A_MATRIX + 16'h4, 32'h8300_8200, 1'b0);
    single_access(1'b1, A_MATRIX + 16'h8, 32'h8000_8000, 1'b0);
    single_access(1'b1, A_MATRIX + 16'hC, 32'h0000_0000, 1'b1);
    single_access(1'b1, A_MATRIX + 16'h8, 32'h0000_8000, 1'b0);
    single_access(1'b1, A_MATRIX + 16'hC, 32'h0000_8000, 1'b1);
    single_access(1'b1, A_MATRIX + 16'hC, 32'h0000_0000, 1'b0);
    single_access(1'b1, A_MATRIX + 16'h8, 32'h0000_0000, 1'b0);
    single_access(1'b1, A_MATRIX + 16'hC, 32'h8000_8000, 1'b1);
    single_access(1'b1, A_MATRIX + 16'hC, 32'h0000_8A00, 1'b0);
    single_access(1'b1, A_MATRIX + 16'hC, 32'h7FFF_0000, 1'b0);
    single_access(1'b1, A_MATRIX + 16'h14, 32'h8000_8000, 1'b0);
    repeat (2) @(posedge core_clk);
    if (single_matrix_writes != writes + 5) fail("one-rotator matrix writes");
    // The two-rotator slave takes the same odd word
    access(1'b1, A_MATRIX + 16'h8, 32'h8000_8000);
    access(1'b1, A_MATRIX + 16'hC, 32'h8000_8000);
  endtask

  // Events and clears placed on the cycle of a register write, found from the bridge's command pulse.
  // Events pass a register before the counters, so they go one cycle ahead of the write.

  always @(posedge core_clk) begin
    #0.1;
    if (armed_events != 8'd0 && dut.u_bridge.command_valid) begin
      events = armed_events;
      armed_events = '0;
      @(posedge core_clk);
      #0.1;
      events = '0;
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    if (armed_clear != 8'd0 && dut.u_registers.write_ok) begin
      ploam_clear = armed_clear;
      armed_clear = '0;
      @(posedge core_clk);
      #0.1;
      ploam_clear = '0;
    end
  end

  task automatic test_counters();
    logic [7:0] mask;
    for (int round = 0; round < 20; round++) begin
      mask = 8'($urandom);
      pulse_events(mask);
      if (round % 3 == 0) repeat ($urandom_range(3)) @(posedge core_clk);
    end
    events = 8'hFF;
    @(posedge core_clk);
    #0.1;
    events = '0;
    for (int i = 0; i < 8; i++) m_count[i]++;
    repeat (4) @(posedge core_clk);
    for (int i = 0; i < 8; i++) access(1'b0, A_COUNTER + 16'(4 * i));
    for (int i = 0; i < 8; i++) begin
      access(1'b1, A_COUNTER + 16'(4 * i), $urandom);
      access(1'b0, A_COUNTER + 16'(4 * i));
    end
    // Saturation
    @(posedge core_clk);
    #0.1;
    events = 8'h81;
    repeat (65540) @(posedge core_clk);
    #0.1;
    events = '0;
    m_count[0] = 16'hFFFF;
    m_count[7] = 16'hFFFF;
    repeat (4) @(posedge core_clk);
    access(1'b0, A_COUNTER);
    access(1'b0, A_COUNTER + 16'd28);
    access(1'b1, A_COUNTER + 16'd28, 0);
    // An event in the cycle of the clear is counted after it
    armed_events = 8'h01;
    access(1'b1, A_COUNTER, 0);
    m_count[0] = 16'd1;
    repeat (4) @(posedge core_clk);
    access(1'b0, A_COUNTER);
  endtask

  task automatic test_ploam_ready();
    access(1'b1, A_PLOAM_READY, 32'h0000_00A5);
    access(1'b0, A_PLOAM_READY);
    @(posedge core_clk);
    #0.1;
    ploam_clear = 8'h81;
    @(posedge core_clk);
    #0.1;
    ploam_clear = 8'h00;
    m_ready &= 8'h7E;
    access(1'b0, A_PLOAM_READY);
    access(1'b1, A_PLOAM_READY, 32'h0000_0000);
    // A clear in the cycle of a set wins
    armed_clear = 8'h02;
    access(1'b1, A_PLOAM_READY, 32'h0000_0003);
    check_outputs("ready set and clear");
    access(1'b0, A_PLOAM_READY);
    @(posedge core_clk);
    #0.1;
    ploam_clear = 8'hFF;
    @(posedge core_clk);
    #0.1;
    ploam_clear = 8'h00;
    m_ready = '0;
    access(1'b0, A_PLOAM_READY);
  endtask

  task automatic test_status();
    for (int i = 0; i < 4; i++) begin
      status_locked = 1'($urandom);
      status_frame = 8'($urandom);
      status_raw_frame = 8'($urandom);
      access(1'b0, A_STATUS);
    end
  endtask

  // Back-to-back transfers on both slaves, and IDLE and BUSY cycles with hsel high
  task automatic test_pipeline();
    int          ids [$];
    bit          expect_error [$];
    bit          idle_cycle [$];
    bit          write_transfer [$];
    logic [31:0] expect_rdata [$];
    bit          e;
    logic [31:0] r;
    logic [31:0] d;
    logic [15:0] a;
    for (int i = 0; i < 24; i++) begin
      case ($urandom_range(4))
        0: begin
          ids.push_back(push(1, 1'b0, A_ID, 0));
          expect_error.push_back(1'b0);
          expect_rdata.push_back(BLOCK_ID);
          idle_cycle.push_back(1'b0);
          write_transfer.push_back(1'b0);
        end
        1: begin
          ids.push_back(push(-1, 1'b0, A_ID, 0, 3'b010, 2'($urandom_range(1))));
          expect_error.push_back(1'b0);
          expect_rdata.push_back('0);
          idle_cycle.push_back(1'b1);
          write_transfer.push_back(1'b0);
        end
        2: begin
          a = A_PROFILE + 16'(4 * $urandom_range(15));
          d = {8'($urandom), 3'd0, 5'($urandom_range(22)), 8'(1 + $urandom_range(227))};
          model_access(1'b1, a, d, 3'b010, e, r);
          ids.push_back(push(0, 1'b1, a, d));
          expect_error.push_back(e);
          expect_rdata.push_back('0);
          idle_cycle.push_back(1'b0);
          write_transfer.push_back(1'b1);
        end
        default: begin
          a = (i % 2 == 0) ? A_PROFILE + 16'(4 * $urandom_range(15)) : 16'h0028;
          model_access(1'b0, a, 0, 3'b010, e, r);
          ids.push_back(push(0, 1'b0, a, 0));
          expect_error.push_back(e);
          expect_rdata.push_back(r);
          idle_cycle.push_back(1'b0);
          write_transfer.push_back(1'b0);
        end
      endcase
    end
    foreach (ids[i]) begin
      wait_done(ids[i]);
      if (idle_cycle[i] && (done_waits[ids[i]] != 0 || done_error[ids[i]]))
        fail("IDLE or BUSY cycle not answered with a zero-wait OKAY");
      if (!idle_cycle[i] && done_waits[ids[i]] == 0) fail("pipelined transfer without a wait state");
      if (done_error[ids[i]] !== expect_error[i]
          || (!expect_error[i] && !idle_cycle[i] && !write_transfer[i] && done_rdata[ids[i]] !== expect_rdata[i]))
        fail($sformatf("pipelined transfer %0d: response %0d data 0x%08h, expected %0d 0x%08h", i,
                       done_error[ids[i]], done_rdata[ids[i]], expect_error[i], expect_rdata[i]));
    end
    check_outputs("pipeline");
  endtask

  // While the core stays in reset every access gets ERROR in data-phase cycles 9 and 10, after nine wait
  // cycles, and nothing is written
  task automatic test_core_in_reset();
    int          refused;
    int          writes;
    access(1'b1, A_ONU_ID, 32'h155);
    core_arst_n = 1'b0;
    model_reset();
    repeat (6) @(posedge hclk);
    writes = ploam_writes + matrix_writes + pattern_writes;
    for (int i = 0; i < 4; i++) begin
      int id;
      id = push(0, 1'b0, A_ID, 0);
      wait_done(id);
      if (!done_error[id]) fail("read answered while the core was in reset");
      else if (done_waits[id] != 9) fail($sformatf("read in core reset got ERROR after %0d wait cycles", done_waits[id]));
      id = push(0, 1'b1, (i == 0) ? A_ONU_ID : (i == 1) ? A_PLOAM + 16'h4 : (i == 2) ? A_PATTERN : A_MATRIX + 16'h4,
                32'h3);
      wait_done(id);
      if (!done_error[id]) fail("write answered while the core was in reset");
      else if (done_waits[id] != 9) fail($sformatf("write in core reset got ERROR after %0d wait cycles", done_waits[id]));
    end
    repeat (20) @(posedge core_clk);
    if (ploam_writes + matrix_writes + pattern_writes != writes) fail("memory written while the core was in reset");
    if (cfg_onu_id !== 10'd0) fail("configuration kept through the core reset");
    // First cycle after the core reset
    @(posedge hclk);
    #0.3;
    core_arst_n = 1'b1;
    read_until_okay(A_ID, BLOCK_ID, refused);
    $display("core reset released: %0d accesses refused before the first OKAY", refused);
    if (refused != 0) fail("access after the core reset refused");
    read_all();
  endtask

  // While hclk is in reset the core keeps its configuration and counts events
  task automatic test_hclk_in_reset();
    int refused;
    access(1'b1, A_QEN, 32'h5A);
    access(1'b1, A_ONU_ID, 32'h2AA);
    harst_n = 1'b0;
    repeat (3) @(posedge hclk);
    pulse_events(8'h10);
    repeat (3) @(posedge hclk);
    if (cfg_qen !== 8'h5A || cfg_onu_id !== 10'h2AA) fail("configuration lost in the hclk reset");
    @(posedge hclk);
    #0.3;
    harst_n = 1'b1;
    read_until_okay(A_QEN, 32'h5A, refused);
    $display("hclk reset released: %0d accesses refused before the first OKAY", refused);
    if (refused != 0) fail("access after the hclk reset refused");
    read_all();
  endtask

  // HANDSHAKE PHASES
  // Phase of the bridge when a reset is asserted, from its internal state
  function automatic int bridge_phase();
    if (dut.u_slave.state_q == dut.u_slave.ACCEPT) return 1;
    if (dut.u_slave.state_q == dut.u_slave.LAUNCH) return 2;
    if (dut.u_slave.bridge_req && !dut.u_bridge.req_sync) return 3;
    if (dut.u_slave.bridge_req && dut.u_bridge.req_sync && !dut.u_bridge.bridge_ack) return 4;
    if (dut.u_slave.bridge_req && dut.u_bridge.bridge_ack) return 5;
    if (!dut.u_slave.bridge_req && dut.u_bridge.bridge_ack) return 6;
    if (!dut.u_slave.bridge_req && !dut.u_bridge.bridge_ack && dut.u_slave.ack_sync) return 7;
    return 0;
  endfunction

  bit trial_request_seen;
  bit trial_running;
  bit stale_at_exit;                       // request high and not acknowledged when the core left reset
  bit core_was_in_reset = 1'b0;
  int stale_exits = 0;

  always @(posedge core_clk) begin
    #0.1;
    if (!rst_n) core_was_in_reset = 1'b1;
    else if (core_was_in_reset) begin
      core_was_in_reset = 1'b0;
      stale_at_exit = dut.u_bridge.req_sync & !dut.u_bridge.bridge_ack;
      if (stale_at_exit) stale_exits++;
    end
  end

  always @(posedge hclk) begin
    if (trial_running && dut.u_slave.bridge_req) trial_request_seen = 1'b1;
  end

  // HANDSHAKE MONITOR
  // Each request gets a number when it is raised, and the core's command and acknowledge carry the number
  // of the request that they answer. The acknowledge that completes an access must answer that access's
  // own request, and the core must never take a request that the hclk side has dropped. Both blocks read
  // the values from before the clock edge.
  int   raised_number = 0;                // last request raised by the hclk side
  int   core_number = 0;                  // last request seen rising by the core
  int   command_number = 0;               // request taken as the core's command
  int   ack_number = 0;                   // request answered by the acknowledge
  int   dropped_requests = 0;             // requests dropped without acknowledge by a reset of both domains
  int   acks_after_drop = 0;              // acknowledges raised while the request is low
  logic monitor_req_sync = 1'b0;

  always @(posedge hclk) begin
    if (dut.u_slave.launch) raised_number++;
    if (dut.u_slave.bridge_req && !dut.u_slave.ack_sync && !dut.u_slave.hrst_n && dut.u_slave.core_reset_held)
      dropped_requests++;
    if (dut.u_slave.complete && ack_number != raised_number)
      fail($sformatf("access of request %0d completed by the acknowledge of request %0d", raised_number,
                     ack_number));
  end

  always @(posedge core_clk) begin
    if (dut.u_bridge.req_sync && !monitor_req_sync) core_number = raised_number;
    monitor_req_sync = dut.u_bridge.req_sync;
    if (dut.u_bridge.capture) begin
      command_number = core_number;
      if (!(dut.u_slave.bridge_req && core_number == raised_number))
        fail($sformatf("core took request %0d, which the hclk side no longer holds", core_number));
    end
    if (dut.u_bridge.rst_n && !dut.u_bridge.bridge_ack && (dut.u_bridge.command_done || dut.u_bridge.refuse)) begin
      ack_number = dut.u_bridge.command_done ? command_number : core_number;
      if (!dut.u_slave.bridge_req) acks_after_drop++;
    end
  end

  // An hclk reset at a given time into a write: the write is carried out exactly when its request
  // was raised, to the right register, and the first access after the reset is correct.
  task automatic hclk_reset_trial(input real offset, input bit pattern, inout int phases [8]);
    int          id;
    int          refused;
    int          writes;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] addr;
    old_value = 32'(m_onu);
    new_value = {22'd0, ~m_onu};
    addr = pattern ? A_PATTERN + 16'h44 : A_ONU_ID;
    if (pattern) access(1'b1, A_QEN, 32'(1 + $urandom_range(254)));
    pattern_delay = pattern ? 30 : 6;
    writes = pattern_writes;
    @(posedge hclk);
    #0.2;
    trial_request_seen = 1'b0;
    trial_running = 1'b1;
    id = push(0, 1'b1, addr, new_value);
    #(offset);
    phases[bridge_phase()]++;
    harst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #0.3;
    harst_n = 1'b1;
    trial_running = 1'b0;
    if (done.exists(id) && !aborted.exists(id) && !done_error[id]) begin
      if (!trial_request_seen) fail("write answered OKAY without a request");
    end
    if (pattern) begin
      read_until_okay(A_QEN, {24'd0, m_qen}, refused);
      repeat (40) @(posedge core_clk);
      if ((pattern_writes != writes) != trial_request_seen)
        fail($sformatf("hclk reset at %0.2f ns: pattern write %0d, request %0d", offset,
                       pattern_writes - writes, trial_request_seen));
      if (trial_request_seen && pattern_memory[8'h11] !== new_value) fail("pattern write with wrong data");
    end else begin
      read_until_okay(A_ONU_ID, trial_request_seen ? new_value : old_value, refused);
      if (trial_request_seen) m_onu = new_value[9:0];
    end
    if (refused != 0) fail("access refused after the hclk reset");
    check_outputs($sformatf("hclk reset at %0.2f ns", offset));
  endtask

  // A core reset at a given time into a PLOAM commit or a read: OKAY exactly when the access was
  // carried out, and the first access after the reset is correct.
  task automatic core_reset_trial(input real offset, input real length, input bit read, inout int phases [8]);
    int          id;
    int          refused;
    int          writes;
    logic [9:0]  onu;
    onu = 10'($urandom);
    access(1'b1, A_ONU_ID, {22'd0, onu});
    access(1'b1, A_PLOAM + 16'h18, 32'h0BAD_CAFE);
    writes = ploam_writes;
    @(posedge hclk);
    #0.2;
    stale_at_exit = 1'b0;
    id = read ? push(0, 1'b0, A_ONU_ID, 0) : push(0, 1'b1, A_PLOAM + 16'h1C, 32'($urandom));
    #(offset);
    phases[bridge_phase()]++;
    core_arst_n = 1'b0;
    #(length);
    core_arst_n = 1'b1;
    model_reset();
    wait_done(id);
    repeat (20) @(posedge core_clk);
    if (read) begin
      if (stale_at_exit && !done_error[id]) fail("read high through a core reset was answered OKAY");
      // Carried out before the reset, or after it on a request that had not yet crossed
      if (!done_error[id] && done_rdata[id] !== {22'd0, onu} && done_rdata[id] !== 32'd0)
        fail("read across a core reset returned wrong data");
    end else if (stale_at_exit && (!done_error[id] || ploam_writes != writes)) begin
      fail($sformatf("core reset at %0.2f ns: request high through the reset was carried out", offset));
    end else if (done_error[id] == (ploam_writes != writes)) begin
      fail($sformatf("core reset at %0.2f ns: response %0d with %0d PLOAM writes", offset, done_error[id],
                     ploam_writes - writes));
    end
    read_until_okay(A_ONU_ID, 32'd0, refused);
    if (refused != 0) fail($sformatf("core reset at %0.2f ns: access after it refused", offset));
    check_outputs($sformatf("core reset at %0.2f ns", offset));
  endtask

  // Both resets into a pattern write, the core's from a given delay after the hclk reset (negative: before
  // it) and for a given length. The write is carried out at most once, OKAY means written once, and a write
  // in the first cycle after the slave leaves reset and the reads after it are answered correctly. A core
  // reset of at least 8 ns plus four core cycles holds every request raised before it until it ends, so then
  // the write must not be carried out after the core has left reset.
  task automatic both_reset_trial(input real offset, input real core_delay, input real core_length,
                                  input int hclk_cycles, input int delay, inout int phases [8]);
    int          id;
    int          next;
    int          refused;
    int          trial_writes;
    int          next_writes;
    int          writes_at_exit;
    logic [31:0] value;
    logic [31:0] next_value;
    value = $urandom;
    next_value = ~value;
    pattern_delay = delay;
    trial_writes = pattern_word_writes[8'h12];
    next_writes = pattern_word_writes[8'h13];
    writes_at_exit = -1;
    @(posedge hclk);
    #0.2;
    id = push(0, 1'b1, A_PATTERN + 16'h48, value);
    #(offset);
    phases[bridge_phase()]++;
    fork
      begin
        if (core_delay < 0.0) #(-core_delay);
        harst_n = 1'b0;
        repeat (hclk_cycles) @(posedge hclk);
        #0.3;
        harst_n = 1'b1;
        wait (hrst_n === 1'b1);
        #0.1;
        next = push(0, 1'b1, A_PATTERN + 16'h4C, next_value);
      end
      begin
        if (core_delay > 0.0) #(core_delay);
        core_arst_n = 1'b0;
        #(core_length);
        core_arst_n = 1'b1;
        wait (rst_n === 1'b1);
        writes_at_exit = pattern_word_writes[8'h12];
        model_reset();
      end
    join
    wait_done(next);
    repeat (40) @(posedge core_clk);
    if (pattern_word_writes[8'h12] - trial_writes > 1) fail("pattern write carried out twice across both resets");
    if (core_length >= 8.0 + 4.0 * core_period && pattern_word_writes[8'h12] != writes_at_exit)
      fail($sformatf("both resets at %0.2f ns: write carried out after the core left reset", offset));
    if (!aborted.exists(id) && done_error[id] == (pattern_word_writes[8'h12] != trial_writes))
      fail($sformatf("both resets at %0.2f ns: response %0d with %0d writes", offset, done_error[id],
                     pattern_word_writes[8'h12] - trial_writes));
    if (done_error[next] == (pattern_word_writes[8'h13] != next_writes))
      fail($sformatf("both resets at %0.2f ns: first write after them got %0d with %0d writes", offset,
                     done_error[next], pattern_word_writes[8'h13] - next_writes));
    if (!done_error[next] && pattern_memory[8'h13] !== next_value)
      fail("first write after both resets wrote wrong data");
    read_until_okay(A_QEN, 32'd0, refused);
    if (refused != 0) fail("both resets: access after the write refused");
    check_outputs($sformatf("both resets at %0.2f ns", offset));
  endtask

  task automatic test_reset_phases();
    int hclk_phases [8];
    int core_phases [8];
    int read_phases [8];
    foreach (hclk_phases[i]) begin
      hclk_phases[i] = 0;
      core_phases[i] = 0;
      read_phases[i] = 0;
    end
    for (int step = 0; step < 120; step++) begin
      hclk_reset_trial(0.3 * step, step % 3 == 2, hclk_phases);
      core_reset_trial(0.3 * step, (step % 2 == 0) ? 2.0 : 25.0, 1'b0, core_phases);
      if (step % 2 == 0) core_reset_trial(0.3 * step, 2.0, 1'b1, read_phases);
    end
    $display("hclk reset per phase: %p", hclk_phases);
    $display("core reset per phase (write): %p", core_phases);
    $display("core reset per phase (read): %p", read_phases);
    $display("requests high through a core reset: %0d", stale_exits);
    if (stale_exits == 0) fail("no request was left high through a core reset");
    for (int i = 1; i < 8; i++) begin
      if (hclk_phases[i] == 0) fail($sformatf("hclk reset never placed in handshake phase %0d", i));
      if (core_phases[i] == 0) fail($sformatf("core reset never placed in handshake phase %0d", i));
    end
  endtask

  // Three sets, each over 40 offsets into the write: a short core reset that ends just before or as the
  // hclk reset begins, both resets together with the core released around the time the request is
  // dropped and the slave leaves reset, and general overlaps.
  task automatic test_both_reset_phases();
    real short_delays [7] = '{-1.5, -3.0, -4.5, -6.0, -7.5, -9.0, -10.5};
    real long_lengths [6] = '{12.0, 14.0, 16.0, 18.0, 20.0, 22.0};
    real general_delays [3] = '{0.0, 2.6, 9.7};
    real general_lengths [2] = '{9.0, 40.0};
    int  phases [8];
    int  dropped_before;
    int  acks_before;
    foreach (phases[i]) phases[i] = 0;
    dropped_before = dropped_requests;
    acks_before = acks_after_drop;
    for (int step = 0; step < 40; step++) begin
      real offset;
      offset = (0.9 * step + 0.1 * (step % 3)) * core_period;
      foreach (short_delays[i]) both_reset_trial(offset, short_delays[i], 2.0, 3, (step % 2 == 0) ? 12 : 30, phases);
      foreach (long_lengths[i]) both_reset_trial(offset, 0.0, long_lengths[i], 5 + (step + i) % 2, 12, phases);
      foreach (general_delays[i]) begin
        foreach (general_lengths[j]) begin
          both_reset_trial(offset, general_delays[i], general_lengths[j], (step % 2 == 0) ? 3 : 10, 12, phases);
        end
      end
    end
    $display("both resets per phase: %p", phases);
    $display("requests dropped by both resets: %0d, acknowledged after the drop: %0d",
             dropped_requests - dropped_before, acks_after_drop - acks_before);
    if (dropped_requests == dropped_before) fail("no request was dropped by a reset of both domains");
    if (acks_after_drop == acks_before) fail("no acknowledge came after a dropped request");
    for (int i = 1; i < 8; i++) begin
      if (phases[i] == 0) fail($sformatf("both resets never placed in handshake phase %0d", i));
    end
  endtask

  // TRANSMITTER DISABLE
  // cfg_tx_disable_next is the value that CTRL[2] takes at the next edge. It may change only
  // within the cycle of an accepted CTRL write, and the bit then takes it at edge w, the same edge
  // at which engine_en and encoder_en take the written value. Changes in reset are not counted.
  int tx_changes = 0;
  int core_edges = 0;
  int tx_change_edge = -1;
  int ctrl_change_edge = -1;

  always @(posedge core_clk) begin
    logic       next_before;
    logic [1:0] ctrl_before;
    logic       rst_before;
    next_before = cfg_tx_disable_next;
    ctrl_before = {cfg_encoder_en, cfg_engine_en};
    rst_before = rst_n;
    core_edges++;
    #0.1;
    if (rst_before && rst_n) begin
      if (dut.u_registers.cfg_tx_disable !== next_before)
        fail($sformatf("CTRL[2] took %b at core edge %0d, while its next value before it was %b",
                       dut.u_registers.cfg_tx_disable, core_edges, next_before));
      if (cfg_tx_disable_next !== next_before) begin
        tx_changes++;
        tx_change_edge = core_edges + 1;
      end
      if ({cfg_encoder_en, cfg_engine_en} !== ctrl_before) ctrl_change_edge = core_edges;
    end
  end

  // One CTRL write, with the edges at which the bit and the other two bits change
  task automatic ctrl_write(input logic [31:0] data, input bit tx_moves, input bit ctrl_moves);
    int tx_edge;
    int ctrl_edge;
    tx_edge = tx_change_edge;
    ctrl_edge = ctrl_change_edge;
    access(1'b1, A_CTRL, data);
    access(1'b0, A_CTRL);
    if ((tx_change_edge != tx_edge) != tx_moves)
      fail($sformatf("CTRL write 0x%08h: tx_disable %s", data, tx_moves ? "did not change" : "changed"));
    if ((ctrl_change_edge != ctrl_edge) != ctrl_moves)
      fail($sformatf("CTRL write 0x%08h: engine_en or encoder_en %s", data, ctrl_moves ? "did not change" : "changed"));
    if (tx_moves && ctrl_moves && tx_change_edge != ctrl_change_edge)
      fail($sformatf("CTRL write 0x%08h: tx_disable changed at core edge %0d, the other bits at %0d", data,
                     tx_change_edge, ctrl_change_edge));
  endtask

  task automatic test_tx_disable();
    int refused;
    int writes;
    access(1'b1, A_CTRL, 32'h0);
    ctrl_write(32'h4, 1'b1, 1'b0);
    ctrl_write(32'h7, 1'b0, 1'b1);
    ctrl_write(32'h3, 1'b1, 1'b0);
    ctrl_write(32'h4, 1'b1, 1'b1);
    ctrl_write(32'h3, 1'b1, 1'b1);
    ctrl_write(32'h6, 1'b1, 1'b1);
    ctrl_write(32'hFFFF_FFF9, 1'b1, 1'b1);
    ctrl_write(32'hFFFF_FFFC, 1'b1, 1'b1);
    // Other writes leave the bit
    access(1'b1, A_ONU_ID, 32'h0000_0004);
    access(1'b1, A_QEN, 32'hFFFF_FFFB);
    access(1'b1, A_COUNTER, 32'h4);
    access(1'b1, A_ID, 32'h0);
    // The base matrix is locked by encoder_en alone
    writes = matrix_writes;
    access(1'b1, A_MATRIX + 16'h30, 32'h8100_8000);
    access(1'b1, A_MATRIX + 16'h34, 32'h0000_8200);
    repeat (2) @(posedge core_clk);
    if (matrix_writes != writes + 1) fail("matrix write refused with tx_disable set and the encoder disabled");
    // An hclk reset alone keeps the bit
    harst_n = 1'b0;
    repeat (3) @(posedge hclk);
    if (cfg_tx_disable_next !== 1'b1) fail("tx_disable lost in the hclk reset");
    @(posedge hclk);
    #0.3;
    harst_n = 1'b1;
    read_until_okay(A_CTRL, 32'h4, refused);
    if (refused != 0) fail("access after the hclk reset refused");
    // A core reset clears it, and a write in the first access after the reset sets it again
    core_arst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    if (cfg_tx_disable_next !== 1'b0) fail("tx_disable kept through the core reset");
    @(posedge hclk);
    #0.3;
    core_arst_n = 1'b1;
    model_reset();
    access(1'b1, A_CTRL, 32'h5);
    access(1'b0, A_CTRL);
    access(1'b1, A_CTRL, 32'h0);
    check_outputs("tx_disable cases");
  endtask

  // SEQUENCE
  initial begin
    events = '0;
    ploam_clear = '0;
    status_locked = 1'b0;
    status_frame = 8'h00;
    status_raw_frame = 8'h00;
    trial_running = 1'b0;
    trial_request_seen = 1'b0;
    model_reset();
    reset_both();
    test_reset_values();
    test_registers();
    test_refusals();
    test_windows();
    test_single_rotator();
    test_counters();
    test_ploam_ready();
    test_status();
    test_pipeline();
    test_tx_disable();
    test_core_in_reset();
    test_hclk_in_reset();
    test_reset_phases();
    test_both_reset_phases();
    test_pipeline();
    if (tx_changes != tx_expected_changes)
      fail($sformatf("tx_disable changed %0d times, %0d accepted CTRL writes changed it", tx_changes,
                     tx_expected_changes));
    $display("tx_disable changes: %0d", tx_changes);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
