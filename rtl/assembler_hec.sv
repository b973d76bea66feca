// Header error control over the 51 protected bits of an XGEM or FS header.
module assembler_hec (
  input  logic [50:0] data,
  output logic [12:0] hec
);

  // g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 without its leading term
  localparam logic [11:0] GENERATOR = 12'h539;

  logic [11:0] remainder;

  // Remainder of data(x) * x^12 mod g(x), bit 50 highest
  always_comb begin
    remainder = '0;
    for (int i = 50; i >= 0; i--) begin
      if (data[i] ^ remainder[11]) begin
        remainder = {remainder[10:0], 1'b0} ^ GENERATOR;
      end else begin
        remainder = {remainder[10:0], 1'b0};
      end
    end
  end

  // Even parity over the data and the remainder
  assign hec = {remainder, ^{data, remainder}};

endmodule
