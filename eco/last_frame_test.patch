diff -ruN a/model/gsp_ref_pkg.sv b/model/gsp_ref_pkg.sv
--- a/model/gsp_ref_pkg.sv
+++ b/model/gsp_ref_pkg.sv
@@ -1,7 +1,7 @@
 package gsp_ref_pkg;
 
   localparam int LANES = 4;
-  localparam logic [31:0] ID_VALUE = 32'h4753_5002;
+  localparam logic [31:0] ID_VALUE = 32'h4753_5003;
 
   // register map
   localparam logic [15:0] ADDR_ID       = 16'h0000;
@@ -13,6 +13,7 @@
   localparam logic [15:0] ADDR_LEAK     = 16'h0006;
   localparam logic [15:0] ADDR_STEP     = 16'h0007;
   localparam logic [15:0] ADDR_FRAME_STATUS = 16'h0008;
+  localparam logic [15:0] ADDR_LAST_FRAME = 16'h0009;
   localparam logic [15:0] ADDR_WAVE     = 16'h1000;
   localparam logic [15:0] ADDR_MODEL    = 16'h2000;
 
@@ -224,6 +225,11 @@
     return {frame, 2'b00, 22'(count)};
   endfunction
 
+  // last frame, taken from the status at the edge that restarts it
+  function automatic logic [31:0] last_frame_load(logic [31:0] last_frame, logic [31:0] status, logic first);
+    return first ? {status[31:24], 2'b00, status[21:0]} : last_frame;
+  endfunction
+
   function automatic logic is_wave_address(logic [15:0] addr);
     return addr[15:11] == 5'b00010;
   endfunction
diff -ruN a/tb/gsp_frame_status_ref.sv b/tb/gsp_frame_status_ref.sv
--- a/tb/gsp_frame_status_ref.sv
+++ b/tb/gsp_frame_status_ref.sv
@@ -10,7 +10,8 @@
   input  logic             rec_out_tuser,
   input  logic [LANES-1:0] out_active,
 
-  output logic [31:0]      frame_status
+  output logic [31:0]      frame_status,
+  output logic [31:0]      last_frame
 );
 
   localparam logic [21:0] ACTIVE_TOP = 22'h3f_ffff;
@@ -22,17 +23,20 @@
   logic [7:0]       frame_count;
   logic             sample_enable;
   logic             count_enable;
+  logic             last_enable;
   logic [21:0]      beat_count;
   logic [21:0]      active_next;
   logic [7:0]       frame_next;
 
   logic             sample_clk;
   logic             count_clk;
+  logic             last_clk;
 
   // Every bank of the block also clocks while the reset is low, which the clear hides. The gates
   // here do the same, so that the equivalence check can pair the flops and gates pin by pin.
   assign sample_enable = !rst_n || rec_out_tvalid || handed;
   assign count_enable = !rst_n || (handed && (handed_first || (|handed_active)));
+  assign last_enable = !rst_n || (handed && handed_first);
 
   gsp_clock_gate u_sample_gate (
     .clk       (clk),
@@ -48,6 +52,13 @@
     .gated_clk (count_clk)
   );
 
+  gsp_clock_gate u_last_gate (
+    .clk       (clk),
+    .enable    (last_enable),
+    .scan_en   (scan_en),
+    .gated_clk (last_clk)
+  );
+
   // handshake, tuser and active flags at the pins
   always_ff @(posedge sample_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -87,4 +98,9 @@
 
   assign frame_status = {frame_count, 2'b00, active_count};
 
+  // The count that a restart ends, taken at the same edge. A core reset holds the gate open while
+  // both counts are 0, so every edge of the reset loads 0.
+  always_ff @(posedge last_clk)
+    last_frame <= {frame_count, 2'b00, active_count};
+
 endmodule
diff -ruN a/tb/gsp_tb.sv b/tb/gsp_tb.sv
--- a/tb/gsp_tb.sv
+++ b/tb/gsp_tb.sv
@@ -305,6 +305,17 @@
   int status_reads = 0;
   int status_exact_reads = 0;
   int status_last_edge = -1;
+  int status_first_sample = -1;
+  int status_last_sample = -1;
+  logic [31:0] last_model = '0;
+  logic [31:0] last_history [STATUS_HISTORY];
+  int last_reads = 0;
+
+  // each frame's active records as handed out, by frame number
+  logic [7:0] handed_frame = '0;
+  logic [21:0] frame_records [256];
+  int last_handout_cycle = -1;
+  int restart_gap = 0;
 
   // one record beat held at the output until a planned edge
   int hold_seq = -1;
@@ -312,6 +323,7 @@
   int hold_handout_cycle = -1;
   int hold_active = 0;
   int status_edge_hits [2] = '{default: 0};
+  int load_edge_hits = 0;
 
   // figures and coverage counts
   int opened_pixels = 0;
@@ -671,11 +683,17 @@
     // A beat handed out at one edge is counted at the next, unless the core reset comes between.
     if (!core_rst_n) begin
       status_model = '0;
+      last_model = '0;
       status_handed = 1'b0;
-    end else if (status_handed)
+      handed_frame = '0;
+      frame_records[0] = '0;
+    end else if (status_handed) begin
+      last_model = last_frame_load(last_model, status_model, status_first);
       status_model = status_count(status_model, status_first, status_active);
+    end
     status_handed = 1'b0;
     status_history[cycle % STATUS_HISTORY] = status_model;
+    last_history[cycle % STATUS_HISTORY] = last_model;
 
     // handshakes
     if (core_reset_seen) begin
@@ -683,6 +701,13 @@
         status_handed = 1'b1;
         status_first = rec_out_tuser;
         status_active = active_records(rec_out_tdata);
+        if (rec_out_tuser === 1'b1) begin
+          handed_frame++;
+          frame_records[handed_frame] = '0;
+          restart_gap = cycle - last_handout_cycle;
+        end
+        frame_records[handed_frame] += 22'(status_active);
+        last_handout_cycle = cycle;
       end
       rec_hs = rec_in_tvalid === 1'b1 && rec_in_tready === 1'b1;
       tgt_hs = tgt_tvalid === 1'b1 && tgt_tready === 1'b1;
@@ -1064,8 +1089,8 @@
         ctrl = register_write(ctrl, addr, data);
       if (settings_access)
         settings_busy = 1'b0;
-    end else if (addr == ADDR_FRAME_STATUS)
-      check_status_read(request_time, rdata);
+    end else if (addr == ADDR_FRAME_STATUS || addr == ADDR_LAST_FRAME)
+      check_status_read(addr, request_time, rdata);
     else begin
       resolve(addr, rdata);
       expected = register_read(stale ? ctrl_before_reset : ctrl, addr);
@@ -1121,6 +1146,13 @@
       fail("read of FRAME_STATUS not completed");
   endtask
 
+  task automatic last_frame_read(output logic [31:0] value);
+    bit done;
+    host_access(1'b0, ADDR_LAST_FRAME, '0, value, done);
+    if (!done && reg_rst_n)
+      fail("read of LAST_FRAME not completed");
+  endtask
+
   function automatic logic [15:0] wave_reg(int lane, int word);
     return ADDR_WAVE | 16'({2'(lane), 9'(word)});
   endfunction
@@ -1207,6 +1239,7 @@
       wait (frames_started > seen);
       host_write(ADDR_COMMIT, 32'd1);
       host_read(ADDR_FRAME_STATUS);
+      host_read(ADDR_LAST_FRAME);
     end
   endtask
 
@@ -1397,7 +1430,7 @@
     state = frame_start(state);
     unit_check("frame start with commit", {state.commit, state.frame_set.weight, state.frame_set.arm},
                {1'b0, 8'h99, 1'b1});
-    unit_check("unmapped read", register_read(state, 16'h0009), 0);
+    unit_check("unmapped read", register_read(state, 16'h000a), 0);
     unit_check("active records", active_records({4{48'h0080_0000_0000}}), 4);
     unit_check("status adds", status_count({8'd7, 2'd0, 22'd100}, 1'b0, 3), {8'd7, 2'd0, 22'd103});
     unit_check("status restarts", status_count({8'd7, 2'd0, 22'd100}, 1'b1, 2), {8'd8, 2'd0, 22'd2});
@@ -1410,6 +1443,9 @@
     unit_check("status holds at the top", status_count({8'd1, 2'd0, ACTIVE_TOP}, 1'b0, 1),
                {8'd1, 2'd0, ACTIVE_TOP});
     unit_check("restart from the top", status_count({8'd1, 2'd0, ACTIVE_TOP}, 1'b1, 4), {8'd2, 2'd0, 22'd4});
+    unit_check("last frame loads", last_frame_load(32'd0, {8'd7, 2'd0, 22'd100}, 1'b1), {8'd7, 2'd0, 22'd100});
+    unit_check("last frame holds", last_frame_load({8'd6, 2'd0, 22'd9}, {8'd7, 2'd0, 22'd100}, 1'b0),
+               {8'd6, 2'd0, 22'd9});
 
     rec = '0;
     rec.r = 12'd1440;
@@ -1684,6 +1720,8 @@
       host_read(16'(a));
     host_write(16'h0008, 32'hdead_beef);
     host_read(16'h0008);
+    host_write(16'h0009, 32'hdead_beef);
+    host_read(16'h0009);
     host_write(16'h0fff, 32'h1234_5678);
     host_read(16'h0fff);
     host_read(16'h1800);
@@ -1802,6 +1840,7 @@
   task automatic run_core_reset();
     settings_t set = make_settings(0, 63, 0, 3, 1'b1, 1'b1, 96, 20, STEPS);
     logic [31:0] value;
+    logic [31:0] last;
     power_up(1'b1);
     commit_settings(set);
 
@@ -1875,24 +1914,39 @@
       host_read(ADDR_COMMIT);
     end
 
-    // frame status in mid-traffic, then read in the first cycle after the reset
+    // frame status and last frame in mid-traffic, then one of them read in the first cycle after
+    // the reset
     for (int i = 0; i < 4; i++) begin
       commit_settings(set);
       rec_ready_pct = i % 2 ? 70 : 100;
       start_stream(16, 2, 100000, 1'b0);
       cycles(70 + 11 * i);
       host_read(ADDR_FRAME_STATUS);
+      host_read(ADDR_LAST_FRAME);
       generator_on = 1'b0;
-      core_reset_pulse(RESET_MIN);
-      status_read(value);
       checks++;
+      if (last_model[31:24] == 8'd0)
+        fail("bench: LAST_FRAME holds no frame before the core reset");
+      core_reset_pulse(RESET_MIN);
+      if (i % 2) begin
+        last_frame_read(last);
+        status_read(value);
+      end else begin
+        status_read(value);
+        last_frame_read(last);
+      end
+      checks += 2;
       if (value !== '0)
         fail($sformatf("FRAME_STATUS read %h in the first cycle after a core reset", value));
+      if (last !== '0)
+        fail($sformatf("LAST_FRAME read %h after a core reset", last));
       outputs_free();
       push_frame(16, 2, 60);
+      push_frame(16, 2, 60);
       wait_stream_done(2000);
       wait_drained(500);
       host_read(ADDR_FRAME_STATUS);
+      host_read(ADDR_LAST_FRAME);
     end
     commit_settings(set);
     push_frame(16, 4, 60);
@@ -1936,6 +1990,7 @@
     logic [31:0] held;
     logic [31:0] earlier;
     logic [31:0] later;
+    logic [31:0] last;
     logic [31:0] old_word;
     int word;
     power_up(1'b1);
@@ -1952,15 +2007,22 @@
       fail("reg_rdata changed in a register-port reset");
     host_read(ADDR_WEIGHT);
 
-    // frame status kept, with the beats handed out during the reset
+    // frame status kept, with the beats handed out during the reset, and last frame kept
     for (int i = 0; i < 4; i++) begin
       status_read(earlier);
+      last_frame_read(last);
       cycles(3 + 9 * i);
       reg_reset_pulse(RESET_MIN);
+      if (i % 2)
+        last_frame_read(last);
       status_read(later);
-      checks++;
+      if (i % 2 == 0)
+        last_frame_read(last);
+      checks += 2;
       if (later === earlier)
         fail("bench: no record beat was counted over a register-port reset in mid-traffic");
+      if (last === '0)
+        fail("LAST_FRAME cleared by a register-port reset alone");
     end
 
     // every cycle of each kind of handshake, outputs free
@@ -2018,15 +2080,24 @@
     wait_stream_done(2000);
   endtask
 
-  // the frame status read comes first, in the first cycle after the reset
-  task automatic checked_traffic(settings_t set, bit cleared);
+  // the frame status or the last frame read comes first, in the first cycle after the reset
+  task automatic checked_traffic(settings_t set, bit cleared, bit last_first);
     logic [31:0] value;
+    logic [31:0] last;
+    if (last_first)
+      last_frame_read(last);
     status_read(value);
-    checks++;
+    if (!last_first)
+      last_frame_read(last);
+    checks += 2;
     if (cleared && value !== '0)
       fail($sformatf("FRAME_STATUS read %h in the first cycle after a core reset", value));
     if (!cleared && value === '0)
       fail("FRAME_STATUS cleared by a register-port reset alone");
+    if (cleared && last !== '0)
+      fail($sformatf("LAST_FRAME read %h after a core reset", last));
+    if (!cleared && last === '0)
+      fail("LAST_FRAME cleared by a register-port reset alone");
     commit_settings(set);
     push_frame(16, 3, 60);
     host_read(ADDR_ID);
@@ -2072,7 +2143,7 @@
     cycles(8);
     reg_checks_on = 1'b1;
     load_tables();
-    checked_traffic(set, 1'b1);
+    checked_traffic(set, 1'b1, 1'b0);
 
     for (int i = 0; i < 8; i++) begin
       skew = 3.3 * i;
@@ -2083,7 +2154,7 @@
       // core alone
       #(skew);
       core_reset_pulse(RESET_MIN);
-      checked_traffic(set, 1'b1);
+      checked_traffic(set, 1'b1, i >= 4);
 
       // register port alone
       start_stream(16, 4, 100000, 1'b0);
@@ -2091,7 +2162,7 @@
       #(skew);
       reg_reset_pulse(RESET_MIN);
       generator_on = 1'b0;
-      checked_traffic(set, 1'b0);
+      checked_traffic(set, 1'b0, i >= 4);
 
       // together, then overlapping either way
       start_stream(16, 4, 100000, 1'b0);
@@ -2132,7 +2203,7 @@
           core_reset_release();
         end
       endcase
-      checked_traffic(set, 1'b1);
+      checked_traffic(set, 1'b1, i < 4);
     end
   endtask
 
@@ -2177,10 +2248,26 @@
   // design's own, and make own-collision checks it against the write strobes.
   localparam int WRITE_EDGES = 4;
 
+  // Where the core period divides the register period, every register edge keeps one phase to the
+  // core edges, which can lie within 0.5 ns of one (0.1 ns at 8.0 ns and seed 4). The margin is then
+  // half that distance, at most 0.5 ns, so that the wait for a clear register edge ends and a placed
+  // read keeps a single sample edge.
+  function automatic realtime take_margin();
+    realtime ratio = REG_PERIOD / core_period;
+    realtime offset = reg_phase - (core_period - core_high);
+    realtime distance;
+    if (ratio - $floor(ratio + 0.5) > 1.0e-9 || $floor(ratio + 0.5) - ratio > 1.0e-9)
+      return 0.5;
+    offset = offset - $floor(offset / core_period) * core_period;
+    distance = offset < core_period - offset ? offset : core_period - offset;
+    return distance < 1.0 ? distance / 2.0 : 0.5;
+  endfunction
+
   function automatic bit clear_of_core_edges(realtime t);
     realtime offset = t - (core_period - core_high);
+    realtime margin = take_margin();
     offset = offset - $floor(offset / core_period) * core_period;
-    return offset > 0.5 && offset < core_period - 0.5;
+    return offset > margin && offset < core_period - margin;
   endfunction
 
   function automatic int first_core_edge_after(realtime t);
@@ -2348,35 +2435,46 @@
       fail("no frame start met each kind of COMMIT write at one edge");
   endtask
 
-  // frame status reads
+  // frame status and last frame reads
   // A read samples at the edge where a write would take effect. Near a reset the synchronizers
   // can delay the take, so such a read may sample at any edge from its request to its acknowledge.
-  function automatic void check_status_read(realtime request_time, logic [31:0] value);
+  function automatic logic [31:0] counter_at(logic [15:0] addr, int sample);
+    return addr == ADDR_LAST_FRAME ? last_history[(sample - 1) % STATUS_HISTORY] :
+                                     status_history[(sample - 1) % STATUS_HISTORY];
+  endfunction
+
+  function automatic void check_status_read(logic [15:0] addr, realtime request_time, logic [31:0] value);
+    string name = addr == ADDR_LAST_FRAME ? "LAST_FRAME" : "FRAME_STATUS";
     realtime take_time = request_time - 1.0 + REG_PERIOD;
     realtime settled = request_time - 5 * REG_PERIOD;
-    int first_sample = first_core_edge_after(take_time - 0.5) + WRITE_EDGES;
-    int last_sample = first_core_edge_after(take_time + 0.5) + WRITE_EDGES;
+    int first_sample = first_core_edge_after(take_time - take_margin()) + WRITE_EDGES;
+    int last_sample = first_core_edge_after(take_time + take_margin()) + WRITE_EDGES;
     bit found = 1'b0;
     if (core_fall_time > settled || core_rise_time > settled || reg_fall_time > settled ||
         reg_rise_time > settled) begin
       first_sample = first_core_edge_after(request_time);
       last_sample = cycle;
     end
-    status_reads++;
+    if (addr == ADDR_LAST_FRAME)
+      last_reads++;
+    else
+      status_reads++;
     checks++;
+    status_first_sample = first_sample;
+    status_last_sample = last_sample;
     if (last_sample > cycle || cycle - first_sample > STATUS_HISTORY - 4) begin
-      fail($sformatf("bench: FRAME_STATUS read sampled at edges %0d to %0d is out of the history",
+      fail($sformatf("bench: %s read sampled at edges %0d to %0d is out of the history", name,
                      first_sample, last_sample));
       return;
     end
     for (int sample = first_sample; sample <= last_sample && !found; sample++)
-      found = value === status_history[(sample - 1) % STATUS_HISTORY];
+      found = value === counter_at(addr, sample);
     status_last_edge = first_sample == last_sample ? first_sample : -1;
     if (first_sample == last_sample)
       status_exact_reads++;
     if (!found)
-      fail($sformatf("FRAME_STATUS read %h (frame %0d, active %0d), expected %h at core edge %0d%s",
-                     value, value[31:24], value[21:0], status_history[(first_sample - 1) % STATUS_HISTORY],
+      fail($sformatf("%s read %h (frame %0d, active %0d), expected %h at core edge %0d%s", name,
+                     value, value[31:24], value[21:0], counter_at(addr, first_sample),
                      first_sample, first_sample == last_sample ? "" :
                      $sformatf(" or a later value up to edge %0d", last_sample)));
   endfunction
@@ -2384,7 +2482,7 @@
   // The beat waits at the output until the read's sample edge is known, and is then handed out
   // offset edges after the edge before it. At offset 0 the read samples at the edge that counts
   // the beat, and above 0 during the stall.
-  task automatic status_edge_point(bit first_beat, int offset);
+  task automatic status_edge_point(logic [15:0] addr, bit first_beat, int offset);
     logic [31:0] value;
     int planned = -1;
     int waited = 0;
@@ -2415,11 +2513,14 @@
     while (!clear_of_core_edges($realtime + 2 * REG_PERIOD));
 
     fork
-      status_read(value);
+      if (addr == ADDR_LAST_FRAME)
+        last_frame_read(value);
+      else
+        status_read(value);
       begin
         @(posedge reg_req);
-        if (reg_we !== 1'b0 || reg_addr !== ADDR_FRAME_STATUS)
-          fail("bench: another access went ahead of the placed FRAME_STATUS read");
+        if (reg_we !== 1'b0 || reg_addr !== addr)
+          fail("bench: another access went ahead of the placed read");
         planned = first_core_edge_after($realtime - 1.0 + REG_PERIOD) + WRITE_EDGES - 1 + offset;
         if (planned <= cycle + 1)
           fail($sformatf("bench: offset %0d needs the beat before the request", offset));
@@ -2432,21 +2533,127 @@
       fail($sformatf("bench: held record beat handed out at core edge %0d, planned for %0d",
                      hold_handout_cycle, planned));
     else if (status_last_edge != planned + 1 - offset)
-      fail($sformatf("bench: FRAME_STATUS read not placed at core edge %0d", planned + 1 - offset));
+      fail($sformatf("bench: read of %h not placed at core edge %0d", addr, planned + 1 - offset));
+    else if (offset == 0 && addr == ADDR_LAST_FRAME)
+      load_edge_hits++;
     else if (offset == 0 && (first_beat || hold_active > 0))
       status_edge_hits[first_beat]++;
     hold_seq = -1;
   endtask
 
+  // the host's count of a frame from its two reads, FRAME_STATUS first, or -1 where it is lost
+  function automatic longint host_count(logic [7:0] frame, logic [31:0] status, logic [31:0] last);
+    if (status[31:24] == frame)
+      return status[21:0];
+    if (status[31:24] == frame + 8'd1 && last[31:24] == frame)
+      return last[21:0];
+    return -1;
+  endfunction
+
+  function automatic void check_host_count(string name, logic [7:0] frame, logic [31:0] status,
+                                           logic [31:0] last);
+    longint count = host_count(frame, status, last);
+    checks++;
+    if (count != longint'(frame_records[frame]))
+      fail($sformatf("%s: FRAME_STATUS %h then LAST_FRAME %h give %s for frame %0d, which had %0d active records",
+                     name, status, last, count < 0 ? "no count" : $sformatf("a count of %0d", count), frame,
+                     frame_records[frame]));
+  endfunction
+
+  // two frames of six beats at the output, with one beat of the second held there
+  task automatic frames_with_held_beat(int held);
+    int waited = 0;
+    wait_stream_done(2000);
+    wait_drained(500);
+    outputs_free();
+    hold_seq = accepted_seq + held;
+    hold_release_edge = 1 << 30;
+    hold_handout_cycle = -1;
+    push_frame(6, 1, 90);
+    push_frame(6, 1, 90);
+    do begin
+      @(posedge core_clk);
+      #1;
+      waited++;
+    end while (!(rec_seq == hold_seq && rec_out_tvalid === 1'b1 && beat_q.size() == 0 && !source_loaded) &&
+               waited < 500);
+    if (waited >= 500)
+      fail("bench: the held record beat never reached the output");
+    cycles(2);
+  endtask
+
+  task automatic release_held_beat();
+    hold_release_edge = cycle + 2;
+    wait (hold_handout_cycle >= 0);
+    hold_seq = -1;
+  endtask
+
+  // S1: frames back to back, both read once the next frame's first beat is counted
+  task automatic back_to_back_reads();
+    logic [31:0] status;
+    logic [31:0] last;
+    logic [7:0] frame;
+    frames_with_held_beat(7);
+    frame = handed_frame - 8'd1;
+    checks++;
+    if (restart_gap != 1)
+      fail($sformatf("bench: frame %0d began %0d edges after the last beat of frame %0d", handed_frame,
+                     restart_gap, frame));
+    status_read(status);
+    last_frame_read(last);
+    checks++;
+    if (status[31:24] != frame + 8'd1 || status[21:0] != frame_records[frame + 8'd1])
+      fail($sformatf("S1: FRAME_STATUS read %h, expected frame %0d with %0d active records", status,
+                     frame + 8'd1, frame_records[frame + 8'd1]));
+    check_host_count("S1", frame, status, last);
+    release_held_beat();
+    wait_drained(500);
+    last_frame_read(last);
+    check_host_count("S1, frame complete", frame, status, last);
+  endtask
+
+  // M2: frame N+1's first beat handed out between the read of FRAME_STATUS and that of LAST_FRAME
+  task automatic reads_around_restart();
+    logic [31:0] status;
+    logic [31:0] last;
+    logic [7:0] frame;
+    int status_sample;
+    frames_with_held_beat(6);
+    frame = handed_frame;
+    status_read(status);
+    status_sample = status_last_sample;
+    release_held_beat();
+    last_frame_read(last);
+    checks++;
+    if (hold_handout_cycle + 1 < status_sample || hold_handout_cycle + 2 > status_first_sample)
+      fail($sformatf("bench: frame %0d began at core edge %0d, not between reads at edges %0d and %0d",
+                     frame + 8'd1, hold_handout_cycle, status_sample, status_first_sample));
+    check_host_count("M2", frame, status, last);
+    checks++;
+    if (last[31:24] != frame || last[21:0] != frame_records[frame])
+      fail($sformatf("M2: LAST_FRAME read %h after frame %0d began, expected frame %0d with %0d active records",
+                     last, frame + 8'd1, frame, frame_records[frame]));
+    wait_drained(500);
+  endtask
+
+  function automatic bit counter_field_zero();
+    return status_model[31:24] == 8'd0 || status_model[21:0] == 22'd0 || last_model[31:24] == 8'd0 ||
+           last_model[21:0] == 22'd0;
+  endfunction
+
   task automatic status_edge_walk();
     for (int offset = -2; offset <= 2; offset++) begin
-      status_edge_point(1'b1, offset);
-      status_edge_point(1'b0, offset);
+      status_edge_point(ADDR_FRAME_STATUS, 1'b1, offset);
+      status_edge_point(ADDR_FRAME_STATUS, 1'b0, offset);
+      status_edge_point(ADDR_LAST_FRAME, 1'b1, offset);
     end
 
     // a held beat without an active record shows nothing at its counting edge, so try again
     for (int retry = 0; retry < 6 && status_edge_hits[0] == 0; retry++)
-      status_edge_point(1'b0, 0);
+      status_edge_point(ADDR_FRAME_STATUS, 1'b0, 0);
+
+    back_to_back_reads();
+    reads_around_restart();
 
     // one-beat frames until the frame number wraps
     repeat (260)
@@ -2454,25 +2661,43 @@
     wait_stream_done(5000);
     wait_drained(500);
     host_read(ADDR_FRAME_STATUS);
+    host_read(ADDR_LAST_FRAME);
+
+    // A one-beat frame can end with no active record, so short frames of active records follow
+    // until no field of either register is 0.
+    for (int extra = 0; extra < 8 && counter_field_zero(); extra++) begin
+      push_frame(2, 1, 100);
+      wait_stream_done(500);
+      wait_drained(500);
+    end
 
-    // with both fields away from 0, a write leaves the register as it is and its neighbours read 0
+    // with every field away from 0, a write leaves each register as it is and the neighbours read 0
     checks++;
-    if (status_model[31:24] == 8'd0 || status_model[21:0] == 22'd0)
-      fail("bench: FRAME_STATUS has a field at 0 before its write and its neighbours");
+    if (counter_field_zero())
+      fail("bench: FRAME_STATUS or LAST_FRAME has a field at 0 before its write and its neighbours");
     host_write(ADDR_FRAME_STATUS, ~status_model);
     host_read(ADDR_FRAME_STATUS);
+    host_write(ADDR_LAST_FRAME, ~last_model);
+    host_read(ADDR_LAST_FRAME);
     host_read(ADDR_ID);
-    host_read(16'h0009);
+    host_read(16'h000a);
     host_read(16'h000f);
     host_read(16'h0018);
+    host_read(16'h0019);
     host_read(16'h0108);
+    host_read(16'h0109);
     host_read(16'h8008);
+    host_read(16'h8009);
     host_read(ADDR_FRAME_STATUS);
+    host_read(ADDR_LAST_FRAME);
 
     $display("FRAME_STATUS reads at the edge that counts a beat: %0d, that restarts the count: %0d",
              status_edge_hits[0], status_edge_hits[1]);
+    $display("LAST_FRAME reads at the edge that loads it: %0d", load_edge_hits);
     if (status_edge_hits[0] == 0 || status_edge_hits[1] == 0)
       fail("no FRAME_STATUS read met the edge that counts a beat and the edge that restarts the count");
+    if (load_edge_hits == 0)
+      fail("no LAST_FRAME read met the edge that loads it");
   endtask
 
   // sequence
@@ -2484,8 +2709,8 @@
     $display("writes cut by a register-port reset: %0d carried out, %0d dropped", cut_writes_done,
              cut_writes_dropped);
     $display("largest number of records in flight: %0d", in_flight_max);
-    $display("FRAME_STATUS reads: %0d, %0d of them at an exact edge, last frame number %0d", status_reads,
-             status_exact_reads, status_model[31:24]);
+    $display("FRAME_STATUS reads: %0d, LAST_FRAME reads: %0d, %0d of them at an exact edge, last frame number %0d",
+             status_reads, last_reads, status_exact_reads, status_model[31:24]);
     $display("%0d checks, %0d mismatches, %0.1f us", checks, errors, $realtime / 1000.0);
     if (errors == 0)
       $display("BENCH PASS");
@@ -2538,6 +2763,8 @@
     wait_drained(2000);
     cycles(50);
     host_read(ADDR_FRAME_STATUS);
+    host_read(ADDR_LAST_FRAME);
+    host_read(ADDR_ID);
     finish_run();
   end
 
