--- a/rtl/rosetown_ecr.sv
+++ b/rtl/rosetown_ecr.sv
@@ -79,6 +79,8 @@
   logic [REG_DW-1:0]          xfer_wdata;
   logic                       xfer_ack;
   logic [REG_DW-1:0]          xfer_rdata;
+  logic                       port_xfer_req;
+  logic                       core_xfer_ack;
 
   logic [CAP_W-1:0]           cfg_capacity;
   logic [GLOBAL_EXPERT_W-1:0] cfg_expert_base;
@@ -95,7 +97,7 @@
     .reg_wdata  (reg_wdata),
     .reg_ack    (reg_ack),
     .reg_rdata  (reg_rdata),
-    .xfer_req   (xfer_req),
+    .xfer_req   (port_xfer_req),
     .xfer_we    (xfer_we),
     .xfer_addr  (xfer_addr),
     .xfer_wdata (xfer_wdata),
@@ -103,6 +105,13 @@
     .xfer_rdata (xfer_rdata)
   );
 
+  // The handshake's request and acknowledge leave their clock domains through these gates, which take each low as
+  // soon as its own domain's reset asserts, before the reset reaches the flop at the next edge of its clock: a
+  // domain in reset sends no request or acknowledge to the other one. Address, data and direction are only read
+  // behind the synchronized request or acknowledge.
+  assign xfer_req = port_xfer_req & ~rst_reg;
+  assign xfer_ack = core_xfer_ack & ~rst_core;
+
   // Input and filter
   logic                       sweep_done;
   logic                       heap_release;
@@ -336,7 +345,7 @@
     .xfer_we         (xfer_we),
     .xfer_addr       (xfer_addr),
     .xfer_wdata      (xfer_wdata),
-    .xfer_ack        (xfer_ack),
+    .xfer_ack        (core_xfer_ack),
     .xfer_rdata      (xfer_rdata),
     .cfg_capacity    (cfg_capacity),
     .cfg_expert_base (cfg_expert_base),
