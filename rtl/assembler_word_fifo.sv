// Word queue between the burst pipeline and the encoder port.
module assembler_word_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [WIDTH-1:0]         entries [DEPTH];

  // ENTRIES
  // Each entry has its own clock gate, so the storage needs no load multiplexers.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  assign head_valid = count != 0;

  // Head read, written out so that no pointer value reads past the last entry
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i))
        head_data = entries[i];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

endmodule
