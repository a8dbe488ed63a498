--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -2,11 +2,15 @@
 // four-phase level handshake carries it to the register file in clk_core, and answer with a one-cycle
 // acknowledge once the synchronized xfer_ack rises. The port only starts a transfer while the core side
 // of the handshake reads idle, which also covers a transfer dropped by our own reset.
+// A core reset withdraws an acknowledge that it may have undone: reg_ack falls with the reset at once, the
+// synchronized xfer_ack is not taken until the reset has ended, and an acknowledge shown in the cycle of the
+// reset or the one before re-arms the port, so the request that the requester still holds is carried out again.
 module reg_port
   import rosetown_pkg::*;
 (
   input  logic              clk,
   input  logic              rst,
+  input  logic              core_rst,
 
   input  logic              reg_req,
   input  logic              reg_we,
@@ -35,6 +39,9 @@
   logic        armed_q;
   logic        ack_pulse_q;
   logic        ack_sync;
+  logic        core_seen_q;
+  logic        ack_prev_q;
+  logic        withdraw;
   logic        start;
   logic        done;
 
@@ -48,7 +55,7 @@
   );
 
   assign start = (state_q == PORT_IDLE) & reg_req & armed_q;
-  assign done = (state_q == PORT_REQUEST) & ack_sync;
+  assign done = (state_q == PORT_REQUEST) & ack_sync & ~core_seen_q;
 
   // Handshake state
   // The synchronizer resets to 0 with us, so after a reset we let it refill from the real xfer_ack
@@ -74,7 +81,7 @@
           end
         end
         PORT_REQUEST: begin
-          if (ack_sync) begin
+          if (done) begin
             state_q <= PORT_RELEASE;
             xfer_req <= 1'b0;
           end
@@ -105,11 +112,23 @@
       armed_q <= 1'b1;
     end else if (done) begin
       armed_q <= 1'b0;
-    end else if (!reg_req) begin
+    end else if (!reg_req || withdraw) begin
       armed_q <= 1'b1;
     end
   end
 
+  // Core reset
+  // core_rst rises at any time, so one flop samples it for all the logic above, which then sees one value at
+  // each edge. An acknowledge shown at the last edge or the one before while the core reset was seen is
+  // withdrawn: reg_ack was already held low by the reset, and re-arming lets the request that is still held run
+  // again once the core reset has ended.
+  always_ff @(posedge clk) begin
+    core_seen_q <= core_rst;
+    ack_prev_q <= ack_pulse_q;
+  end
+
+  assign withdraw = core_seen_q & (ack_pulse_q | ack_prev_q);
+
   // Acknowledge and read data
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -125,6 +144,6 @@
     end
   end
 
-  assign reg_ack = ack_pulse_q & ~rst;
+  assign reg_ack = ack_pulse_q & ~rst & ~core_rst;
 
 endmodule
--- a/rtl/rosetown_ecr.sv
+++ b/rtl/rosetown_ecr.sv
@@ -39,6 +39,7 @@
   // Resets and test enable
   logic rst_core;
   logic rst_reg;
+  logic rst_core_reg;
   logic test_en;
 
   reset_sync u_core_reset (
@@ -55,6 +56,14 @@
     .rst       (rst_reg)
   );
 
+  // The core reset as the register port sees it: asserted with rst_core_n, released on clk_reg
+  reset_sync u_core_reset_reg (
+    .clk       (clk_reg),
+    .rst_n     (rst_core_n),
+    .scan_mode (scan_mode),
+    .rst       (rst_core_reg)
+  );
+
   assign test_en = scan_en | scan_mode;
 
   // The chains are stitched in the layout
@@ -79,6 +88,7 @@
   reg_port u_reg_port (
     .clk        (clk_reg),
     .rst        (rst_reg),
+    .core_rst   (rst_core_reg),
     .reg_req    (reg_req),
     .reg_we     (reg_we),
     .reg_addr   (reg_addr),
