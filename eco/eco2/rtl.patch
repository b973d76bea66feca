diff -ruN a/rtl/ahb_register_file.sv b/rtl/ahb_register_file.sv
--- a/rtl/ahb_register_file.sv
+++ b/rtl/ahb_register_file.sv
@@ -20,6 +20,7 @@
   // CONFIGURATION
   output logic         cfg_engine_en,
   output logic         cfg_encoder_en,
+  output logic         cfg_tx_disable_next,
   output logic [9:0]   cfg_onu_id,
   output logic [16:0]  cfg_eqd,
   output logic         cfg_eqd_write,
@@ -384,24 +385,44 @@
   assign pat_wr_data = command_wdata;
 
   // READ DATA
+  logic [31:0] read_data;
+
   always_comb begin
-    command_rdata = '0;
-    if (decoded_register[ID]) command_rdata |= BLOCK_ID;
-    if (decoded_register[CTRL]) command_rdata |= {30'd0, cfg_encoder_en, cfg_engine_en};
-    if (decoded_register[ONU_ID]) command_rdata |= {22'd0, cfg_onu_id};
-    if (decoded_register[EQD]) command_rdata |= {15'd0, cfg_eqd};
-    if (decoded_register[STATUS]) command_rdata |= {8'd0, raw_frame_q, frame_q, 7'd0, locked_q};
-    if (decoded_register[QMAP_LO]) command_rdata |= cfg_qmap[31:0];
-    if (decoded_register[QMAP_HI]) command_rdata |= cfg_qmap[63:32];
-    if (decoded_register[QEN]) command_rdata |= {24'd0, cfg_qen};
-    if (decoded_register[PLOAM_READY]) command_rdata |= {24'd0, cfg_ploam_ready};
-    if (decoded_register[BM_MAX_WEIGHT]) command_rdata |= MAX_WEIGHT;
+    read_data = '0;
+    if (decoded_register[ID]) read_data |= BLOCK_ID;
+    if (decoded_register[CTRL]) read_data |= {30'd0, cfg_encoder_en, cfg_engine_en};
+    if (decoded_register[ONU_ID]) read_data |= {22'd0, cfg_onu_id};
+    if (decoded_register[EQD]) read_data |= {15'd0, cfg_eqd};
+    if (decoded_register[STATUS]) read_data |= {8'd0, raw_frame_q, frame_q, 7'd0, locked_q};
+    if (decoded_register[QMAP_LO]) read_data |= cfg_qmap[31:0];
+    if (decoded_register[QMAP_HI]) read_data |= cfg_qmap[63:32];
+    if (decoded_register[QEN]) read_data |= {24'd0, cfg_qen};
+    if (decoded_register[PLOAM_READY]) read_data |= {24'd0, cfg_ploam_ready};
+    if (decoded_register[BM_MAX_WEIGHT]) read_data |= MAX_WEIGHT;
     for (int i = 0; i < COUNTERS; i++) begin
-      if (decoded_counter[i]) command_rdata |= {16'd0, counter[16 * i +: 16]};
+      if (decoded_counter[i]) read_data |= {16'd0, counter[16 * i +: 16]};
     end
     for (int p = 0; p < PROFILES; p++) begin
-      if (decoded_profile[p]) command_rdata |= {8'd0, cfg_profile[24 * p +: 24]};
+      if (decoded_profile[p]) read_data |= {8'd0, cfg_profile[24 * p +: 24]};
     end
   end
 
+  // TRANSMITTER DISABLE
+  // A module of its own in the metal-only change: its ports are the points where the spare cells join
+  // the release 1.3 netlist.
+  logic tx_disable_rdata;
+
+  tx_disable_register u_tx_disable (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .write     (write_ok & decoded_register[CTRL]),
+    .wdata     (command_wdata[2]),
+    .read      (decoded_register[CTRL]),
+    .rdata_in  (read_data[2]),
+    .q_next    (cfg_tx_disable_next),
+    .rdata_out (tx_disable_rdata)
+  );
+
+  assign command_rdata = {read_data[31:3], tx_disable_rdata, read_data[1:0]};
+
 endmodule
diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -23,6 +23,7 @@
   // CONFIGURATION
   output logic         cfg_engine_en,
   output logic         cfg_encoder_en,
+  output logic         cfg_tx_disable_next,
   output logic [9:0]   cfg_onu_id,
   output logic [16:0]  cfg_eqd,
   output logic         cfg_eqd_write,
@@ -137,6 +138,7 @@
     .command_rdata        (command_rdata),
     .cfg_engine_en        (cfg_engine_en),
     .cfg_encoder_en       (cfg_encoder_en),
+    .cfg_tx_disable_next  (cfg_tx_disable_next),
     .cfg_onu_id           (cfg_onu_id),
     .cfg_eqd              (cfg_eqd),
     .cfg_eqd_write        (cfg_eqd_write),
diff -ruN a/rtl/output_silence.sv b/rtl/output_silence.sv
--- a/rtl/output_silence.sv
+++ b/rtl/output_silence.sv
@@ -0,0 +1,21 @@
+// Line silence for the transmitter disable bit.
+module output_silence (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic tx_disable_next,   // value that CTRL[2] takes at the next edge
+  input  logic start,             // a burst's first word follows in the next cycle
+  output logic silence
+);
+
+  // Silence is a register of its own, loaded with the bit's next value, so that it rises with the bit
+  // and the PHY registers' inputs see one gate behind a flop. It holds to the end of the burst under
+  // way and is dropped where a burst starts, so in the cycle of a burst's first word the bit alone
+  // decides and a clear never resumes a burst midway.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      silence <= 1'b0;
+    else
+      silence <= tx_disable_next | (silence & !start);
+  end
+
+endmodule
diff -ruN a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -25,6 +25,7 @@
   output logic [63:0]  phy_data,
   output logic         phy_valid,
   output logic         phy_burst_en,
+  input  logic         tx_disable_next,
   output logic         line_busy,
 
   output logic         ev_line_underrun,
@@ -306,6 +307,20 @@
     end
   end
 
+  // TRANSMITTER DISABLE
+  // Only the PHY registers' inputs change, so the sequencer, the counters' events and line_busy run
+  // as in release 1.3. The module is kept whole in the metal-only change: its ports are the points
+  // where the spare cells join the release 1.3 netlist.
+  logic silence;
+
+  output_silence u_silence (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .tx_disable_next (tx_disable_next),
+    .start           (start),
+    .silence         (silence)
+  );
+
   // PHY REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -315,9 +330,9 @@
       ev_line_underrun <= 1'b0;
       ev_burst_sent <= 1'b0;
     end else begin
-      phy_data <= send ? word_next : '0;
-      phy_valid <= send;
-      phy_burst_en <= active;
+      phy_data <= (send && !silence) ? word_next : '0;
+      phy_valid <= send && !silence;
+      phy_burst_en <= active && !silence;
       ev_line_underrun <= underrun;
       ev_burst_sent <= finish;
     end
diff -ruN a/rtl/penichel_utc.sv b/rtl/penichel_utc.sv
--- a/rtl/penichel_utc.sv
+++ b/rtl/penichel_utc.sv
@@ -70,6 +70,7 @@
   // CONFIGURATION
   logic         cfg_engine_en;
   logic         cfg_encoder_en;
+  logic         cfg_tx_disable_next;
   logic [9:0]   cfg_onu_id;
   logic [16:0]  cfg_eqd;
   logic         cfg_eqd_write;
@@ -162,6 +163,7 @@
     .hrdata               (hrdata),
     .cfg_engine_en        (cfg_engine_en),
     .cfg_encoder_en       (cfg_encoder_en),
+    .cfg_tx_disable_next  (cfg_tx_disable_next),
     .cfg_onu_id           (cfg_onu_id),
     .cfg_eqd              (cfg_eqd),
     .cfg_eqd_write        (cfg_eqd_write),
@@ -335,6 +337,7 @@
     .phy_data         (phy_data),
     .phy_valid        (phy_valid),
     .phy_burst_en     (phy_burst_en),
+    .tx_disable_next  (cfg_tx_disable_next),
     .line_busy        (line_busy),
     .ev_line_underrun (ev_line_underrun),
     .ev_burst_sent    (ev_burst_sent)
diff -ruN a/rtl/tx_disable_register.sv b/rtl/tx_disable_register.sv
--- a/rtl/tx_disable_register.sv
+++ b/rtl/tx_disable_register.sv
@@ -0,0 +1,26 @@
+// Transmitter disable bit of CTRL with its read-back.
+module tx_disable_register (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic write,
+  input  logic wdata,
+  input  logic read,
+  input  logic rdata_in,      // read data bit 2 of the other registers
+  output logic q_next,        // value that the bit takes at the next edge, reset aside
+  output logic rdata_out
+);
+
+  logic q;
+
+  assign q_next = write ? wdata : q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      q <= 1'b0;
+    else
+      q <= q_next;
+  end
+
+  assign rdata_out = rdata_in | (read & q);
+
+endmodule
