// Behavioural model of the 64 x 64 register file macro with one write and one read port.
module fakeregfile_64x64 (
  wclk,
  waddr_in,
  wen_in,
  wdata_in,
  wmask_in,
  rclk,
  raddr_in,
  ren_in,
  rdata_out
);

  input         wclk;
  input  [5:0]  waddr_in;
  input         wen_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  input         rclk;
  input  [5:0]  raddr_in;
  input         ren_in;
  output [63:0] rdata_out;

  reg [63:0] mem [0:63];
  reg [63:0] rdata_out;

  // Masked write, a set mask bit takes the new data bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, output held while not enabled
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
