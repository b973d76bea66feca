// Core half of the register bridge: request capture, acknowledge and result.
module bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE HCLK SIDE
  input  logic        bridge_req,
  input  logic [13:0] bridge_addr,
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] result_rdata,
  output logic        result_error,

  // TO THE REGISTER FILE
  output logic        command_valid,      // one cycle, command fields stable from here to the next request
  output logic [13:0] command_addr,
  output logic        command_write,
  output logic [31:0] command_wdata,
  input  logic        command_done,
  input  logic        command_error,
  input  logic [31:0] command_rdata
);

  // REQUEST SYNCHRONIZER
  // Not reset, so that a request already high when the core leaves reset is seen as high at once.
  logic req_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bridge_req),
    .q     (req_sync)
  );

  // HANDSHAKE
  // armed is set only by a low request after reset, so a request that was high through the reset
  // is answered with an error and never executed.
  logic armed;
  logic busy;
  logic capture;
  logic refuse;

  assign capture = req_sync & !bridge_ack & !busy & armed;
  assign refuse = req_sync & !bridge_ack & !busy & !armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      if (!req_sync) armed <= 1'b1;
      command_valid <= capture;
      if (capture) busy <= 1'b1;
      else if (command_done) busy <= 1'b0;
    end
  end

  // The acknowledge has no reset. Once raised for an access that was carried out, it stays high
  // through a core reset until the request falls, so that access always ends with OKAY.
  always_ff @(posedge clk) begin
    if (rst_n & (command_done | refuse)) bridge_ack <= 1'b1;
    else if (!req_sync) bridge_ack <= 1'b0;
  end

  // COMMAND REGISTERS
  // Loaded from the hclk registers only on a synchronized request, which holds them still.
  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_addr <= bridge_addr;
    command_write <= bridge_write;
    command_wdata <= bridge_wdata;
  end

  // RESULT REGISTERS
  // Not reset: they hold still from the acknowledge until the hclk side has taken them.
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (rst_n & (command_done | refuse)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_rdata <= refuse ? 32'd0 : command_rdata;
    result_error <= refuse | command_error;
  end

endmodule
