diff -ruN a/model/gsp_ref_pkg.sv b/model/gsp_ref_pkg.sv
--- a/model/gsp_ref_pkg.sv
+++ b/model/gsp_ref_pkg.sv
@@ -1,7 +1,7 @@
 package gsp_ref_pkg;
 
   localparam int LANES = 4;
-  localparam logic [31:0] ID_VALUE = 32'h4753_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4753_5002;
 
   // register map
   localparam logic [15:0] ADDR_ID       = 16'h0000;
