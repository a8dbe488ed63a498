--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -67,6 +67,7 @@
   logic               final_slot;
   logic               accept;
   logic               last_accept;
+  logic               drop_q;
 
   logic [NUM_BANKS-1:0] room_q;
   logic                 room_all_q;
@@ -89,8 +90,10 @@
   logic [31:0]                cycle_q;
 
   // Pin handshake
+  // Beats that arrive while an overrun's tail is dropped are taken from the pins and go no further: they count no
+  // token, open no batch and enter no register (functional ECO 2).
   assign final_slot = half_q & (&token_q);
-  assign accept = s_axis_tvalid & ready_q;
+  assign accept = s_axis_tvalid & ~drop_q & ready_q;
   assign last_accept = accept & (s_axis_tlast | final_slot);
 
   // Batch state
@@ -138,6 +141,21 @@
 
   assign input_busy = state_q != BATCH_IDLE;
 
+  // Overrun tail (functional ECO 2)
+  // After an overrun (ERR_OVERLONG), every beat taken from the pins up to and including the next beat with tlast is
+  // dropped, so the batch after it starts in step with the sender. The drop starts with the error pulse, two edges
+  // after the overrun beat; tready is low from the edge after that beat until the batch's heaps are free, so no beat
+  // is taken in between. A core reset ends the drop.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_q <= 1'b0;
+    end else if (err_overlong) begin
+      drop_q <= 1'b1;
+    end else if (s_axis_tvalid & ready_q & s_axis_tlast) begin
+      drop_q <= 1'b0;
+    end
+  end
+
   // Token and half counters
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -33,7 +33,7 @@
   output logic [31:0]        cycle_now
 );
 
-  localparam logic [REG_DW-1:0] ID_VALUE = {16'h4543, 4'h0, 4'(NUM_BANKS), 8'h01};
+  localparam logic [REG_DW-1:0] ID_VALUE = {16'h4543, 4'h0, 4'(NUM_BANKS), 8'h02};
 
   // Word addresses
   localparam logic [5:0] ADDR_ID = 6'h00;
