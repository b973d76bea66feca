// Wrapper of the 128x64 register-file macro, both ports on one clock.
module sram_rf_128x64 (
  input  logic        clk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wdata_in  (wdata_in),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .rdata_out (rdata_out)
  );

endmodule
