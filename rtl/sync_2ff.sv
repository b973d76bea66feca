// Two-flop synchronizer for a single-bit level.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= d;
      second_q <= first_q;
    end
  end

  assign q = second_q;

endmodule
