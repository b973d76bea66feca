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

  // TRANSFER CONTROL
  // A registered hreadyout must already be low in the first data-phase cycle, so the transfer
  // decode of hsel, htrans[1] and hready is the one place where port pins feed logic before a flop.
  logic transfer_start;
  logic access_bad;
  logic launch;
  logic complete;

  assign transfer_start = hsel & htrans[1] & hready;
  assign access_bad = (hsize_q != 3'b010) | (haddr_q[1:0] != 2'b00) | !core_ready_sync;
  assign launch = (state_q == LAUNCH) & hrst_n & core_ready_sync & !bridge_req & !ack_sync;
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
        if (!core_ready_sync) state_next = ERROR_FIRST;
        else if (launch) state_next = WAIT_ACK;
      end
      WAIT_ACK: begin
        if (ack_sync) begin
          if (result_error) state_next = ERROR_FIRST;
          else state_next = IDLE;
        end
      end
      ERROR_FIRST: state_next = ERROR_SECOND;
      default: state_next = IDLE;
    endcase
  end

  // While the slave is held in reset a transfer is answered with ERROR. The master drives IDLE in reset,
  // so this happens only in the last two cycles, when the reset synchronizer still holds the slave after
  // the master has left reset. These cycles use only the pins, hrst_n and start_q, so no power-up value is needed.
  logic start_q;

  always_ff @(posedge hclk) begin
    start_q <= transfer_start & !hrst_n;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      if (transfer_start) state_q <= ERROR_FIRST;
      else if (start_q) state_q <= ERROR_SECOND;
      else state_q <= IDLE;
      hreadyout <= !transfer_start;
      hresp <= transfer_start | start_q;
    end else begin
      state_q <= state_next;
      hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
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

  // The request falls only after the acknowledge has arrived, in reset too. Cutting it short
  // would let a late acknowledge of this request complete the next one.
  always_ff @(posedge hclk) begin
    if (ack_sync) bridge_req <= 1'b0;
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
