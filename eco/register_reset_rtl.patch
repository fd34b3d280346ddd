diff -ruN a/rtl/gsp.sv b/rtl/gsp.sv
--- a/rtl/gsp.sv
+++ b/rtl/gsp.sv
@@ -269,6 +269,7 @@
   gsp_host_port u_host_port (
     .clk         (reg_clk),
     .rst_n       (reg_rst_n_int),
+    .core_rst_n  (core_rst_n_int),
     .scan_en     (scan_en),
     .reg_req     (reg_req),
     .reg_we      (reg_we),
diff -ruN a/rtl/gsp_host_port.sv b/rtl/gsp_host_port.sv
--- a/rtl/gsp_host_port.sv
+++ b/rtl/gsp_host_port.sv
@@ -1,6 +1,7 @@
 module gsp_host_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        core_rst_n,
   input  logic        scan_en,
 
   input  logic        reg_req,
@@ -19,6 +20,7 @@
   input  logic [31:0] core_rdata
 );
 
+  logic sync_rst_n;
   logic acknowledge_seen;
   logic core_ready_seen;
   logic accept;
@@ -26,23 +28,34 @@
   logic hold_clk;
   logic rdata_clk;
 
+  // The core reset clears the acknowledge and core-state synchronizers at once, so an acknowledge
+  // that a core reset cuts completes no access and reg_ack stays 0 while the core is in reset. The
+  // request then stays up, and the core carries the access out after the reset. Both inputs are 0
+  // while the core reset is released, so its release needs no timing against reg_clk.
+  sg13g2_and2_1 u_sync_reset (
+    .A (rst_n),
+    .B (core_rst_n),
+    .X (sync_rst_n)
+  );
+
   gsp_sync u_acknowledge_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (sync_rst_n),
     .d     (acknowledge),
     .q     (acknowledge_seen)
   );
 
   gsp_sync u_core_ready_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (sync_rst_n),
     .d     (core_ready),
     .q     (core_ready_seen)
   );
 
-  // a new access starts only with both sides idle and the core out of reset
+  // a new access starts only with both sides idle and the core out of reset, and completes only
+  // with the core out of reset
   assign accept = reg_req & ~request & ~reg_ack & ~acknowledge_seen & core_ready_seen;
-  assign done = request & acknowledge_seen & ~reg_ack & reg_req;
+  assign done = request & acknowledge_seen & ~reg_ack & reg_req & core_ready_seen;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
