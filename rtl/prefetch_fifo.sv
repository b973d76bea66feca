// Show-ahead slot FIFO of one queue's read head.
module prefetch_fifo #(
  parameter int ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,  // the macro output holds a slot of this queue
  input  logic [127:0] write_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [63:0]  head_data,
  output logic         dequeue
);

  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [127:0]           entry_data [ENTRIES];
  logic [ENTRIES-1:0]     write_pointer;          // one-hot
  logic [ENTRIES-1:0]     read_pointer;           // one-hot
  logic [ENTRIES-1:0]     read_pointer_next;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   low_taken;
  logic                   low_taken_next;
  logic                   take;
  logic [2*ENTRIES-1:0]   head_select;            // one-hot word of the head, low half of entry k at 2k

  // ENTRIES
  // The entries take the macro output directly and stand by the macro pins. They hold data only.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_register;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid & write_pointer[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= write_data;
    end

    assign entry_data[k] = entry_register;
  end

  // HEAD WORD
  // The word choice comes from its own register, loaded from the next state, so that the pop
  // reaches the entries only through a register and the head word leaves them from registers.
  always_comb begin
    head_data = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      head_data = head_data | ({64{head_select[2*k]}} & entry_data[k][63:0]);
      head_data = head_data | ({64{head_select[2*k+1]}} & entry_data[k][127:64]);
    end
  end

  // NEXT STATE
  // Every slot is read whole, so the low word goes first and the slot leaves with its high word.
  assign take = pop & head_valid;
  assign dequeue = take & low_taken;
  assign read_pointer_next = dequeue ? {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]} : read_pointer;
  assign low_taken_next = take ? !low_taken : low_taken;
  assign count_next = count + COUNT_WIDTH'(write_valid) - COUNT_WIDTH'(dequeue);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      count <= '0;
      low_taken <= 1'b0;
      head_valid <= 1'b0;
      head_select <= (2*ENTRIES)'(1);
    end else begin
      if (write_valid)
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      read_pointer <= read_pointer_next;
      count <= count_next;
      low_taken <= low_taken_next;
      head_valid <= count_next != '0;
      for (int k = 0; k < ENTRIES; k++) begin
        head_select[2*k] <= read_pointer_next[k] & !low_taken_next;
        head_select[2*k+1] <= read_pointer_next[k] & low_taken_next;
      end
    end
  end

endmodule
