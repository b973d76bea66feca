// Show-ahead slot FIFO of the read side.
module prefetch_fifo #(
  parameter int ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_low,    // the low word of the slot is wanted
  input  logic         pop,
  output logic         head_valid,
  output logic [63:0]  head_data,
  output logic         dequeue
);

  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [127:0]           entry_data [ENTRIES];
  logic [ENTRIES-1:0]     entry_low;
  logic [ENTRIES-1:0]     write_pointer;          // one-hot
  logic [ENTRIES-1:0]     read_pointer;           // one-hot
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [127:0]           head_entry;
  logic                   head_low;
  logic                   low_taken;
  logic                   take_low;
  logic                   take;

  // ENTRIES
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_register;
    logic         entry_low_register;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid & write_pointer[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= write_data;
      entry_low_register <= write_low;
    end

    assign entry_data[k] = entry_register;
    assign entry_low[k] = entry_low_register;
  end

  // HEAD WORD
  always_comb begin
    head_entry = '0;
    head_low = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      head_entry = head_entry | ({128{read_pointer[k]}} & entry_data[k]);
      head_low = head_low | (read_pointer[k] & entry_low[k]);
    end
  end

  assign take_low = head_low & !low_taken;
  assign head_data = take_low ? head_entry[63:0] : head_entry[127:64];
  assign take = pop & head_valid;
  assign dequeue = take & !take_low;
  assign count_next = count + COUNT_WIDTH'(write_valid) - COUNT_WIDTH'(dequeue);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      count <= '0;
      low_taken <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      if (dequeue)
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      count <= count_next;
      if (take)
        low_taken <= take_low;
      head_valid <= count_next != '0;
    end
  end

endmodule
