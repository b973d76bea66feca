// Circulant rotator: bit k of the result is bit (k + shift) mod 256 of the block.
module ldpc_rotator (
  input  logic [255:0] block,
  input  logic [7:0]   shift,
  output logic [255:0] rotated
);

  logic [8:0][255:0] stage;

  assign stage[0] = block;

  // LOG SHIFTER
  for (genvar m = 0; m < 8; m++) begin : g_stage
    localparam int STEP = 1 << m;
    assign stage[m+1] = shift[m] ? {stage[m][STEP-1:0], stage[m][255:STEP]} : stage[m];
  end

  assign rotated = stage[8];

endmodule
