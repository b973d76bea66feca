// Runs the netlist from unknown state through reset and a first register access, watching the control outputs.
`timescale 1ns/1ps
module four_state_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int ACCESS_TIMEOUT = 200;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic         hwrite = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;
  logic [7:0]   xgem_ready;
  logic [143:0] tbus_out;
  logic [63:0]  phy_data;
  logic         phy_valid;
  logic         phy_burst_en;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Single slave, so the bus ready is the slave's own
  penichel_utc dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .core_rst_n   (core_rst_n),
    .hresetn      (hresetn),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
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
    .hsel         (hsel),
    .hwrite       (hwrite),
    .hready       (hreadyout),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  // CONTROL OUTPUT MONITOR
  // Sampled on the falling edge of each clock once both resets have been released.
  bit watching = 1'b0;
  int unknown_core = 0;
  int unknown_hclk = 0;
  string first_unknown = "";

  function automatic void note(string name, bit unknown, string value);
    if (unknown && first_unknown == "") begin
      first_unknown = $sformatf("%s = %s at %0t ps", name, value, $time);
      $display("four_state: first unknown control output: %s", first_unknown);
    end
  endfunction

  always @(negedge core_clk) begin
    if (watching && $isunknown({xgem_ready, phy_valid, phy_burst_en})) begin
      unknown_core++;
      note("xgem_ready", $isunknown(xgem_ready), $sformatf("%b", xgem_ready));
      note("phy_valid", $isunknown(phy_valid), $sformatf("%b", phy_valid));
      note("phy_burst_en", $isunknown(phy_burst_en), $sformatf("%b", phy_burst_en));
    end
  end

  always @(negedge hclk) begin
    if (watching && $isunknown({hreadyout, hresp})) begin
      unknown_hclk++;
      note("hreadyout", $isunknown(hreadyout), $sformatf("%b", hreadyout));
      note("hresp", $isunknown(hresp), $sformatf("%b", hresp));
    end
  end

  // AHB-LITE ACCESS
  // Address phase from one falling edge of hclk, then the data phase until hreadyout is high.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output bit done);
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    haddr = address;
    done = 1'b0;
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(posedge hclk);
      waited++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (waited < ACCESS_TIMEOUT) begin
      @(posedge hclk);
      waited++;
      if (hreadyout === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    read_data = hrdata;
    error = hresp;
  endtask

  initial begin
    logic [31:0] read_data;
    logic        error;
    bit          write_done;
    bit          read_done;

    // RESET
    // Both resets are held from time zero, so every register starts unknown.
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    watching = 1'b1;
    repeat (20) @(posedge hclk);

    // FIRST ACCESSES
    access(1'b1, 16'h0008, 32'h0000_0155, read_data, error, write_done);
    $display("four_state: write ONU_ID %s, hresp %b", write_done ? "completed" : "did not complete", error);
    access(1'b0, 16'h0000, 32'd0, read_data, error, read_done);
    $display("four_state: read ID %s, hrdata %h, hresp %b", read_done ? "completed" : "did not complete", read_data, error);
    repeat (20) @(posedge hclk);

    // VERDICT
    if (unknown_core != 0 || unknown_hclk != 0 || !write_done || !read_done) begin
      $display("FAIL four_state: control outputs unknown in %0d core and %0d hclk cycles after reset, accesses %s; first: %s",
               unknown_core, unknown_hclk, (write_done && read_done) ? "completed" : "did not complete",
               first_unknown == "" ? "none" : first_unknown);
      $fatal(1);
    end
    $display("PASS four_state: xgem_ready, phy_valid, phy_burst_en, hreadyout and hresp known in every cycle after reset and through two register accesses");
    $finish;
  end

  // Watchdog
  initial begin
    #(HCLK_PERIOD * 2000);
    $display("FAIL four_state: watchdog after 2000 hclk cycles");
    $fatal(1);
  end

endmodule
