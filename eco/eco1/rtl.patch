--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -92,10 +92,12 @@
   logic access_bad;
   logic launch;
   logic complete;
+  logic core_wait_over;
+  logic [1:0] reset_tail_q;
 
   assign transfer_start = hsel & htrans[1] & hready;
-  assign access_bad = (hsize_q != 3'b010) | (haddr_q[1:0] != 2'b00) | !core_ready_sync;
-  assign launch = (state_q == LAUNCH) & hrst_n & core_ready_sync & !bridge_req & !ack_sync;
+  assign access_bad = (hsize_q != 3'b010) | (haddr_q[1:0] != 2'b00);
+  assign launch = (state_q == LAUNCH) & hrst_n & core_ready_sync & !bridge_req & !ack_sync & (reset_tail_q == 2'b00);
   assign complete = (state_q == WAIT_ACK) & ack_sync;
 
   always_comb begin
@@ -111,13 +113,15 @@
         else state_next = LAUNCH;
       end
       LAUNCH: begin
-        if (!core_ready_sync) state_next = ERROR_FIRST;
-        else if (launch) state_next = WAIT_ACK;
+        if (launch) state_next = WAIT_ACK;
+        else if (!core_ready_sync & core_wait_over) state_next = ERROR_FIRST;
       end
       WAIT_ACK: begin
         if (ack_sync) begin
           if (result_error) state_next = ERROR_FIRST;
           else state_next = IDLE;
+        end else if (core_reset_held & core_wait_over) begin
+          state_next = ERROR_FIRST;
         end
       end
       ERROR_FIRST: state_next = ERROR_SECOND;
@@ -125,22 +129,35 @@
     endcase
   end
 
-  // While the slave is held in reset a transfer is answered with ERROR. The master drives IDLE in reset,
-  // so this happens only in the last two cycles, when the reset synchronizer still holds the slave after
-  // the master has left reset. These cycles use only the pins, hrst_n and start_q, so no power-up value is needed.
+  // A transfer that starts while the slave is held in reset, as the master's first transfer after hresetn
+  // does, is held and served once the reset ends. The master drives IDLE while hresetn is low, so such a
+  // transfer sees at most two more edges in reset. One that is still in reset at its third edge started in
+  // reset and is dropped, and the state is forced to IDLE, which also gives it its power-up value. A transfer
+  // sampled at the first reset edge began before the reset and is dropped at once.
   logic start_q;
+  logic start_before_q;
+  logic held_start;
 
   always_ff @(posedge hclk) begin
     start_q <= transfer_start & !hrst_n;
+    start_before_q <= start_q & !hrst_n;
+  end
+
+  assign held_start = (transfer_start & reset_tail_q[0]) | start_q | start_before_q;
+
+  // RESET TAIL
+  // No request is raised in the first two cycles after the slave leaves reset. A request that the reset
+  // dropped without its acknowledge may still be refused by the core then, and that refusal must not close
+  // a new request.
+  always_ff @(posedge hclk) begin
+    reset_tail_q <= {reset_tail_q[0], !hrst_n};
   end
 
   always_ff @(posedge hclk) begin
-    if (!hrst_n) begin
-      if (transfer_start) state_q <= ERROR_FIRST;
-      else if (start_q) state_q <= ERROR_SECOND;
-      else state_q <= IDLE;
-      hreadyout <= !transfer_start;
-      hresp <= transfer_start | start_q;
+    if (!hrst_n & !held_start) begin
+      state_q <= IDLE;
+      hreadyout <= 1'b1;
+      hresp <= 1'b0;
     end else begin
       state_q <= state_next;
       hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
@@ -148,6 +165,21 @@
     end
   end
 
+  // CORE WAIT
+  // Data-phase cycles of a transfer, stopped at 7, the end of cycle 8. From then on a core seen in reset ends
+  // the transfer with ERROR. A raised request stays high until the core, once out of reset, refuses it.
+  logic [2:0] core_wait_count;
+
+  assign core_wait_over = (core_wait_count == 3'd7);
+
+  always_ff @(posedge hclk) begin
+    if ((state_q == ACCEPT) | (state_q == LAUNCH) | (state_q == WAIT_ACK)) begin
+      if (!core_wait_over) core_wait_count <= core_wait_count + 3'd1;
+    end else begin
+      core_wait_count <= 3'd0;
+    end
+  end
+
   // HELD ACCESS
   // The address phase is gone after the first data-phase cycle, so it is kept here until launch.
   logic        held_clk;
