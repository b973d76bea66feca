// AHB-Lite slave on hclk and the hclk half of the register bridge.
module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,

  // AHB-LITE PORT
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // BRIDGE
  input  logic        core_rst_n,         // core-domain reset, synchronized here
  output logic        bridge_req,
  output logic [13:0] bridge_addr,        // word address
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] result_rdata,
  input  logic        result_error
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    LAUNCH,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state_q;
  state_t state_next;

  // PORT REGISTERS
  logic [15:0] haddr_q;
  logic        hwrite_q;
  logic [2:0]  hsize_q;
  logic [31:0] hwdata_q;

  always_ff @(posedge hclk) begin
    haddr_q <= haddr;
    hwrite_q <= hwrite;
    hsize_q <= hsize;
    hwdata_q <= hwdata;
  end

  // CROSSINGS FROM THE CORE
  // Neither synchronizer is reset: the acknowledge and the core's reset state must stay visible through an hclk reset.
  logic ack_sync;
  logic core_ready_sync;

  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready_sync)
  );

  // CORE RESET HISTORY
  // A raised request may be dropped without its acknowledge only in an hclk reset, once the core has been
  // seen in reset in three consecutive cycles. The request had then reached the core before that reset
  // ended, so the core refuses it and never runs it, and the refusal's acknowledge is over before the next
  // request can be raised. Both need core_clk to be faster than hclk.
  logic [1:0] core_ready_history;
  logic       core_reset_held;

  always_ff @(posedge hclk) begin
    core_ready_history <= {core_ready_history[0], core_ready_sync};
  end

  assign core_reset_held = !core_ready_sync & (core_ready_history == 2'b00);

  // TRANSFER CONTROL
  // A registered hreadyout must already be low in the first data-phase cycle, so the transfer
  // decode of hsel, htrans[1] and hready is the one place where port pins feed logic before a flop.
  logic transfer_start;
  logic access_bad;
  logic launch;
  logic complete;
  logic core_wait_over;
  logic [1:0] reset_tail_q;

  assign transfer_start = hsel & htrans[1] & hready;
  assign access_bad = (hsize_q != 3'b010) | (haddr_q[1:0] != 2'b00);
  assign launch = (state_q == LAUNCH) & hrst_n & core_ready_sync & !bridge_req & !ack_sync & (reset_tail_q == 2'b00);
  assign complete = (state_q == WAIT_ACK) & ack_sync;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE,
      ERROR_SECOND: begin
        if (transfer_start) state_next = ACCEPT;
        else state_next = IDLE;
      end
      ACCEPT: begin
        if (access_bad) state_next = ERROR_FIRST;
        else state_next = LAUNCH;
      end
      LAUNCH: begin
        if (launch) state_next = WAIT_ACK;
        else if (!core_ready_sync & core_wait_over) state_next = ERROR_FIRST;
      end
      WAIT_ACK: begin
        if (ack_sync) begin
          if (result_error) state_next = ERROR_FIRST;
          else state_next = IDLE;
        end else if (core_reset_held & core_wait_over) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: state_next = ERROR_SECOND;
      default: state_next = IDLE;
    endcase
  end

  // A transfer that starts while the slave is held in reset, as the master's first transfer after hresetn
  // does, is held and served once the reset ends. The master drives IDLE while hresetn is low, so such a
  // transfer sees at most two more edges in reset. One that is still in reset at its third edge started in
  // reset and is dropped, and the state is forced to IDLE, which also gives it its power-up value. A transfer
  // sampled at the first reset edge began before the reset and is dropped at once.
  logic start_q;
  logic start_before_q;
  logic held_start;

  always_ff @(posedge hclk) begin
    start_q <= transfer_start & !hrst_n;
    start_before_q <= start_q & !hrst_n;
  end

  assign held_start = (transfer_start & reset_tail_q[0]) | start_q | start_before_q;

  // RESET TAIL
  // No request is raised in the first two cycles after the slave leaves reset. A request that the reset
  // dropped without its acknowledge may still be refused by the core then, and that refusal must not close
  // a new request.
  always_ff @(posedge hclk) begin
    reset_tail_q <= {reset_tail_q[0], !hrst_n};
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n & !held_start) begin
      state_q <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state_q <= state_next;
      hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  // CORE WAIT
  // Data-phase cycles of a transfer, stopped at 7, the end of cycle 8. From then on a core seen in reset ends
  // the transfer with ERROR. A raised request stays high until the core, once out of reset, refuses it.
  logic [2:0] core_wait_count;

  assign core_wait_over = (core_wait_count == 3'd7);

  always_ff @(posedge hclk) begin
    if ((state_q == ACCEPT) | (state_q == LAUNCH) | (state_q == WAIT_ACK)) begin
      if (!core_wait_over) core_wait_count <= core_wait_count + 3'd1;
    end else begin
      core_wait_count <= 3'd0;
    end
  end

  // HELD ACCESS
  // The address phase is gone after the first data-phase cycle, so it is kept here until launch.
  logic        held_clk;
  logic [13:0] held_addr;
  logic        held_write;

  clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (state_q == ACCEPT),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= haddr_q[15:2];
    held_write <= hwrite_q;
  end

  // BRIDGE REGISTERS
  // No reset, and loaded only while request and acknowledge are both low, so the core never
  // samples them while they change.
  logic bridge_clk;

  clock_gate u_bridge_gate (
    .clk         (hclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (bridge_clk)
  );

  always_ff @(posedge bridge_clk) begin
    bridge_addr <= held_addr;
    bridge_write <= held_write;
    bridge_wdata <= hwdata_q;
  end

  // The request falls only after the acknowledge has arrived, through an hclk reset too. Cutting it short
  // would let a late acknowledge of this request complete the next one. A reset of both domains drops it
  // (see above), which also gives it its first value after power-up.
  always_ff @(posedge hclk) begin
    if (ack_sync | (!hrst_n & core_reset_held)) bridge_req <= 1'b0;
    else if (launch) bridge_req <= 1'b1;
  end

  // READ DATA
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      ((complete & !bridge_write) | !hrst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!hrst_n) hrdata <= '0;
    else hrdata <= result_rdata;
  end

endmodule
