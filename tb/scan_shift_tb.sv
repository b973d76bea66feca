// Shifts a random pattern through every scan chain of the netlist and checks what comes out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [7:0]   xgem_ready;
  logic [143:0] tbus_out;
  logic [63:0]  phy_data;
  logic         phy_valid;
  logic         phy_burst_en;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // Both clocks in phase at 100 MHz, as in shift mode
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) hclk = ~hclk;

  penichel_utc dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .core_rst_n   (1'b1),
    .hresetn      (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .xgem_valid   (1'b0),
    .xgem_data    (64'd0),
    .xgem_side    (5'd0),
    .xgem_ready   (xgem_ready),
    .tbus_out     (tbus_out),
    .tbus_in      (144'd0),
    .phy_data     (phy_data),
    .phy_valid    (phy_valid),
    .phy_burst_en (phy_burst_en),
    .bwm_valid    (1'b0),
    .bwm_index    (8'd0),
    .bwm_record   (64'd0),
    .bwm_last     (1'b0),
    .rpt_valid    (1'b0),
    .rpt_index    (8'd0),
    .rpt_data     (32'd0),
    .rng_strobe   (1'b0),
    .hsel         (1'b0),
    .hwrite       (1'b0),
    .hready       (1'b1),
    .haddr        (16'd0),
    .htrans       (2'd0),
    .hsize        (3'd0),
    .hwdata       (32'd0),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int shortest;
  int cycles;

  initial begin
    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain]) ||
          length[chain] < 1) begin
        $display("FAIL scan_shift: no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end

    // SHIFT
    // Inputs change on the falling edge and outputs are sampled just before the rising edge.
    // After as many shifts as a chain has flops, its output repeats the input of that many
    // cycles ago, inverted where the chain has an odd number of inversions.
    cycles = 2 * longest + 64;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int depth;
        depth = cycle - length[chain];
        if (depth >= 0) begin
          logic expected;
          expected = pattern[chain][depth] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // VERDICT
    begin
      int failed;
      int bits;
      failed = 0;
      bits = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits += checked[chain];
        if (errors[chain] != 0 || checked[chain] < length[chain]) begin
          $display("scan_shift: chain %0d, %0d flops: %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
          failed++;
        end
      end
      if (failed != 0) begin
        $display("FAIL scan_shift: %0d of %0d chains shift wrong bits", failed, CHAINS);
        $fatal(1);
      end
      $display("PASS scan_shift: %0d chains, %0d to %0d flops, %0d bits checked after %0d shifts",
               CHAINS, shortest, longest, bits, cycles);
      $finish;
    end
  end

  // Watchdog
  initial begin
    #(PERIOD * 10000);
    $display("FAIL scan_shift: watchdog after 10000 cycles");
    $fatal(1);
  end

endmodule
