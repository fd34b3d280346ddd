diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/gsp_frame.sv",
     "rtl/gsp_stream_out.sv",
     "rtl/gsp_host_port.sv",
+    "rtl/gsp_frame_status.sv",
     "rtl/gsp_regs.sv",
     "rtl/gsp.sv"
   ],
diff -ruN a/rtl/gsp.sv b/rtl/gsp.sv
--- a/rtl/gsp.sv
+++ b/rtl/gsp.sv
@@ -104,6 +104,8 @@
   logic                  acknowledge;
   logic                  core_ready;
   logic [31:0]           core_rdata;
+  logic [LANES-1:0]      out_active;
+  logic [31:0]           frame_status;
 
   assign scan_out = '0;
 
@@ -265,6 +267,24 @@
     .result_read    (result_read)
   );
 
+  // frame status
+  for (genvar n = 0; n < LANES; n++) begin : g_active
+    assign out_active[n] = rec_out_tdata[n*48 + 39];
+  end
+
+  gsp_frame_status #(
+    .LANES (LANES)
+  ) u_frame_status (
+    .clk            (core_clk),
+    .rst_n          (core_rst_n_int),
+    .scan_en        (scan_en),
+    .rec_out_tvalid (rec_out_tvalid),
+    .rec_out_tready (rec_out_tready),
+    .rec_out_tuser  (rec_out_tuser),
+    .out_active     (out_active),
+    .frame_status   (frame_status)
+  );
+
   // register port, reg_clk side
   gsp_host_port u_host_port (
     .clk         (reg_clk),
@@ -319,7 +339,8 @@
     .host_we           (host_we),
     .host_addr         (host_addr),
     .host_wdata        (host_wdata),
-    .lane_rdata        (lane_rdata)
+    .lane_rdata        (lane_rdata),
+    .frame_status      (frame_status)
   );
 
 endmodule
diff -ruN a/rtl/gsp_frame_status.sv b/rtl/gsp_frame_status.sv
--- a/rtl/gsp_frame_status.sv
+++ b/rtl/gsp_frame_status.sv
@@ -0,0 +1,93 @@
+module gsp_frame_status #(
+  parameter int LANES = 4
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_en,
+
+  input  logic             rec_out_tvalid,
+  input  logic             rec_out_tready,
+  input  logic             rec_out_tuser,
+  input  logic [LANES-1:0] out_active,
+
+  output logic [31:0]      frame_status
+);
+
+  // banks with an asynchronous reset also clock while the reset is low. a reset held
+  // from power-up has no falling edge, so they would otherwise keep their start state in simulation.
+  logic resetting;
+
+  assign resetting = ~rst_n;
+
+  localparam logic [21:0] COUNT_TOP = '1;
+
+  logic             handed;
+  logic             count_load;
+  logic             handed_first;
+  logic [LANES-1:0] handed_active;
+  logic [2:0]       beat_active;
+  logic [22:0]      count_sum;
+  logic [21:0]      count_next;
+  logic [21:0]      active_count;
+  logic [7:0]       frame_count;
+  logic             sample_clk;
+  logic             count_clk;
+
+  // sample the output handshake
+  // rec_out_tready arrives late in the cycle, so the handshake is only registered here and
+  // counted one edge later.
+  gsp_clock_gate u_sample_gate (
+    .clk       (clk),
+    .enable    (resetting | rec_out_tvalid | handed),
+    .scan_en   (scan_en),
+    .gated_clk (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      handed <= 1'b0;
+      handed_first <= 1'b0;
+      handed_active <= '0;
+    end else begin
+      handed <= rec_out_tvalid & rec_out_tready;
+      handed_first <= rec_out_tuser;
+      handed_active <= out_active;
+    end
+  end
+
+  // count
+  always_comb begin
+    beat_active = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      beat_active = beat_active + 3'(handed_active[lane]);
+    end
+  end
+
+  assign count_sum = {1'b0, active_count} + 23'(beat_active);
+  assign count_next = count_sum[22] ? COUNT_TOP : count_sum[21:0];
+
+  // a beat of resting records changes nothing but a frame start
+  assign count_load = handed & (handed_first | (|handed_active));
+
+  gsp_clock_gate u_count_gate (
+    .clk       (clk),
+    .enable    (resetting | count_load),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active_count <= '0;
+      frame_count <= '0;
+    end else if (handed_first) begin
+      active_count <= 22'(beat_active);
+      frame_count <= frame_count + 8'd1;
+    end else begin
+      active_count <= count_next;
+    end
+  end
+
+  assign frame_status = {frame_count, 2'b00, active_count};
+
+endmodule
diff -ruN a/rtl/gsp_regs.sv b/rtl/gsp_regs.sv
--- a/rtl/gsp_regs.sv
+++ b/rtl/gsp_regs.sv
@@ -34,7 +34,8 @@
   output logic                  host_we,
   output logic [8:0]            host_addr,
   output logic [31:0]           host_wdata,
-  input  logic [LANES*32-1:0]   lane_rdata
+  input  logic [LANES*32-1:0]   lane_rdata,
+  input  logic [31:0]           frame_status
 );
 
   // banks with an asynchronous reset also clock while the reset is low. a reset held
@@ -43,7 +44,7 @@
 
   assign resetting = ~rst_n;
 
-  localparam logic [31:0] ID = 32'h4753_5001;
+  localparam logic [31:0] ID = 32'h4753_5002;
 
   logic        request_seen;
   logic        busy;
@@ -66,6 +67,7 @@
   logic        model_hit;
   logic        table_hit;
   logic        register_hit;
+  logic        status_hit;
   logic        register_write;
 
   logic        kind_model;
@@ -130,6 +132,7 @@
   assign model_hit = access_addr[15:11] == 5'b00100;
   assign table_hit = wave_hit | model_hit;
   assign register_hit = access_addr[15:3] == '0;
+  assign status_hit = access_addr == 16'h0008;
 
   assign start = decode & request_seen;
   assign register_start = start & ~table_hit;
@@ -342,6 +345,9 @@
         default: register_value = staged_step;
       endcase
     end
+    if (status_hit) begin
+      register_value = frame_status;
+    end
   end
 
   always_comb begin
