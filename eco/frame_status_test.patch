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
@@ -12,6 +12,7 @@
   localparam logic [15:0] ADDR_WEIGHT   = 16'h0005;
   localparam logic [15:0] ADDR_LEAK     = 16'h0006;
   localparam logic [15:0] ADDR_STEP     = 16'h0007;
+  localparam logic [15:0] ADDR_FRAME_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_WAVE     = 16'h1000;
   localparam logic [15:0] ADDR_MODEL    = 16'h2000;
 
@@ -201,6 +202,28 @@
     endcase
   endfunction
 
+  // frame status
+  localparam logic [21:0] ACTIVE_TOP = 22'h3f_ffff;
+
+  function automatic int active_records(logic [LANES*48-1:0] beat);
+    int count = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      count += int'(beat[48 * lane + 39]);
+    return count;
+  endfunction
+
+  function automatic logic [31:0] status_count(logic [31:0] status, logic first, int active);
+    logic [7:0] frame = status[31:24];
+    longint count = longint'(status[21:0]) + longint'(active);
+    if (first) begin
+      frame = frame + 8'd1;
+      count = active;
+    end
+    if (count > longint'(ACTIVE_TOP))
+      count = ACTIVE_TOP;
+    return {frame, 2'b00, 22'(count)};
+  endfunction
+
   function automatic logic is_wave_address(logic [15:0] addr);
     return addr[15:11] == 5'b00010;
   endfunction
diff -ruN a/tb/gsp_frame_status_ref.sv b/tb/gsp_frame_status_ref.sv
--- a/tb/gsp_frame_status_ref.sv
+++ b/tb/gsp_frame_status_ref.sv
@@ -0,0 +1,90 @@
+module gsp_frame_status_ref #(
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
+  localparam logic [21:0] ACTIVE_TOP = 22'h3f_ffff;
+
+  logic             handed;
+  logic             handed_first;
+  logic [LANES-1:0] handed_active;
+  logic [21:0]      active_count;
+  logic [7:0]       frame_count;
+  logic             sample_enable;
+  logic             count_enable;
+  logic [21:0]      beat_count;
+  logic [21:0]      active_next;
+  logic [7:0]       frame_next;
+
+  logic             sample_clk;
+  logic             count_clk;
+
+  // Every bank of the block also clocks while the reset is low, which the clear hides. The gates
+  // here do the same, so that the equivalence check can pair the flops and gates pin by pin.
+  assign sample_enable = !rst_n || rec_out_tvalid || handed;
+  assign count_enable = !rst_n || (handed && (handed_first || (|handed_active)));
+
+  gsp_clock_gate u_sample_gate (
+    .clk       (clk),
+    .enable    (sample_enable),
+    .scan_en   (scan_en),
+    .gated_clk (sample_clk)
+  );
+
+  gsp_clock_gate u_count_gate (
+    .clk       (clk),
+    .enable    (count_enable),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  // handshake, tuser and active flags at the pins
+  always_ff @(posedge sample_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      handed <= 1'b0;
+      handed_first <= 1'b0;
+      handed_active <= '0;
+    end else begin
+      handed <= rec_out_tvalid && rec_out_tready;
+      handed_first <= rec_out_tuser;
+      handed_active <= out_active;
+    end
+  end
+
+  // counts one edge later
+  assign beat_count = 22'($countones(handed_active));
+
+  always_comb begin
+    frame_next = frame_count;
+    if (handed_first) begin
+      active_next = beat_count;
+      frame_next = frame_count + 8'd1;
+    end else if (active_count > ACTIVE_TOP - beat_count)
+      active_next = ACTIVE_TOP;
+    else
+      active_next = active_count + beat_count;
+  end
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active_count <= '0;
+      frame_count <= '0;
+    end else begin
+      active_count <= active_next;
+      frame_count <= frame_next;
+    end
+  end
+
+  assign frame_status = {frame_count, 2'b00, active_count};
+
+endmodule
diff -ruN a/tb/gsp_tb.sv b/tb/gsp_tb.sv
--- a/tb/gsp_tb.sv
+++ b/tb/gsp_tb.sv
@@ -291,6 +291,27 @@
   realtime core_fall_time = -1.0;
   realtime core_rise_time = -1.0;
   realtime reg_fall_time = -1.0;
+  realtime reg_rise_time = -1.0;
+
+  // frame status from the record handshakes
+  // The history holds the register's value after each core edge, so a read that samples at
+  // edge R returns the entry of edge R - 1.
+  localparam int STATUS_HISTORY = 1024;
+  logic [31:0] status_model = '0;
+  logic [31:0] status_history [STATUS_HISTORY];
+  bit status_handed = 1'b0;
+  logic status_first = 1'b0;
+  int status_active = 0;
+  int status_reads = 0;
+  int status_exact_reads = 0;
+  int status_last_edge = -1;
+
+  // one record beat held at the output until a planned edge
+  int hold_seq = -1;
+  int hold_release_edge = 1 << 30;
+  int hold_handout_cycle = -1;
+  int hold_active = 0;
+  int status_edge_hits [2] = '{default: 0};
 
   // figures and coverage counts
   int opened_pixels = 0;
@@ -514,6 +535,11 @@
     end
     if (tuser_pending && tuser_accept_cycle >= 0 && rec_seq >= tuser_seq)
       tuser_pending = 1'b0;
+    if (rec_seq == hold_seq) begin
+      hold_handout_cycle = cycle;
+      hold_active = active_records(rec_out_tdata);
+      hold_seq = -1;
+    end
     rec_seq++;
   endfunction
 
@@ -583,6 +609,7 @@
     bit rec_hs;
     bit tgt_hs;
     bit quiet;
+    bit rec_ready;
     cycle++;
 
     // reset windows
@@ -640,8 +667,23 @@
         in_flight--;
     end
 
+    // frame status
+    // A beat handed out at one edge is counted at the next, unless the core reset comes between.
+    if (!core_rst_n) begin
+      status_model = '0;
+      status_handed = 1'b0;
+    end else if (status_handed)
+      status_model = status_count(status_model, status_first, status_active);
+    status_handed = 1'b0;
+    status_history[cycle % STATUS_HISTORY] = status_model;
+
     // handshakes
     if (core_reset_seen) begin
+      if (rec_out_tvalid === 1'b1 && rec_out_tready === 1'b1) begin
+        status_handed = 1'b1;
+        status_first = rec_out_tuser;
+        status_active = active_records(rec_out_tdata);
+      end
       rec_hs = rec_in_tvalid === 1'b1 && rec_in_tready === 1'b1;
       tgt_hs = tgt_tvalid === 1'b1 && tgt_tready === 1'b1;
       if (rec_hs != tgt_hs)
@@ -714,7 +756,10 @@
       source_tgt_wait--;
 
     // sinks
-    rec_out_tready <= sink_ready(rec_hold, rec_ready_pct, rec_burst_left);
+    rec_ready = sink_ready(rec_hold, rec_ready_pct, rec_burst_left);
+    if (hold_seq >= 0 && rec_seq == hold_seq)
+      rec_ready = cycle + 1 == hold_release_edge;
+    rec_out_tready <= rec_ready;
     drv_ready <= sink_ready(drv_hold, drv_ready_pct, drv_burst_left);
   end
 
@@ -787,6 +832,7 @@
   task automatic reg_reset_release();
     clear_of_edges();
     reg_rst_n = 1'b1;
+    reg_rise_time = $realtime;
   endtask
 
   function automatic realtime pulse_length(realtime length);
@@ -1018,7 +1064,9 @@
         ctrl = register_write(ctrl, addr, data);
       if (settings_access)
         settings_busy = 1'b0;
-    end else begin
+    end else if (addr == ADDR_FRAME_STATUS)
+      check_status_read(request_time, rdata);
+    else begin
       resolve(addr, rdata);
       expected = register_read(stale ? ctrl_before_reset : ctrl, addr);
       checks++;
@@ -1066,6 +1114,13 @@
       fail($sformatf("read of %h not completed", addr));
   endtask
 
+  task automatic status_read(output logic [31:0] value);
+    bit done;
+    host_access(1'b0, ADDR_FRAME_STATUS, '0, value, done);
+    if (!done && reg_rst_n)
+      fail("read of FRAME_STATUS not completed");
+  endtask
+
   function automatic logic [15:0] wave_reg(int lane, int word);
     return ADDR_WAVE | 16'({2'(lane), 9'(word)});
   endfunction
@@ -1151,6 +1206,7 @@
       seen = frames_started;
       wait (frames_started > seen);
       host_write(ADDR_COMMIT, 32'd1);
+      host_read(ADDR_FRAME_STATUS);
     end
   endtask
 
@@ -1341,7 +1397,19 @@
     state = frame_start(state);
     unit_check("frame start with commit", {state.commit, state.frame_set.weight, state.frame_set.arm},
                {1'b0, 8'h99, 1'b1});
-    unit_check("unmapped read", register_read(state, 16'h0008), 0);
+    unit_check("unmapped read", register_read(state, 16'h0009), 0);
+    unit_check("active records", active_records({4{48'h0080_0000_0000}}), 4);
+    unit_check("status adds", status_count({8'd7, 2'd0, 22'd100}, 1'b0, 3), {8'd7, 2'd0, 22'd103});
+    unit_check("status restarts", status_count({8'd7, 2'd0, 22'd100}, 1'b1, 2), {8'd8, 2'd0, 22'd2});
+    unit_check("status restarts at zero", status_count({8'd7, 2'd0, 22'd100}, 1'b1, 0), {8'd8, 2'd0, 22'd0});
+    unit_check("frame number wraps", status_count({8'd255, 2'd0, 22'd5}, 1'b1, 1), {8'd0, 2'd0, 22'd1});
+    unit_check("status reaches the top", status_count({8'd1, 2'd0, ACTIVE_TOP - 22'd3}, 1'b0, 3),
+               {8'd1, 2'd0, ACTIVE_TOP});
+    unit_check("status saturates", status_count({8'd1, 2'd0, ACTIVE_TOP - 22'd1}, 1'b0, 4),
+               {8'd1, 2'd0, ACTIVE_TOP});
+    unit_check("status holds at the top", status_count({8'd1, 2'd0, ACTIVE_TOP}, 1'b0, 1),
+               {8'd1, 2'd0, ACTIVE_TOP});
+    unit_check("restart from the top", status_count({8'd1, 2'd0, ACTIVE_TOP}, 1'b1, 4), {8'd2, 2'd0, 22'd4});
 
     rec = '0;
     rec.r = 12'd1440;
@@ -1435,6 +1503,7 @@
   task automatic run_idle();
     power_up(1'b1);
     commit_settings(make_settings(0, 4095, 0, 4095, 1'b1, 1'b1, 96, 20, STEPS));
+    host_read(ADDR_FRAME_STATUS);
     outputs_free();
     cycles(20);
     $display("FIGURE activity_start_ns %0.1f", $realtime);
@@ -1501,6 +1570,7 @@
     rec_hold = 1'b0;
     wait_stream_done(20000);
     outputs_free();
+    status_edge_walk();
     if (in_flight_max < IN_FLIGHT_LIMIT)
       fail($sformatf("bench: at most %0d records in flight, the queue never filled", in_flight_max));
   endtask
@@ -1540,6 +1610,7 @@
         host_read(model_reg(lane, random_below(256), i % 2));
       end
     random_table_traffic(40);
+    host_read(ADDR_FRAME_STATUS);
 
     // with output backpressure
     rec_ready_pct = 70;
@@ -1547,6 +1618,7 @@
     burst_pct = 3;
     burst_max = 30;
     random_table_traffic(40);
+    host_read(ADDR_FRAME_STATUS);
     outputs_free();
 
     // writes to the very words that the pixels read, each beat taking the old or the new word
@@ -1564,6 +1636,7 @@
     end
     outputs_free();
     hot_words = 1'b0;
+    host_read(ADDR_FRAME_STATUS);
 
     // an access that meets a stall a few cycles after its request
     for (int delay = 0; delay < 24; delay++) begin
@@ -1701,6 +1774,11 @@
       commit_settings(random_settings());
       push_frame(1 + random_below(40), 1 + random_below(3), 50);
       wait_fence();
+      if (i % 3 == 2) begin
+        wait_stream_done(5000);
+        wait_drained(500);
+      end
+      host_read(ADDR_FRAME_STATUS);
     end
     wait_stream_done(5000);
     wait_drained(500);
@@ -1723,6 +1801,7 @@
 
   task automatic run_core_reset();
     settings_t set = make_settings(0, 63, 0, 3, 1'b1, 1'b1, 96, 20, STEPS);
+    logic [31:0] value;
     power_up(1'b1);
     commit_settings(set);
 
@@ -1795,6 +1874,26 @@
       host_read(ADDR_LEAK);
       host_read(ADDR_COMMIT);
     end
+
+    // frame status in mid-traffic, then read in the first cycle after the reset
+    for (int i = 0; i < 4; i++) begin
+      commit_settings(set);
+      rec_ready_pct = i % 2 ? 70 : 100;
+      start_stream(16, 2, 100000, 1'b0);
+      cycles(70 + 11 * i);
+      host_read(ADDR_FRAME_STATUS);
+      generator_on = 1'b0;
+      core_reset_pulse(RESET_MIN);
+      status_read(value);
+      checks++;
+      if (value !== '0)
+        fail($sformatf("FRAME_STATUS read %h in the first cycle after a core reset", value));
+      outputs_free();
+      push_frame(16, 2, 60);
+      wait_stream_done(2000);
+      wait_drained(500);
+      host_read(ADDR_FRAME_STATUS);
+    end
     commit_settings(set);
     push_frame(16, 4, 60);
     wait_stream_done(2000);
@@ -1835,6 +1934,8 @@
 
   task automatic run_reg_reset();
     logic [31:0] held;
+    logic [31:0] earlier;
+    logic [31:0] later;
     logic [31:0] old_word;
     int word;
     power_up(1'b1);
@@ -1851,6 +1952,17 @@
       fail("reg_rdata changed in a register-port reset");
     host_read(ADDR_WEIGHT);
 
+    // frame status kept, with the beats handed out during the reset
+    for (int i = 0; i < 4; i++) begin
+      status_read(earlier);
+      cycles(3 + 9 * i);
+      reg_reset_pulse(RESET_MIN);
+      status_read(later);
+      checks++;
+      if (later === earlier)
+        fail("bench: no record beat was counted over a register-port reset in mid-traffic");
+    end
+
     // every cycle of each kind of handshake, outputs free
     for (int kind = 0; kind < 5; kind++)
       for (int step = 0; step < 20; step++)
@@ -1906,7 +2018,15 @@
     wait_stream_done(2000);
   endtask
 
-  task automatic checked_traffic(settings_t set);
+  // the frame status read comes first, in the first cycle after the reset
+  task automatic checked_traffic(settings_t set, bit cleared);
+    logic [31:0] value;
+    status_read(value);
+    checks++;
+    if (cleared && value !== '0)
+      fail($sformatf("FRAME_STATUS read %h in the first cycle after a core reset", value));
+    if (!cleared && value === '0)
+      fail("FRAME_STATUS cleared by a register-port reset alone");
     commit_settings(set);
     push_frame(16, 3, 60);
     host_read(ADDR_ID);
@@ -1952,7 +2072,7 @@
     cycles(8);
     reg_checks_on = 1'b1;
     load_tables();
-    checked_traffic(set);
+    checked_traffic(set, 1'b1);
 
     for (int i = 0; i < 8; i++) begin
       skew = 3.3 * i;
@@ -1963,7 +2083,7 @@
       // core alone
       #(skew);
       core_reset_pulse(RESET_MIN);
-      checked_traffic(set);
+      checked_traffic(set, 1'b1);
 
       // register port alone
       start_stream(16, 4, 100000, 1'b0);
@@ -1971,7 +2091,7 @@
       #(skew);
       reg_reset_pulse(RESET_MIN);
       generator_on = 1'b0;
-      checked_traffic(set);
+      checked_traffic(set, 1'b0);
 
       // together, then overlapping either way
       start_stream(16, 4, 100000, 1'b0);
@@ -2012,7 +2132,7 @@
           core_reset_release();
         end
       endcase
-      checked_traffic(set);
+      checked_traffic(set, 1'b1);
     end
   endtask
 
@@ -2228,6 +2348,133 @@
       fail("no frame start met each kind of COMMIT write at one edge");
   endtask
 
+  // frame status reads
+  // A read samples at the edge where a write would take effect. Near a reset the synchronizers
+  // can delay the take, so such a read may sample at any edge from its request to its acknowledge.
+  function automatic void check_status_read(realtime request_time, logic [31:0] value);
+    realtime take_time = request_time - 1.0 + REG_PERIOD;
+    realtime settled = request_time - 5 * REG_PERIOD;
+    int first_sample = first_core_edge_after(take_time - 0.5) + WRITE_EDGES;
+    int last_sample = first_core_edge_after(take_time + 0.5) + WRITE_EDGES;
+    bit found = 1'b0;
+    if (core_fall_time > settled || core_rise_time > settled || reg_fall_time > settled ||
+        reg_rise_time > settled) begin
+      first_sample = first_core_edge_after(request_time);
+      last_sample = cycle;
+    end
+    status_reads++;
+    checks++;
+    if (last_sample > cycle || cycle - first_sample > STATUS_HISTORY - 4) begin
+      fail($sformatf("bench: FRAME_STATUS read sampled at edges %0d to %0d is out of the history",
+                     first_sample, last_sample));
+      return;
+    end
+    for (int sample = first_sample; sample <= last_sample && !found; sample++)
+      found = value === status_history[(sample - 1) % STATUS_HISTORY];
+    status_last_edge = first_sample == last_sample ? first_sample : -1;
+    if (first_sample == last_sample)
+      status_exact_reads++;
+    if (!found)
+      fail($sformatf("FRAME_STATUS read %h (frame %0d, active %0d), expected %h at core edge %0d%s",
+                     value, value[31:24], value[21:0], status_history[(first_sample - 1) % STATUS_HISTORY],
+                     first_sample, first_sample == last_sample ? "" :
+                     $sformatf(" or a later value up to edge %0d", last_sample)));
+  endfunction
+
+  // The beat waits at the output until the read's sample edge is known, and is then handed out
+  // offset edges after the edge before it. At offset 0 the read samples at the edge that counts
+  // the beat, and above 0 during the stall.
+  task automatic status_edge_point(bit first_beat, int offset);
+    logic [31:0] value;
+    int planned = -1;
+    int waited = 0;
+
+    // two short frames, the held beat opening the second one or following its opening
+    wait_stream_done(2000);
+    wait_drained(500);
+    outputs_free();
+    hold_seq = accepted_seq + (first_beat ? 6 : 7);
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
+
+    // both sides idle, and the register side's take clear of core edges
+    repeat (2)
+      @(posedge reg_clk);
+    do
+      @(posedge reg_clk);
+    while (!clear_of_core_edges($realtime + 2 * REG_PERIOD));
+
+    fork
+      status_read(value);
+      begin
+        @(posedge reg_req);
+        if (reg_we !== 1'b0 || reg_addr !== ADDR_FRAME_STATUS)
+          fail("bench: another access went ahead of the placed FRAME_STATUS read");
+        planned = first_core_edge_after($realtime - 1.0 + REG_PERIOD) + WRITE_EDGES - 1 + offset;
+        if (planned <= cycle + 1)
+          fail($sformatf("bench: offset %0d needs the beat before the request", offset));
+        hold_release_edge = planned;
+      end
+    join
+    wait_drained(500);
+    checks++;
+    if (hold_handout_cycle != planned)
+      fail($sformatf("bench: held record beat handed out at core edge %0d, planned for %0d",
+                     hold_handout_cycle, planned));
+    else if (status_last_edge != planned + 1 - offset)
+      fail($sformatf("bench: FRAME_STATUS read not placed at core edge %0d", planned + 1 - offset));
+    else if (offset == 0 && (first_beat || hold_active > 0))
+      status_edge_hits[first_beat]++;
+    hold_seq = -1;
+  endtask
+
+  task automatic status_edge_walk();
+    for (int offset = -2; offset <= 2; offset++) begin
+      status_edge_point(1'b1, offset);
+      status_edge_point(1'b0, offset);
+    end
+
+    // a held beat without an active record shows nothing at its counting edge, so try again
+    for (int retry = 0; retry < 6 && status_edge_hits[0] == 0; retry++)
+      status_edge_point(1'b0, 0);
+
+    // one-beat frames until the frame number wraps
+    repeat (260)
+      push_frame(1, 1, 50);
+    wait_stream_done(5000);
+    wait_drained(500);
+    host_read(ADDR_FRAME_STATUS);
+
+    // with both fields away from 0, a write leaves the register as it is and its neighbours read 0
+    checks++;
+    if (status_model[31:24] == 8'd0 || status_model[21:0] == 22'd0)
+      fail("bench: FRAME_STATUS has a field at 0 before its write and its neighbours");
+    host_write(ADDR_FRAME_STATUS, ~status_model);
+    host_read(ADDR_FRAME_STATUS);
+    host_read(ADDR_ID);
+    host_read(16'h0009);
+    host_read(16'h000f);
+    host_read(16'h0018);
+    host_read(16'h0108);
+    host_read(16'h8008);
+    host_read(ADDR_FRAME_STATUS);
+
+    $display("FRAME_STATUS reads at the edge that counts a beat: %0d, that restarts the count: %0d",
+             status_edge_hits[0], status_edge_hits[1]);
+    if (status_edge_hits[0] == 0 || status_edge_hits[1] == 0)
+      fail("no FRAME_STATUS read met the edge that counts a beat and the edge that restarts the count");
+  endtask
+
   // sequence
   task automatic finish_run();
     if (rec_seq != accepted_seq || drv_seq != accepted_seq)
@@ -2237,6 +2484,8 @@
     $display("writes cut by a register-port reset: %0d carried out, %0d dropped", cut_writes_done,
              cut_writes_dropped);
     $display("largest number of records in flight: %0d", in_flight_max);
+    $display("FRAME_STATUS reads: %0d, %0d of them at an exact edge, last frame number %0d", status_reads,
+             status_exact_reads, status_model[31:24]);
     $display("%0d checks, %0d mismatches, %0.1f us", checks, errors, $realtime / 1000.0);
     if (errors == 0)
       $display("BENCH PASS");
@@ -2288,6 +2537,7 @@
     outputs_free();
     wait_drained(2000);
     cycles(50);
+    host_read(ADDR_FRAME_STATUS);
     finish_run();
   end
 
