diff -ruN a/rtl/gsp.sv b/rtl/gsp.sv
--- a/rtl/gsp.sv
+++ b/rtl/gsp.sv
@@ -106,6 +106,7 @@
   logic [31:0]           core_rdata;
   logic [LANES-1:0]      out_active;
   logic [31:0]           frame_status;
+  logic [31:0]           last_frame;
 
   assign scan_out = '0;
 
@@ -282,7 +283,8 @@
     .rec_out_tready (rec_out_tready),
     .rec_out_tuser  (rec_out_tuser),
     .out_active     (out_active),
-    .frame_status   (frame_status)
+    .frame_status   (frame_status),
+    .last_frame     (last_frame)
   );
 
   // register port, reg_clk side
@@ -340,7 +342,8 @@
     .host_addr         (host_addr),
     .host_wdata        (host_wdata),
     .lane_rdata        (lane_rdata),
-    .frame_status      (frame_status)
+    .frame_status      (frame_status),
+    .last_frame        (last_frame)
   );
 
 endmodule
diff -ruN a/rtl/gsp_frame_status.sv b/rtl/gsp_frame_status.sv
--- a/rtl/gsp_frame_status.sv
+++ b/rtl/gsp_frame_status.sv
@@ -10,7 +10,8 @@
   input  logic             rec_out_tuser,
   input  logic [LANES-1:0] out_active,
 
-  output logic [31:0]      frame_status
+  output logic [31:0]      frame_status,
+  output logic [31:0]      last_frame
 );
 
   // banks with an asynchronous reset also clock while the reset is low. a reset held
@@ -32,6 +33,7 @@
   logic [7:0]       frame_count;
   logic             sample_clk;
   logic             count_clk;
+  logic             last_clk;
 
   // sample the output handshake
   // rec_out_tready arrives late in the cycle, so the handshake is only registered here and
@@ -90,4 +92,22 @@
 
   assign frame_status = {frame_count, 2'b00, active_count};
 
+  // frame before the restart
+  gsp_clock_gate u_last_gate (
+    .clk       (clk),
+    .enable    (resetting | (handed & handed_first)),
+    .scan_en   (scan_en),
+    .gated_clk (last_clk)
+  );
+
+  // bits 23:22 read 0 and are left out of the register
+  // no reset pin, to keep these flops off the core reset tree. the gate stays open through a core
+  // reset while both counts are held at 0, so the register loads 0 at every core edge of the reset.
+  always_ff @(posedge last_clk) begin
+    last_frame[31:24] <= frame_count;
+    last_frame[21:0] <= active_count;
+  end
+
+  assign last_frame[23:22] = 2'b00;
+
 endmodule
diff -ruN a/rtl/gsp_regs.sv b/rtl/gsp_regs.sv
--- a/rtl/gsp_regs.sv
+++ b/rtl/gsp_regs.sv
@@ -35,7 +35,8 @@
   output logic [8:0]            host_addr,
   output logic [31:0]           host_wdata,
   input  logic [LANES*32-1:0]   lane_rdata,
-  input  logic [31:0]           frame_status
+  input  logic [31:0]           frame_status,
+  input  logic [31:0]           last_frame
 );
 
   // banks with an asynchronous reset also clock while the reset is low. a reset held
@@ -44,7 +45,7 @@
 
   assign resetting = ~rst_n;
 
-  localparam logic [31:0] ID = 32'h4753_5002;
+  localparam logic [31:0] ID = 32'h4753_5003;
 
   logic        request_seen;
   logic        busy;
@@ -68,6 +69,7 @@
   logic        table_hit;
   logic        register_hit;
   logic        status_hit;
+  logic        last_frame_hit;
   logic        register_write;
 
   logic        kind_model;
@@ -133,6 +135,7 @@
   assign table_hit = wave_hit | model_hit;
   assign register_hit = access_addr[15:3] == '0;
   assign status_hit = access_addr == 16'h0008;
+  assign last_frame_hit = access_addr == 16'h0009;
 
   assign start = decode & request_seen;
   assign register_start = start & ~table_hit;
@@ -348,6 +351,9 @@
     if (status_hit) begin
       register_value = frame_status;
     end
+    if (last_frame_hit) begin
+      register_value = last_frame;
+    end
   end
 
   always_comb begin
