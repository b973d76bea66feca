// Behavioural model of the 256 x 32 single-port memory macro.
module fakeram7_256x32 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [31:0] wd_in;
  output [31:0] rd_out;

  reg [31:0] mem [0:255];
  reg [31:0] rd_out;

  // A write replaces the word and leaves the read register as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
