// Write side of one queue: gather word, slot register and macro port registers.
module prefetch_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_phase_next,  // the coming cycle is a write cycle
  input  logic [63:0]  word,
  input  logic         gather_load,
  input  logic         slot_load,
  input  logic         pad,
  input  logic         read_issue,
  input  logic [7:0]   read_slot,
  output logic         write_issue,
  output logic [8:0]   write_slot,        // next slot to write, with lap bit
  output logic [127:0] read_word
);

  logic         gather_clk;
  logic         slot_clk;
  logic [63:0]  gather_word;
  logic [127:0] slot_word_n;                     // held inverted
  logic         slot_pending;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;

  // GATHER REGISTER
  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_load),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_word <= word;
  end

  // SLOT REGISTER
  // The slot is held inverted. The kit's flops have only an inverted output, so the macro
  // data pins then take it without an inverter on each of the 128 bits.
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_word_n[63:0] <= ~gather_word;
    slot_word_n[127:64] <= pad ? 64'hFFFF_FFFF_FFFF_FFFF : ~word;  // a pad writes zeros
  end

  // WRITE SCHEDULE
  // A slot that completes before a read cycle waits one cycle in the slot register. The next
  // slot of this queue completes two cycles later at the earliest, so one pending flag is enough.
  assign write_issue = write_phase_next & (slot_load | slot_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
      write_slot <= 9'd0;
    end else begin
      slot_pending <= (slot_load | slot_pending) & !write_issue;
      if (write_issue)
        write_slot <= write_slot + 9'd1;
    end
  end

  // MACRO PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= write_issue | read_issue;
      macro_we <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= write_phase_next ? write_slot[7:0] : read_slot;
  end

  sram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (~slot_word_n),
    .rd_out  (read_word)
  );

endmodule
