// Frame-synchronous scrambler for x^58 + x^39 + 1, 64 sequence bits a word.
module output_scrambler (
  input  logic        clk,
  input  logic        seed,       // restart from the all-ones state
  input  logic        advance,    // the current keystream word was used
  output logic [63:0] keystream   // bit 63 carries the first sequence bit of the word
);

  // state[i] holds sequence bit s(64k + i) of the current word k
  logic [57:0]  state;
  logic [121:0] sequence_bits;

  assign sequence_bits[57:0] = state;

  for (genvar n = 58; n < 122; n++) begin : g_sequence
    assign sequence_bits[n] = sequence_bits[n - 39] ^ sequence_bits[n - 58];
  end

  for (genvar j = 0; j < 64; j++) begin : g_key
    assign keystream[63 - j] = sequence_bits[j];
  end

  always_ff @(posedge clk) begin
    if (seed) begin
      state <= '1;
    end else if (advance) begin
      state <= sequence_bits[121:64];
    end
  end

endmodule
