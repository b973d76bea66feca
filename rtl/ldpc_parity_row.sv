// One row of 256 parity accumulators on its own gated clock.
module ldpc_parity_row #(
  parameter int ROTATORS = 2,
  parameter bit STAIRCASE = 0            // XOR the row below into this one instead of taking it
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          keep,        // hold own content, else start from zero
  input  logic                          shift,       // take the row below during the drain
  input  logic [ROTATORS-1:0]           select,
  input  logic [ROTATORS-1:0][255:0]    term,
  input  logic [255:0]                  row_below,
  output logic [255:0]                  row
);

  logic         row_clk;
  logic [255:0] held;
  logic [255:0] contribution;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // ROTATED TERM
  // At most one select is set, so the terms are ORed.
  always_comb begin
    contribution = '0;
    for (int r = 0; r < ROTATORS; r++) begin
      contribution = contribution | (term[r] & {256{select[r]}});
    end
  end

  if (STAIRCASE) begin : g_staircase
    assign held = (row & {256{keep}}) ^ (row_below & {256{shift}});
  end else begin : g_move
    assign held = (row & {256{keep}}) | (row_below & {256{shift}});
  end

  always_ff @(posedge row_clk) begin
    row <= held ^ contribution;
  end

endmodule
