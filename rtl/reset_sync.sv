// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_q;
  logic second_q;

  // These two flops are the only ones with an asynchronous clear, so they stay off the scan chains
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  assign rst_n = second_q | test_mode;

endmodule
