// Line FIFO between the encoder and the output sequencer, with clock-gated entries.
module output_line_fifo #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [64:0]              entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;

  // ENTRIES
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [64:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_last, push_data};
    end

    assign entry[k] = value;
  end

  // POINTERS AND LEVEL
  assign count_next = count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
      count <= count_next;
      ready <= count_next < (POINTER_WIDTH + 1)'(DEPTH);
      head_valid <= count_next != '0;
    end
  end

  assign {head_last, head_data} = entry[read_pointer];

endmodule
