// Decoder bus carried from the east edge to the west edge in three cycles.
module through_bus (
  input  logic         clk,
  input  logic [143:0] tbus_in,
  output logic [143:0] tbus_out
);

  logic [143:0] east_q;
  logic [143:0] middle_q;
  logic [143:0] west_q;

  always_ff @(posedge clk) begin
    east_q <= tbus_in;
    middle_q <= east_q;
    west_q <= middle_q;
  end

  assign tbus_out = west_q;

endmodule
