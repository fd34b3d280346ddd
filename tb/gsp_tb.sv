`timescale 1ns/1ps

module gsp_tb;
  import gsp_ref_pkg::*;

  localparam int SLOTS = 256;
  localparam int LOG_SIZE = 64;
  localparam int PANEL_PIXELS = 8192;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime RESET_MIN = 160.0;
  localparam int RECORD_LATENCY = 9;
  localparam int DRIVE_LATENCY = 5;

  typedef struct packed {
    logic [191:0] rec;
    logic [15:0]  tgt;
    logic         last;
    logic         user;
  } stream_beat_t;

  typedef struct packed {
    logic [191:0] rec;
    logic [15:0]  tgt;
    logic         last;
    logic         user;
    logic [9:0]   column;
    logic [11:0]  line;
    settings_t    set;
    int           ver_min;
    int           ver_max;
    int           accept_cycle;
  } entry_t;

  // run options
  string test_name = "workload";
  int seed = 1;
  realtime core_period = 8.695;
  realtime core_high = 4.348;
  realtime reg_phase = 11.3;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic         rec_in_tvalid = 1'b0;
  wire          rec_in_tready;
  logic [191:0] rec_in_tdata = '0;
  logic         rec_in_tlast = 1'b0;
  logic         rec_in_tuser = 1'b0;
  logic         tgt_tvalid = 1'b0;
  wire          tgt_tready;
  logic [15:0]  tgt_tdata = '0;
  wire          rec_out_tvalid;
  logic         rec_out_tready = 1'b0;
  wire [191:0]  rec_out_tdata;
  wire          rec_out_tlast;
  wire          rec_out_tuser;
  wire          drv_valid;
  logic         drv_ready = 1'b0;
  wire [7:0]    drv_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire [7:0]    scan_out;

  gsp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .rec_in_tvalid (rec_in_tvalid),
    .rec_in_tready (rec_in_tready),
    .rec_in_tdata  (rec_in_tdata),
    .rec_in_tlast  (rec_in_tlast),
    .rec_in_tuser  (rec_in_tuser),
    .tgt_tvalid    (tgt_tvalid),
    .tgt_tready    (tgt_tready),
    .tgt_tdata     (tgt_tdata),
    .rec_out_tvalid(rec_out_tvalid),
    .rec_out_tready(rec_out_tready),
    .rec_out_tdata (rec_out_tdata),
    .rec_out_tlast (rec_out_tlast),
    .rec_out_tuser (rec_out_tuser),
    .drv_valid     (drv_valid),
    .drv_ready     (drv_ready),
    .drv_data      (drv_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // errors and random numbers
  int errors = 0;
  int checks = 0;
  int cycle = 0;
  logic [31:0] prng_state = 32'h1234_5678;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH MISMATCH at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic logic [31:0] random32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic string record_text(record_t rec);
    return $sformatf("R=%0d Q=%0d G=%0d W=%0d P=%0d A=%0d D=%0d res=%0d", rec.r, rec.q, rec.g,
                     rec.w, rec.p, rec.a, rec.d, rec.reserved);
  endfunction

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    reg_phase = 5.1 + 3.7 * (seed % 9);
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // reset edges are kept 0.3 ns away from both rising clock edges, so every simulator orders
  // them the same way against the synchronizers
  function automatic bit near_edge(realtime t);
    realtime core_offset = t - (core_period - core_high);
    realtime reg_offset = t - reg_phase;
    core_offset = core_offset - $floor(core_offset / core_period) * core_period;
    reg_offset = reg_offset - $floor(reg_offset / REG_PERIOD) * REG_PERIOD;
    return core_offset < 0.3 || core_offset > core_period - 0.3 || reg_offset < 0.3 ||
           reg_offset > REG_PERIOD - 0.3;
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime))
      #0.25;
  endtask

  // table shadows and write log
  logic [31:0] wave_image [512];
  logic [63:0] model_image [256];
  logic [31:0] wave_now [512];
  logic [63:0] model_now [256];
  logic        log_wave [LOG_SIZE];
  logic [8:0]  log_word [LOG_SIZE];
  logic [63:0] log_old [LOG_SIZE];
  logic [63:0] log_new [LOG_SIZE];
  int version = 0;
  int done_version = 0;
  int unresolved_version = 0;

  function automatic logic [31:0] wave_at(logic [8:0] word, int ver);
    logic [31:0] value = wave_now[word];
    for (int v = version; v > ver; v--)
      if (log_wave[v % LOG_SIZE] && log_word[v % LOG_SIZE] == word)
        value = log_old[v % LOG_SIZE][31:0];
    return value;
  endfunction

  function automatic logic [63:0] model_at(logic [7:0] word, int ver);
    logic [63:0] value = model_now[word];
    for (int v = version; v > ver; v--)
      if (!log_wave[v % LOG_SIZE] && log_word[v % LOG_SIZE] == {1'b0, word})
        value = log_old[v % LOG_SIZE];
    return value;
  endfunction

  // control shadow, coordinates and beat entries
  control_t ctrl = '0;
  control_t ctrl_before_reset = '0;
  entry_t entries [SLOTS];
  int accepted_seq = 0;
  int rec_seq = 0;
  int drv_seq = 0;
  int rec_lb = 0;
  int drv_lb = 0;
  logic [9:0] last_column = '0;
  logic [11:0] last_line = '0;
  logic last_tlast = 1'b0;
  bit coordinates_known = 1'b1;
  int frames_started = 0;

  function automatic logic [199:0] evaluate(entry_t e, int ver);
    logic [191:0] records;
    logic [7:0] codes;
    record_t rec;
    record_t opened;
    logic [3:0] target;
    logic [11:0] x;
    logic [31:0] wave_word;
    logic [63:0] model_word;
    pixel_t result;
    for (int lane = 0; lane < LANES; lane++) begin
      rec = e.rec[48 * lane +: 48];
      target = e.tgt[4 * lane +: 4];
      x = {e.column, 2'(lane)};
      opened = pixel_open(rec, target, x, e.line, e.set);
      wave_word = '0;
      model_word = '0;
      if (opened.a) begin
        wave_word = wave_at(wave_address(opened), ver);
        model_word = model_at(pixel_model_address(opened, wave_word), ver);
      end
      result = pixel_step(rec, target, x, e.line, e.set, wave_word, model_word);
      records[48 * lane +: 48] = result.rec;
      codes[2 * lane +: 2] = result.code;
    end
    return {records, codes};
  endfunction

  // stream source and sinks
  stream_beat_t beat_q [$];
  stream_beat_t source_beat;
  bit source_loaded = 1'b0;
  int source_rec_wait = 0;
  int source_tgt_wait = 0;
  int source_offset_max = 0;
  int source_gap_pct = 0;
  int rec_ready_pct = 100;
  int drv_ready_pct = 100;
  int burst_pct = 0;
  int burst_max = 1;
  bit rec_hold = 1'b0;
  bit drv_hold = 1'b0;
  int rec_burst_left = 0;
  int drv_burst_left = 0;

  // frame-start fence against settings accesses
  bit tuser_pending = 1'b0;
  int tuser_accept_cycle = -1;
  int tuser_seq = 0;
  bit settings_busy = 1'b0;
  bit settings_unresolved = 1'b0;
  logic [15:0] unresolved_addr = '0;
  logic [31:0] unresolved_data = '0;
  bit table_active = 1'b0;
  realtime table_hold_until = 0.0;
  int last_stall_cycle = 0;
  int last_table_cycle = 0;

  // register writes aimed at a frame start
  bit collision_on = 1'b0;
  int collision_kind = 0;
  logic [15:0] collision_addr = '0;
  logic [31:0] collision_data = '0;
  int collision_write_cycle = -1;
  int collision_frame_cycle = -1;
  int frame_release_cycle = 0;
  int collision_points [4] = '{default: 0};
  int same_edge_hits [4] = '{default: 0};

  // resets seen by the bench
  bit core_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  int core_resets = 0;
  int edges_since_release = 0;
  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;
  realtime reg_fall_time = -1.0;

  // figures and coverage counts
  int opened_pixels = 0;
  int hazard_beats = 0;
  int cut_writes_done = 0;
  int cut_writes_dropped = 0;
  int record_beats = 0;
  realtime first_record_time = 0.0;
  realtime last_record_time = 0.0;
  int latency_max = 0;
  int exact_beats = 0;
  bit measure_on = 1'b0;
  int measured_beats = 0;
  realtime measure_first = 0.0;
  realtime measure_last = 0.0;
  int measure_latency = 0;

  // generator
  bit generator_on = 1'b0;
  bit feedback = 1'b0;
  int gen_columns = 16;
  int gen_lines = 4;
  int gen_column = 0;
  int gen_line = 0;
  int gen_beats_left = 0;
  int active_pct = 60;
  int same_target_pct = 20;
  int target_period = 4;
  int gen_frame = 0;
  bit hot_words = 1'b0;
  record_t panel [PANEL_PIXELS];
  logic [3:0] panel_target [PANEL_PIXELS];

  function automatic record_t random_record(int percent_active);
    record_t rec = {random32(), random32()};
    rec.a = random_below(100) < percent_active;
    return rec;
  endfunction

  function automatic stream_beat_t next_beat();
    stream_beat_t beat;
    record_t rec;
    int pixel;
    beat.user = gen_column == 0 && gen_line == 0;
    beat.last = gen_column == gen_columns - 1;
    if (beat.user && feedback && gen_frame % target_period == 0)
      for (int i = 0; i < gen_columns * gen_lines * LANES; i++)
        panel_target[i] = 4'(random32());
    for (int lane = 0; lane < LANES; lane++) begin
      pixel = (gen_line * gen_columns + gen_column) * LANES + lane;
      if (feedback) begin
        rec = panel[pixel];
        beat.tgt[4 * lane +: 4] = panel_target[pixel];
      end else begin
        rec = random_record(active_pct);
        beat.tgt[4 * lane +: 4] = random_below(100) < same_target_pct ? rec.g : 4'(random32());
      end
      if (hot_words) begin
        // active pixels on four waveform words and four model words
        rec.a = 1'b1;
        rec.w = {5'd9, 2'(random32())};
        rec.p = {2'd0, 4'(random32())};
        rec.r[11:9] = 3'd5;
        rec.q = {3'b000, 7'(random32())};
      end
      beat.rec[48 * lane +: 48] = rec;
    end
    gen_column++;
    if (gen_column == gen_columns) begin
      gen_column = 0;
      gen_line++;
      if (gen_line == gen_lines) begin
        gen_line = 0;
        gen_frame++;
      end
    end
    return beat;
  endfunction

  task automatic start_stream(int columns, int lines, int beats, bit use_feedback);
    gen_columns = columns;
    gen_lines = lines;
    gen_column = 0;
    gen_line = 0;
    gen_frame = 0;
    gen_beats_left = beats;
    feedback = use_feedback;
    generator_on = 1'b1;
  endtask

  function automatic void restart_frame();
    gen_column = 0;
    gen_line = 0;
  endfunction

  // beat acceptance
  function automatic void accept_beat();
    entry_t e;
    logic [199:0] expected;
    e.rec = rec_in_tdata;
    e.tgt = tgt_tdata;
    e.last = rec_in_tlast;
    e.user = rec_in_tuser;
    if (e.user) begin
      e.column = '0;
      e.line = '0;
      coordinates_known = 1'b1;
      ctrl = frame_start(ctrl);
      frames_started++;
      tuser_accept_cycle = cycle;
      tuser_seq = accepted_seq;
      if (collision_on) begin
        if (cycle != collision_frame_cycle)
          fail($sformatf("bench: frame start accepted at cycle %0d, planned for %0d", cycle,
                         collision_frame_cycle));
        collision_points[collision_kind]++;
        if (cycle == collision_write_cycle)
          same_edge_hits[collision_kind]++;
      end
    end else if (last_tlast) begin
      e.column = '0;
      e.line = last_line + 12'd1;
    end else begin
      e.column = last_column + 10'd1;
      e.line = last_line;
    end
    last_column = e.column;
    last_line = e.line;
    last_tlast = e.last;
    e.set = ctrl.frame_set;
    e.ver_min = done_version;
    e.ver_max = version;
    e.accept_cycle = cycle;

    // coordinates and per-stage settings after a core reset are defined only from the next
    // frame start, so the bench sends no beat there that would depend on them
    if (!coordinates_known && e.set.arm)
      fail("bench: armed beat without known coordinates");

    entries[accepted_seq % SLOTS] = e;
    accepted_seq++;
    source_loaded = 1'b0;
    if (feedback) begin
      expected = evaluate(e, e.ver_max);
      for (int lane = 0; lane < LANES; lane++)
        panel[(int'(e.line) * gen_columns + int'(e.column)) * LANES + lane] =
            expected[8 + 48 * lane +: 48];
    end
  endfunction

  function automatic bit timing_exact(entry_t e);
    return last_stall_cycle < e.accept_cycle - 2 && last_table_cycle < e.accept_cycle - 3;
  endfunction

  function automatic void check_record();
    entry_t e;
    logic [199:0] expected;
    int found = -1;
    int first;
    int latency;
    record_t got;
    record_t want;
    if (rec_seq == accepted_seq) begin
      fail("record beat with no accepted input beat");
      return;
    end
    e = entries[rec_seq % SLOTS];
    first = e.ver_min > rec_lb ? e.ver_min : rec_lb;
    for (int v = first; v <= e.ver_max; v++) begin
      expected = evaluate(e, v);
      if (rec_out_tdata === expected[199:8]) begin
        found = v;
        break;
      end
    end
    checks++;
    if (e.ver_max > e.ver_min && evaluate(e, e.ver_min) !== evaluate(e, e.ver_max))
      hazard_beats++;
    if (found < 0) begin
      expected = evaluate(e, e.ver_max);
      for (int lane = 0; lane < LANES; lane++) begin
        got = rec_out_tdata[48 * lane +: 48];
        want = expected[8 + 48 * lane +: 48];
        if (got !== want)
          fail($sformatf("record beat %0d (accepted at cycle %0d, x %0d, line %0d) lane %0d: expected %s, got %s (input %s, target %0d)",
                         rec_seq, e.accept_cycle, 4 * e.column + lane, e.line, lane, record_text(want),
                         record_text(got), record_text(e.rec[48 * lane +: 48]), e.tgt[4 * lane +: 4]));
      end
      if (rec_out_tdata === expected[199:8])
        fail($sformatf("record beat %0d: read a table version outside %0d to %0d", rec_seq, first, e.ver_max));
    end else begin
      rec_lb = found;
      for (int lane = 0; lane < LANES; lane++)
        if (!e.rec[48 * lane + 39] && rec_out_tdata[48 * lane + 39])
          opened_pixels++;
    end
    if (rec_out_tlast !== e.last || rec_out_tuser !== e.user)
      fail($sformatf("record beat %0d: tlast %b tuser %b, expected %b %b", rec_seq, rec_out_tlast,
                     rec_out_tuser, e.last, e.user));
    latency = cycle - e.accept_cycle;
    if (latency < RECORD_LATENCY)
      fail($sformatf("record beat %0d left after %0d cycles", rec_seq, latency));
    if (timing_exact(e)) begin
      exact_beats++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != RECORD_LATENCY)
        fail($sformatf("record beat %0d left after %0d cycles with the outputs ready", rec_seq, latency));
    end
    if (record_beats == 0)
      first_record_time = $realtime;
    last_record_time = $realtime;
    record_beats++;
    if (measure_on) begin
      if (measured_beats == 0)
        measure_first = $realtime;
      measure_last = $realtime;
      measured_beats++;
      if (timing_exact(e) && latency > measure_latency)
        measure_latency = latency;
    end
    if (tuser_pending && tuser_accept_cycle >= 0 && rec_seq >= tuser_seq)
      tuser_pending = 1'b0;
    rec_seq++;
  endfunction

  function automatic void check_drive();
    entry_t e;
    logic [199:0] expected;
    int found = -1;
    int first;
    int latency;
    if (drv_seq == accepted_seq) begin
      fail("drive word with no accepted input beat");
      return;
    end
    e = entries[drv_seq % SLOTS];
    first = e.ver_min > drv_lb ? e.ver_min : drv_lb;
    for (int v = first; v <= e.ver_max; v++) begin
      expected = evaluate(e, v);
      if (drv_data === expected[7:0]) begin
        found = v;
        break;
      end
    end
    checks++;
    if (found < 0) begin
      expected = evaluate(e, e.ver_max);
      fail($sformatf("drive word %0d (accepted at cycle %0d, x %0d, line %0d): expected %h, got %h",
                     drv_seq, e.accept_cycle, 4 * e.column, e.line, expected[7:0], drv_data));
    end else
      drv_lb = found;
    latency = cycle - e.accept_cycle;
    if (latency < DRIVE_LATENCY)
      fail($sformatf("drive word %0d left after %0d cycles", drv_seq, latency));
    if (timing_exact(e) && latency != DRIVE_LATENCY)
      fail($sformatf("drive word %0d left after %0d cycles with the outputs ready", drv_seq, latency));
    if (tuser_pending && tuser_accept_cycle >= 0 && drv_seq >= tuser_seq)
      tuser_pending = 1'b0;
    drv_seq++;
  endfunction

  // core clock monitor, source and sinks
  logic rec_stalled = 1'b0;
  logic drv_stalled = 1'b0;
  logic [193:0] rec_held = '0;
  logic [7:0] drv_held = '0;
  int resets_at_last_edge = 0;

  // records inside the block, from the record ports alone
  localparam int IN_FLIGHT_LIMIT = 11;
  int in_flight = 0;
  int in_flight_max = 0;

  function automatic logic sink_ready(bit hold, int percent, inout int burst_left);
    if (hold)
      return 1'b0;
    if (burst_left > 0) begin
      burst_left--;
      return 1'b0;
    end
    if (burst_pct > 0 && random_below(100) < burst_pct) begin
      burst_left = random_below(burst_max);
      return 1'b0;
    end
    return random_below(100) < percent;
  endfunction

  always @(posedge core_clk) begin
    bit rec_hs;
    bit tgt_hs;
    bit quiet;
    cycle++;

    // reset windows
    if (!core_rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;
    quiet = core_reset_seen && edges_since_release <= 2;

    if (core_reset_seen) begin
      if ($isunknown({rec_in_tready, tgt_tready, rec_out_tvalid, drv_valid}))
        fail($sformatf("unknown stream handshake: rec_in_tready %b tgt_tready %b rec_out_tvalid %b drv_valid %b",
                       rec_in_tready, tgt_tready, rec_out_tvalid, drv_valid));
      if (quiet && (rec_in_tready || tgt_tready || rec_out_tvalid || drv_valid))
        fail($sformatf("port active in core reset: rec_in_tready %b tgt_tready %b rec_out_tvalid %b drv_valid %b",
                       rec_in_tready, tgt_tready, rec_out_tvalid, drv_valid));
      if (rec_in_tready === 1'b1 && tgt_tvalid !== 1'b1)
        fail("rec_in_tready high while tgt_tvalid is low");
      if (tgt_tready === 1'b1 && rec_in_tvalid !== 1'b1)
        fail("tgt_tready high while rec_in_tvalid is low");
    end

    if (rec_out_tready !== 1'b1 || drv_ready !== 1'b1)
      last_stall_cycle = cycle;
    if (table_active || $realtime < table_hold_until)
      last_table_cycle = cycle;

    // output stability
    if (core_rst_n && resets_at_last_edge == core_resets) begin
      if (rec_stalled && (rec_out_tvalid !== 1'b1 ||
                          {rec_out_tdata, rec_out_tlast, rec_out_tuser} !== rec_held))
        fail("record output changed while waiting for rec_out_tready");
      if (drv_stalled && (drv_valid !== 1'b1 || drv_data !== drv_held))
        fail("drive output changed while waiting for drv_ready");
    end
    resets_at_last_edge = core_resets;
    rec_stalled = core_reset_seen && rec_out_tvalid === 1'b1 && rec_out_tready !== 1'b1;
    rec_held = {rec_out_tdata, rec_out_tlast, rec_out_tuser};
    drv_stalled = core_reset_seen && drv_valid === 1'b1 && drv_ready !== 1'b1;
    drv_held = drv_data;

    // in-flight bound
    // A beat accepted at the edge where another leaves counts before the leaving one, so no beat
    // may be accepted while eleven records are inside.
    if (!core_rst_n)
      in_flight = 0;
    else if (core_reset_seen) begin
      if (rec_in_tvalid === 1'b1 && rec_in_tready === 1'b1)
        in_flight++;
      if (in_flight > in_flight_max)
        in_flight_max = in_flight;
      if (in_flight > IN_FLIGHT_LIMIT)
        fail($sformatf("%0d records in flight, over the queue bound of %0d", in_flight, IN_FLIGHT_LIMIT));
      if (rec_out_tvalid === 1'b1 && rec_out_tready === 1'b1)
        in_flight--;
    end

    // handshakes
    if (core_reset_seen) begin
      rec_hs = rec_in_tvalid === 1'b1 && rec_in_tready === 1'b1;
      tgt_hs = tgt_tvalid === 1'b1 && tgt_tready === 1'b1;
      if (rec_hs != tgt_hs)
        fail("record and target beats accepted apart");
      if (rec_hs && tgt_hs)
        accept_beat();
      if (rec_out_tvalid === 1'b1 && rec_out_tready === 1'b1)
        check_record();
      if (drv_valid === 1'b1 && drv_ready === 1'b1)
        check_drive();
    end

    // the write of a collision point reaches the model after a frame start accepted at this
    // edge, so one that enters the start unit at the write's own edge acts first
    if (collision_on && cycle == collision_write_cycle)
      ctrl = register_write(ctrl, collision_addr, collision_data);

    // frame-start fence
    if (tuser_pending && tuser_accept_cycle >= 0 && cycle >= tuser_accept_cycle + 3 &&
        last_stall_cycle < tuser_accept_cycle - 2 && last_table_cycle < tuser_accept_cycle - 3)
      tuser_pending = 1'b0;

    // generator
    if (generator_on)
      for (int i = 0; i < 3 && beat_q.size() < 24; i++) begin
        if (gen_beats_left == 0) begin
          generator_on = 1'b0;
          break;
        end
        beat_q.push_back(next_beat());
        gen_beats_left--;
      end

    // source
    if (!source_loaded && beat_q.size() > 0 &&
        !(beat_q[0].user && ((settings_busy && !collision_on) || cycle < frame_release_cycle)) &&
        !(source_gap_pct > 0 && random_below(100) < source_gap_pct)) begin
      int offset;
      source_beat = beat_q.pop_front();
      source_loaded = 1'b1;
      offset = source_offset_max > 0 ? random_below(2 * source_offset_max + 1) - source_offset_max : 0;
      source_rec_wait = offset < 0 ? -offset : 0;
      source_tgt_wait = offset > 0 ? offset : 0;
      if (source_beat.user) begin
        tuser_pending = 1'b1;
        tuser_accept_cycle = -1;
      end
    end
    if (source_loaded && source_rec_wait == 0) begin
      rec_in_tvalid <= 1'b1;
      rec_in_tdata <= source_beat.rec;
      rec_in_tlast <= source_beat.last;
      rec_in_tuser <= source_beat.user;
    end else begin
      rec_in_tvalid <= 1'b0;
      rec_in_tdata <= {6{random32()}};
      rec_in_tlast <= random32() % 2;
      rec_in_tuser <= random32() % 2;
    end
    if (source_loaded && source_tgt_wait == 0) begin
      tgt_tvalid <= 1'b1;
      tgt_tdata <= source_beat.tgt;
    end else begin
      tgt_tvalid <= 1'b0;
      tgt_tdata <= 16'(random32());
    end
    if (source_rec_wait > 0)
      source_rec_wait--;
    if (source_tgt_wait > 0)
      source_tgt_wait--;

    // sinks
    rec_out_tready <= sink_ready(rec_hold, rec_ready_pct, rec_burst_left);
    drv_ready <= sink_ready(drv_hold, drv_ready_pct, drv_burst_left);
  end

  // register port monitor
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  bit host_reading = 1'b0;
  bit reg_checks_on = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail("reg_ack high in register-port reset");
      if (reg_ack === 1'b1 && ack_before === 1'b0 && reg_req !== 1'b1)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1 && reg_req === 1'b1 && reg_rst_n &&
          !(core_fall_time >= 0.0 && $realtime - core_fall_time < 200.0))
        fail("reg_ack fell while the request was still high");
      if (reg_ack === 1'b1 && ack_before === 1'b1 && host_reading && reg_rdata !== rdata_before)
        fail("reg_rdata changed while reg_ack was high");
      if (core_fall_time >= 0.0 && !core_rst_n && $realtime - core_fall_time > 3 * REG_PERIOD &&
          reg_ack === 1'b1 && ack_before === 1'b0)
        fail("reg_ack rose while the core was in reset");
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  // resets
  task automatic core_reset_assert();
    clear_of_edges();
    core_rst_n = 1'b0;
    core_reset_seen = 1'b1;
    core_resets++;
    core_fall_time = $realtime;
    ctrl_before_reset = ctrl;
    ctrl = '0;
    rec_seq = accepted_seq;
    drv_seq = accepted_seq;
    beat_q.delete();
    source_loaded = 1'b0;
    tuser_pending = 1'b0;
    last_column = '0;
    last_line = '0;
    last_tlast = 1'b0;
    coordinates_known = 1'b0;
    restart_frame();
  endtask

  task automatic core_reset_release();
    clear_of_edges();
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic reg_reset_assert();
    clear_of_edges();
    reg_rst_n = 1'b0;
    reg_reset_seen = 1'b1;
    reg_fall_time = $realtime;
    #0.05;
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall at once in register-port reset");
  endtask

  task automatic reg_reset_release();
    clear_of_edges();
    reg_rst_n = 1'b1;
  endtask

  function automatic realtime pulse_length(realtime length);
    realtime result = length;
    while (near_edge($realtime + result))
      result += 0.25;
    return result;
  endfunction

  task automatic core_reset_pulse(realtime length);
    core_reset_assert();
    #(pulse_length(length));
    core_reset_release();
  endtask

  task automatic reg_reset_pulse(realtime length);
    reg_reset_assert();
    #(pulse_length(length) - 0.05);
    reg_reset_release();
  endtask

  // register port host
  int host_timeout = 4000;

  function automatic void table_write_begin(logic [15:0] addr, logic [31:0] data);
    int slot;
    version++;
    slot = version % LOG_SIZE;
    log_wave[slot] = is_wave_address(addr);
    if (log_wave[slot]) begin
      log_word[slot] = addr[8:0];
      log_old[slot] = {32'd0, wave_now[addr[8:0]]};
      log_new[slot] = {32'd0, data};
      wave_now[addr[8:0]] = data;
    end else begin
      log_word[slot] = {1'b0, addr[8:1]};
      log_old[slot] = model_now[addr[8:1]];
      log_new[slot] = addr[0] ? {data, log_old[slot][31:0]} : {log_old[slot][63:32], data};
      model_now[addr[8:1]] = log_new[slot];
    end

    // the two newest accepted beats may still wait in the input slice behind the bubble
    for (int s = accepted_seq - 2; s < accepted_seq; s++)
      if (s >= 0 && (s >= rec_seq || s >= drv_seq))
        entries[s % SLOTS].ver_max = version;
  endfunction

  function automatic void table_write_dropped(int ver);
    int slot = ver % LOG_SIZE;
    if (rec_lb >= ver || drv_lb >= ver)
      fail("an output used the word of a table write that was dropped");
    log_new[slot] = log_old[slot];
    if (log_wave[slot])
      wave_now[log_word[slot]] = log_old[slot][31:0];
    else
      model_now[log_word[slot][7:0]] = log_old[slot];
    done_version = ver;
  endfunction

  function automatic logic [31:0] table_read_value(logic [15:0] addr);
    logic [63:0] word;
    if (is_wave_address(addr))
      return wave_now[addr[8:0]];
    word = model_now[addr[8:1]];
    return addr[0] ? word[63:32] : word[31:0];
  endfunction

  // resolves an access that a register-port reset cut short from its read-back
  function automatic void resolve(logic [15:0] addr, logic [31:0] value);
    control_t written;
    int slot;
    logic [31:0] old_value;
    logic [31:0] new_value;
    if (settings_unresolved && addr == unresolved_addr) begin
      written = register_write(ctrl, unresolved_addr, unresolved_data);
      if (value === register_read(written, addr) && value !== register_read(ctrl, addr)) begin
        ctrl = written;
        cut_writes_done++;
      end else if (value === register_read(ctrl, addr))
        cut_writes_dropped++;
      else if (value !== register_read(ctrl, addr))
        fail($sformatf("register %h after a cut write reads %h, neither old %h nor new %h", addr,
                       value, register_read(ctrl, addr), register_read(written, addr)));
      settings_unresolved = 1'b0;
      settings_busy = 1'b0;
    end
    if (unresolved_version > done_version) begin
      slot = unresolved_version % LOG_SIZE;
      if (log_wave[slot] == is_wave_address(addr) &&
          log_word[slot] == (is_wave_address(addr) ? addr[8:0] : {1'b0, addr[8:1]})) begin
        old_value = log_wave[slot] ? log_old[slot][31:0] : (addr[0] ? log_old[slot][63:32] : log_old[slot][31:0]);
        new_value = log_wave[slot] ? log_new[slot][31:0] : (addr[0] ? log_new[slot][63:32] : log_new[slot][31:0]);
        if (value === new_value) begin
          done_version = unresolved_version;
          cut_writes_done++;
        end else if (value === old_value) begin
          table_write_dropped(unresolved_version);
          cut_writes_dropped++;
        end
        else
          fail($sformatf("table word %h after a cut write reads %h, neither old %h nor new %h", addr,
                         value, old_value, new_value));
      end
    end
  endfunction

  bit host_lock = 1'b0;
  bit host_go = 1'b0;
  bit host_write_request = 1'b0;
  logic [15:0] host_addr_request = '0;
  logic [31:0] host_data_request = '0;
  logic [31:0] host_rdata = '0;
  bit host_done = 1'b0;

  // one process carries out every access, so the handshake code exists once in the build
  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output bit done);
    while (host_lock)
      @(posedge reg_clk);
    host_lock = 1'b1;
    host_write_request = write;
    host_addr_request = addr;
    host_data_request = data;
    host_go = 1'b1;
    wait (!host_go);
    rdata = host_rdata;
    done = host_done;
    host_lock = 1'b0;
  endtask

  initial forever begin
    wait (host_go);
    host_access_locked(host_write_request, host_addr_request, host_data_request, host_rdata, host_done);
    host_go = 1'b0;
  end

  task automatic host_access_locked(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                    output logic [31:0] rdata, output bit done);
    bit settings_access;
    bit table_access;
    bit stale;
    int edges;
    int my_version;
    realtime request_time;
    logic [31:0] expected;

    done = 1'b0;
    rdata = 'x;
    settings_access = addr >= ADDR_COMMIT && addr <= ADDR_STEP && (write || addr == ADDR_COMMIT);
    table_access = is_wave_address(addr) || is_model_address(addr);

    // wait for the port to be out of reset and idle
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while ((!reg_rst_n || reg_ack !== 1'b0) && edges < host_timeout);
    if (edges >= host_timeout) begin
      fail($sformatf("register port not idle before an access to %h", addr));
      return;
    end
    if (settings_access) begin
      while (tuser_pending)
        @(posedge reg_clk);
      settings_busy = 1'b1;
    end
    if (table_access) begin
      table_active = 1'b1;
      if (write) begin
        table_write_begin(addr, data);
        my_version = version;
      end
    end

    // the host drives 1 ns after the edge at which it samples, so no simulator can order its
    // change before the flops that sample it at the same edge
    #1;
    host_reading = !write;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    request_time = $realtime;
    edges = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n || edges >= host_timeout) begin
        if (reg_rst_n)
          fail($sformatf("no acknowledge for the access to %h", addr));
        reg_req = 1'b0;
        host_reading = 1'b0;
        if (settings_access && write) begin
          settings_unresolved = 1'b1;
          unresolved_addr = addr;
          unresolved_data = data;
        end else if (settings_access)
          settings_busy = 1'b0;
        if (table_access) begin
          table_active = 1'b0;
          table_hold_until = $realtime + 400.0;
          if (write)
            unresolved_version = my_version;
        end
        return;
      end
      if (reg_ack === 1'b1)
        break;
      edges++;
    end
    rdata = reg_rdata;

    // a reset that began after the request and was still on when the acknowledge arrived means
    // that the core carried the access out before the reset, which then cleared its effect
    stale = core_fall_time > request_time && (core_rise_time < core_fall_time || !core_rst_n);

    // bookkeeping at the acknowledge, before a later reset can clear what it recorded
    if (table_access) begin
      if (write)
        done_version = my_version;
      else begin
        resolve(addr, rdata);
        expected = table_read_value(addr);
        checks++;
        if (rdata !== expected)
          fail($sformatf("table read of %h returned %h, expected %h", addr, rdata, expected));
      end
    end else if (write) begin
      if (!stale && !collision_on)
        ctrl = register_write(ctrl, addr, data);
      if (settings_access)
        settings_busy = 1'b0;
    end else begin
      resolve(addr, rdata);
      expected = register_read(stale ? ctrl_before_reset : ctrl, addr);
      checks++;
      if (rdata !== expected)
        fail($sformatf("register read of %h returned %h, expected %h", addr, rdata, expected));
      if (settings_access)
        settings_busy = 1'b0;
    end

    #1;
    reg_req = 1'b0;
    reg_we = random32() % 2;
    reg_addr = 16'(random32());
    reg_wdata = random32();
    edges = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n || reg_ack === 1'b0 || edges >= host_timeout)
        break;
      edges++;
    end
    if (edges >= host_timeout)
      fail($sformatf("reg_ack stayed high after the access to %h", addr));
    host_reading = 1'b0;
    done = 1'b1;
    if (table_access) begin
      table_active = 1'b0;
      table_hold_until = $realtime + 40.0;
    end
  endtask

  task automatic host_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    host_access(1'b1, addr, data, unused, done);
    if (!done && reg_rst_n)
      fail($sformatf("write to %h not completed", addr));
  endtask

  task automatic host_read(logic [15:0] addr);
    logic [31:0] unused;
    bit done;
    host_access(1'b0, addr, '0, unused, done);
    if (!done && reg_rst_n)
      fail($sformatf("read of %h not completed", addr));
  endtask

  function automatic logic [15:0] wave_reg(int lane, int word);
    return ADDR_WAVE | 16'({2'(lane), 9'(word)});
  endfunction

  function automatic logic [15:0] model_reg(int lane, int word, int half);
    return ADDR_MODEL | 16'({2'(lane), 8'(word), 1'(half)});
  endfunction

  // table loading and settings
  task automatic load_tables();
    for (int word = 0; word < 512; word++)
      host_write(wave_reg(random_below(4), word), wave_image[word]);
    for (int word = 0; word < 256; word++) begin
      host_write(model_reg(random_below(4), word, 0), model_image[word][31:0]);
      host_write(model_reg(random_below(4), word, 1), model_image[word][63:32]);
    end
  endtask

  function automatic settings_t make_settings(int x_first, int x_last, int y_first, int y_last,
                                              bit arm, bit forced, int weight, int leak,
                                              logic [31:0] steps);
    settings_t set;
    set.x_first = 12'(x_first);
    set.x_last = 12'(x_last);
    set.y_first = 12'(y_first);
    set.y_last = 12'(y_last);
    set.arm = arm;
    set.forced = forced;
    set.weight = 8'(weight);
    set.leak = 8'(leak);
    set.steps = steps;
    return set;
  endfunction

  localparam logic [31:0] STEPS = {8'(-6), 8'(-24), 8'd24, 8'd0};

  function automatic settings_t random_settings();
    settings_t set;
    logic [31:0] bits = random32();
    set.x_first = 12'(random_below(48));
    set.x_last = set.x_first + 12'(random_below(64));
    set.y_first = 12'(random_below(4));
    set.y_last = set.y_first + 12'(random_below(4));
    set.arm = bits[0] | bits[1];
    set.forced = bits[2];
    set.weight = 8'(random32());
    set.leak = 8'(random32());
    set.steps = random32();
    return set;
  endfunction

  task automatic write_staging(settings_t set);
    int order [6];
    int other;
    int swap;
    for (int i = 0; i < 6; i++)
      order[i] = i;
    for (int i = 5; i > 0; i--) begin
      other = random_below(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < 6; i++)
      case (order[i])
        0: host_write(ADDR_REGION_X, {4'(random32()), set.x_last, 4'(random32()), set.x_first});
        1: host_write(ADDR_REGION_Y, {4'(random32()), set.y_last, 4'(random32()), set.y_first});
        2: host_write(ADDR_WEIGHT, {24'(random32()), set.weight});
        3: host_write(ADDR_LEAK, {24'(random32()), set.leak});
        4: host_write(ADDR_STEP, set.steps);
        default: host_write(ADDR_CONTROL, {30'(random32()), set.forced, set.arm});
      endcase
  endtask

  task automatic commit_settings(settings_t set);
    write_staging(set);
    host_write(ADDR_COMMIT, 32'd1);
  endtask

  task automatic commit_frames(int frames);
    int seen;
    repeat (frames) begin
      seen = frames_started;
      wait (frames_started > seen);
      host_write(ADDR_COMMIT, 32'd1);
    end
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_stream_done(int limit);
    int waited = 0;
    while ((generator_on || beat_q.size() > 0 || source_loaded) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("stream did not finish: %0d beats left", beat_q.size() + gen_beats_left));
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while ((rec_seq != accepted_seq || drv_seq != accepted_seq) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("outputs missing: %0d record beats and %0d drive words outstanding",
                     accepted_seq - rec_seq, accepted_seq - drv_seq));
  endtask

  function automatic bit frame_start_waiting();
    if (tuser_pending || (source_loaded && source_beat.user))
      return 1'b1;
    foreach (beat_q[i])
      if (beat_q[i].user)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_fence();
    int waited = 0;
    while (frame_start_waiting() && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000)
      fail("queued frame start never left the input slice");
  endtask

  task automatic outputs_free();
    rec_hold = 1'b0;
    drv_hold = 1'b0;
    rec_ready_pct = 100;
    drv_ready_pct = 100;
    burst_pct = 0;
  endtask

  task automatic push_frame(int columns, int lines, int percent_active);
    int saved_pct = active_pct;
    gen_columns = columns;
    gen_lines = lines;
    gen_column = 0;
    gen_line = 0;
    active_pct = percent_active;
    repeat (columns * lines)
      beat_q.push_back(next_beat());
    active_pct = saved_pct;
  endtask

  // model unit checks
  function automatic void unit_check(string name, longint got, longint want);
    checks++;
    if (got != want)
      fail($sformatf("model unit check %s: got %0d, expected %0d", name, got, want));
  endfunction

  function automatic void unit_check_true(string name, bit condition);
    checks++;
    if (!condition)
      fail($sformatf("model unit check %s failed", name));
  endfunction

  function automatic logic [31:0] band_half(int value, int slope_r, int slope_q);
    return {10'(slope_q), 10'(slope_r), 12'(value)};
  endfunction

  task automatic unit_checks();
    settings_t set;
    control_t state;
    record_t rec;
    record_t out;
    pixel_t pixel;
    int errors_before = errors;

    unit_check("round half up", round_shift(256, 9), 1);
    unit_check("round negative half", round_shift(-256, 9), 0);
    unit_check("round below negative half", round_shift(-257, 9), -1);
    unit_check("band plain", band_value(band_half(1000, 100, 0), 9'd256, 7'd0), 1050);
    unit_check("band exact half", band_value(band_half(1000, 1, 0), 9'd256, 7'd0), 1001);
    unit_check("band negative half", band_value(band_half(1000, -1, 0), 9'd256, 7'd0), 1000);
    unit_check("band negative slope", band_value(band_half(2000, -300, 0), 9'd400, 7'd0), 1766);
    unit_check("band negative charge slope", band_value(band_half(2000, 0, -7), 9'd0, 7'd100), 1995);
    unit_check("band mixed", band_value(band_half(3000, 200, -50), 9'd300, 7'd64), 3092);
    unit_check("band saturates low", band_value(band_half(100, -512, 0), 9'd511, 7'd0), 0);
    unit_check("band saturates high", band_value(band_half(4000, 511, 511), 9'd511, 7'd127), 4095);
    unit_check("blend", blend(12'd1000, 12'd3000, 8'd128), 2000);
    unit_check("blend exact half", blend(12'd1000, 12'd1001, 8'd128), 1001);
    unit_check("blend negative half", blend(12'd1001, 12'd1000, 8'd128), 1001);
    unit_check("blend falling", blend(12'd3000, 12'd1000, 8'd200), 1438);
    unit_check("blend full weight", blend(12'd0, 12'd4095, 8'd255), 4079);
    unit_check("blend zero weight", blend(12'd777, 12'd4095, 8'd0), 777);
    unit_check("leak negative Q", charge_step(-10'sd3, 8'd128, 8'sd0), -2);
    unit_check("leak negative half", charge_step(-10'sd1, 8'd128, 8'sd0), -1);
    unit_check("leak positive half", charge_step(10'sd1, 8'd128, 8'sd0), 0);
    unit_check("charge step up", charge_step(10'sd100, 8'd20, 8'sd24), 116);
    unit_check("charge step down", charge_step(-10'sd200, 8'd20, -8'sd24), -208);
    unit_check("charge saturates high", charge_step(10'sd500, 8'd0, 8'sd127), 511);
    unit_check("charge saturates low", charge_step(-10'sd500, 8'd0, 8'sh80), -512);
    unit_check("charge full leak", charge_step(-10'sd512, 8'd255, 8'sd0), -2);
    unit_check("code 0", code_select(32'he4e4_e4e4, 6'd0), 0);
    unit_check("code 5", code_select(32'he4e4_e4e4, 6'd5), 1);
    unit_check("code 15", code_select(32'he4e4_e4e4, 6'd63), 3);
    unit_check("model address", model_address(2'd2, 12'ha00, -10'sd1), 8'hab);
    unit_check("model address low knot", model_address(2'd0, 12'h000, -10'sd512), 8'h00);
    unit_check("model address zero charge", model_address(2'd3, 12'hfff, 10'sd0), 8'hfc);

    rec = '0;
    rec.p = 6'd10;
    rec.a = 1'b1;
    out = waveform_step(rec, 2'd1);
    unit_check("phase advances", {out.a, out.p}, {1'b1, 6'd11});
    rec.p = 6'd63;
    out = waveform_step(rec, 2'd1);
    unit_check("phase 63 closes", {out.a, out.p}, {1'b0, 6'd63});
    rec.p = 6'd5;
    out = waveform_step(rec, 2'd3);
    unit_check("end code closes", {out.a, out.p}, {1'b0, 6'd5});

    set = make_settings(4, 7, 2, 3, 1'b1, 1'b0, 0, 0, 0);
    rec = '0;
    rec.g = 4'd3;
    rec.r = 12'hc00;
    rec.d = 6'd40;
    out = start_unit(rec, 4'd9, 12'd4, 12'd2, set);
    unit_check("open", out, {2'd0, 6'd0, 1'b1, 6'd0, 7'h4e, 4'd9, 10'd0, 12'hc00});
    out = start_unit(rec, 4'd9, 12'd7, 12'd3, set);
    unit_check("open at the far corner", out.a, 1);
    out = start_unit(rec, 4'd9, 12'd8, 12'd2, set);
    unit_check("outside x", out.a, 0);
    out = start_unit(rec, 4'd9, 12'd4, 12'd1, set);
    unit_check("outside y", out.a, 0);
    out = start_unit(rec, 4'd3, 12'd4, 12'd2, set);
    unit_check("same gray", out.a, 0);
    set.forced = 1'b1;
    out = start_unit(rec, 4'd3, 12'd4, 12'd2, set);
    unit_check("same gray forced", out.a, 1);
    set.arm = 1'b0;
    out = start_unit(rec, 4'd9, 12'd4, 12'd2, set);
    unit_check("not armed", out.a, 0);
    set.arm = 1'b1;
    rec.a = 1'b1;
    rec.w = 7'd5;
    out = start_unit(rec, 4'd9, 12'd4, 12'd2, set);
    unit_check("active keeps W", out.w, 5);

    rec = '0;
    rec.d = 6'd62;
    out = rest(rec);
    unit_check("dwell", out.d, 63);
    rec.d = 6'd63;
    out = rest(rec);
    unit_check("dwell saturates", out.d, 63);

    state = '0;
    state.frame_set = make_settings(1, 2, 3, 4, 1'b1, 1'b1, 5, 6, 7);
    state.staged = make_settings(10, 20, 30, 40, 1'b1, 1'b0, 50, 60, 70);
    state = frame_start(state);
    unit_check_true("frame start without commit",
                    state.frame_set === make_settings(1, 2, 3, 4, 1'b0, 1'b0, 5, 6, 7));
    state = register_write(state, ADDR_COMMIT, 32'hffff_ffff);
    unit_check("commit set", state.commit, 1);
    state = register_write(state, ADDR_WEIGHT, 32'h1234_5699);
    unit_check("staging write clears commit", state.commit, 0);
    unit_check("weight read-back", register_read(state, ADDR_WEIGHT), 32'h99);
    state = register_write(state, ADDR_REGION_X, 32'hffff_ffff);
    unit_check("region read-back", register_read(state, ADDR_REGION_X), 32'h0fff_0fff);
    state = register_write(state, ADDR_COMMIT, 32'd1);
    state = frame_start(state);
    unit_check("frame start with commit", {state.commit, state.frame_set.weight, state.frame_set.arm},
               {1'b0, 8'h99, 1'b1});
    unit_check("unmapped read", register_read(state, 16'h0008), 0);

    rec = '0;
    rec.r = 12'd1440;
    rec.q = -10'sd37;
    rec.g = 4'd5;
    rec.w = 7'h2b;
    rec.p = 6'd17;
    rec.a = 1'b1;
    rec.d = 6'd9;
    rec.reserved = 2'd2;
    set = make_settings(0, 0, 0, 0, 1'b0, 1'b0, 96, 20, STEPS);
    unit_check("pixel model address", pixel_model_address(rec, 32'h0000_0004), 8'h53);
    pixel = pixel_step(rec, 4'd0, 12'd0, 12'd0, set, 32'h0000_0004,
                       {band_half(1700, -40, 16), band_half(1500, 120, -20)});
    out = '0;
    out.r = 12'd1619;
    out.q = -10'sd10;
    out.g = 4'd5;
    out.w = 7'h2b;
    out.p = 6'd18;
    out.a = 1'b1;
    out.reserved = 2'd2;
    unit_check("whole pixel", pixel, {out, 2'd1});

    $display("model unit checks: %0d run, %0d failed", checks, errors - errors_before);
  endtask

  // test runs
  task automatic power_up(bit full_tables);
    #0.5;
    core_reset_assert();
    reg_reset_assert();
    #(RESET_MIN + 40.0);
    core_reset_release();
    #3.1;
    reg_reset_release();
    cycles(8);
    reg_checks_on = 1'b1;
    if (full_tables)
      load_tables();
  endtask

  settings_t full_panel;

  task automatic run_workload();
    power_up(1'b1);
    full_panel = make_settings(0, 4095, 0, 4095, 1'b1, 1'b1, 96, 20, STEPS);
    commit_settings(full_panel);
    for (int i = 0; i < 64 * 8 * LANES; i++) begin
      panel[i] = random_record(0);
      panel[i].d = 6'(random_below(64));
    end
    outputs_free();
    cycles(4);
    $display("FIGURE activity_start_ns %0.1f", $realtime);
    measure_on = 1'b1;
    start_stream(64, 8, 64 * 8 * 8, 1'b1);
    fork
      commit_frames(7);
    join_none
    wait_stream_done(20000);
    wait_drained(200);
    measure_on = 1'b0;
    $display("FIGURE activity_end_ns %0.1f", $realtime);
    if (measured_beats > 1) begin
      $display("FIGURE mpix_per_s %0.2f", 4.0 * (measured_beats - 1) / ((measure_last - measure_first) / 1000.0));
      $display("FIGURE latency_cycles %0d", measure_latency);
    end else
      fail("workload produced no output");
  endtask

  task automatic run_partial();
    power_up(1'b1);
    commit_settings(make_settings(0, 127, 0, 7, 1'b1, 1'b1, 96, 20, STEPS));
    for (int i = 0; i < 64 * 16 * LANES; i++) begin
      panel[i] = random_record(0);
      panel[i].d = 6'(random_below(64));
    end
    outputs_free();
    cycles(4);
    $display("FIGURE activity_start_ns %0.1f", $realtime);
    start_stream(64, 16, 40000, 1'b1);
    fork
      commit_frames(39);
    join_none
    wait_stream_done(60000);
    wait_drained(200);
    $display("FIGURE activity_end_ns %0.1f", $realtime);
  endtask

  task automatic run_idle();
    power_up(1'b1);
    commit_settings(make_settings(0, 4095, 0, 4095, 1'b1, 1'b1, 96, 20, STEPS));
    outputs_free();
    cycles(20);
    $display("FIGURE activity_start_ns %0.1f", $realtime);
    repeat (5000) begin
      @(posedge core_clk);
      checks++;
      if (rec_out_tvalid !== 1'b0 || drv_valid !== 1'b0 || rec_in_tready !== 1'b0 || tgt_tready !== 1'b0)
        fail("idle block shows a handshake signal");
      if (reg_ack !== 1'b0)
        fail("idle block raised reg_ack");
    end
    $display("FIGURE activity_end_ns %0.1f", $realtime);
  endtask

  task automatic stream_commits(int frames);
    fork
      commit_frames(frames);
    join_none
  endtask

  task automatic run_backpressure();
    power_up(1'b1);
    commit_settings(make_settings(8, 55, 0, 2, 1'b1, 1'b0, 150, 40, STEPS));
    active_pct = 50;
    source_gap_pct = 10;

    // records stalled alone
    rec_ready_pct = 60;
    start_stream(32, 4, 1024, 1'b0);
    stream_commits(7);
    wait_stream_done(20000);

    // drive words stalled alone
    rec_ready_pct = 100;
    drv_ready_pct = 55;
    start_stream(32, 4, 1024, 1'b0);
    wait_stream_done(20000);

    // both, with bursts
    rec_ready_pct = 80;
    drv_ready_pct = 80;
    burst_pct = 4;
    burst_max = 40;
    source_gap_pct = 0;
    start_stream(32, 4, 1536, 1'b0);
    wait_stream_done(40000);

    // long stall of both, then of each alone
    outputs_free();
    start_stream(32, 4, 512, 1'b0);
    cycles(40);
    rec_hold = 1'b1;
    drv_hold = 1'b1;
    cycles(300);
    rec_hold = 1'b0;
    cycles(7);
    drv_hold = 1'b0;
    cycles(40);
    drv_hold = 1'b1;
    cycles(200);
    drv_hold = 1'b0;
    rec_hold = 1'b1;
    cycles(200);
    rec_hold = 1'b0;
    wait_stream_done(20000);
    outputs_free();
    if (in_flight_max < IN_FLIGHT_LIMIT)
      fail($sformatf("bench: at most %0d records in flight, the queue never filled", in_flight_max));
  endtask

  task automatic random_table_traffic(int accesses);
    int lane;
    int word;
    repeat (accesses) begin
      lane = random_below(4);
      case (random_below(4))
        0: host_read(wave_reg(lane, random_below(512)));
        1: host_read(model_reg(lane, random_below(256), random_below(2)));
        2: begin
          word = random_below(512);
          host_write(wave_reg(lane, word), random32());
          host_read(wave_reg(random_below(4), word));
        end
        default: begin
          word = random_below(256);
          host_write(model_reg(lane, word, 0), random32());
          host_read(model_reg(random_below(4), word, 0));
        end
      endcase
    end
  endtask

  task automatic run_tables();
    power_up(1'b1);
    commit_settings(make_settings(0, 4095, 0, 4095, 1'b1, 1'b0, 96, 20, STEPS));
    active_pct = 85;

    // every lane and table while streaming at full rate
    start_stream(32, 8, 100000, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 6; i++) begin
        host_read(wave_reg(lane, random_below(512)));
        host_read(model_reg(lane, random_below(256), i % 2));
      end
    random_table_traffic(40);

    // with output backpressure
    rec_ready_pct = 70;
    drv_ready_pct = 70;
    burst_pct = 3;
    burst_max = 30;
    random_table_traffic(40);
    outputs_free();

    // writes to the very words that the pixels read, each beat taking the old or the new word
    hot_words = 1'b1;
    for (int i = 0; i < 24; i++) begin
      if (i % 2)
        host_write(wave_reg(random_below(4), {7'({5'd9, 2'(random32())}), 2'd0}), random32());
      else
        host_write(model_reg(random_below(4), {2'(random32()), 3'd5, 3'd4}, random_below(2)),
                   {10'(random32()), 10'(random32()), 12'(random32())});
      if (i == 12) begin
        rec_ready_pct = 70;
        drv_ready_pct = 80;
      end
    end
    outputs_free();
    hot_words = 1'b0;

    // an access that meets a stall a few cycles after its request
    for (int delay = 0; delay < 24; delay++) begin
      int lane;
      lane = delay % 4;
      fork
        case (delay % 3)
          0: host_read(wave_reg(lane, random_below(512)));
          1: host_read(model_reg(lane, random_below(256), random_below(2)));
          default: host_write(wave_reg(lane, random_below(512)), random32());
        endcase
        begin
          @(posedge reg_clk);
          cycles(delay);
          rec_hold = 1'b1;
          drv_hold = delay % 2 == 0;
          cycles(25);
          rec_hold = 1'b0;
          drv_hold = 1'b0;
        end
      join
      cycles(10);
    end

    // tables read back in every lane
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 4; i++) begin
        host_read(wave_reg(lane, random_below(512)));
        host_read(model_reg(lane, random_below(256), i % 2));
      end
    generator_on = 1'b0;
    wait_stream_done(1000);
  endtask

  task automatic run_settings();
    settings_t first;
    settings_t second;
    settings_t third;
    settings_t fourth;
    power_up(1'b1);

    // register map
    host_read(ADDR_ID);
    for (int a = ADDR_COMMIT; a <= ADDR_STEP; a++)
      host_read(16'(a));
    host_write(16'h0008, 32'hdead_beef);
    host_read(16'h0008);
    host_write(16'h0fff, 32'h1234_5678);
    host_read(16'h0fff);
    host_read(16'h1800);
    host_read(16'h3000);
    host_read(16'hffff);
    write_staging(random_settings());
    for (int a = ADDR_CONTROL; a <= ADDR_STEP; a++)
      host_read(16'(a));
    for (int written = ADDR_COMMIT; written <= ADDR_STEP; written++) begin
      host_write(16'(written), random32());
      for (int a = ADDR_COMMIT; a <= ADDR_STEP; a++)
        host_read(16'(a));
    end
    host_write(ADDR_COMMIT, 32'hffff_fffe);
    host_read(ADDR_COMMIT);
    host_write(ADDR_COMMIT, 32'd1);
    host_read(ADDR_COMMIT);
    host_write(ADDR_LEAK, 32'h33);
    host_read(ADDR_COMMIT);

    // R1: every setting changes between back-to-back frames
    active_pct = 55;
    same_target_pct = 20;
    first = make_settings(0, 255, 0, 7, 1'b1, 1'b0, 40, 10, STEPS);
    second = make_settings(32, 143, 2, 5, 1'b1, 1'b1, 220, 200, {8'(-90), 8'd100, 8'(-3), 8'd17});
    third = make_settings(4, 9, 0, 0, 1'b1, 1'b1, 3, 255, {8'd127, 8'(-128), 8'd1, 8'(-1)});
    fourth = make_settings(0, 3, 0, 0, 1'b1, 1'b0, 255, 0, {8'd5, 8'd6, 8'd7, 8'd8});
    commit_settings(first);
    push_frame(64, 6, 55);
    wait_fence();
    commit_settings(second);
    push_frame(64, 6, 55);
    wait_fence();
    if (entries[(tuser_seq - 1) % SLOTS].accept_cycle != entries[tuser_seq % SLOTS].accept_cycle - 1)
      fail("bench: frames of R1 were not back to back");
    commit_settings(third);
    wait_stream_done(5000);

    // one-beat frames, back to back, then a commit while they wait in the stalled pipeline
    push_frame(1, 1, 70);
    push_frame(1, 1, 70);
    push_frame(1, 1, 70);
    wait_stream_done(100);
    wait_fence();
    rec_hold = 1'b1;
    drv_hold = 1'b1;
    commit_settings(fourth);
    push_frame(1, 1, 70);
    push_frame(1, 1, 70);
    push_frame(8, 2, 70);
    cycles(12);
    outputs_free();
    wait_stream_done(2000);
    wait_drained(200);

    // R2: a frame starts between the two halves of a region move
    commit_settings(make_settings(0, 63, 0, 3, 1'b1, 1'b0, 96, 20, STEPS));
    same_target_pct = 0;
    push_frame(32, 8, 0);
    wait_fence();
    host_write(ADDR_REGION_X, {4'd0, 12'd127, 4'd0, 12'd64});
    push_frame(32, 8, 0);
    wait_fence();
    host_write(ADDR_REGION_Y, {4'd0, 12'd7, 4'd0, 12'd4});
    push_frame(32, 8, 0);
    wait_fence();
    host_write(ADDR_COMMIT, 32'd1);
    push_frame(32, 8, 0);
    wait_fence();

    // a staging write after commit clears it, so the frame keeps the old set with arm 0
    write_staging(make_settings(0, 127, 0, 7, 1'b1, 1'b1, 17, 170, {8'd1, 8'd2, 8'd3, 8'd4}));
    host_write(ADDR_COMMIT, 32'd1);
    host_write(ADDR_WEIGHT, 32'd18);
    host_read(ADDR_COMMIT);
    push_frame(32, 8, 0);
    wait_fence();

    // arm and force act in the frame that takes the commit and in no later one
    host_write(ADDR_COMMIT, 32'd1);
    push_frame(32, 8, 30);
    push_frame(32, 8, 30);
    push_frame(32, 8, 30);
    wait_stream_done(5000);

    // random settings, committed at random points of short frames
    for (int i = 0; i < 12; i++) begin
      commit_settings(random_settings());
      push_frame(1 + random_below(40), 1 + random_below(3), 50);
      wait_fence();
    end
    wait_stream_done(5000);
    wait_drained(500);
  endtask

  task automatic table_access_for(int kind, int word, logic [31:0] data);
    case (kind)
      0: host_write(wave_reg(random_below(4), word), data);
      1: host_write(model_reg(random_below(4), word % 256, word % 2), data);
      2: host_read(wave_reg(random_below(4), word));
      default: host_read(model_reg(random_below(4), word % 256, word % 2));
    endcase
  endtask

  task automatic after_core_reset(settings_t set);
    // the frame restarts in the first cycle after the reset
    push_frame(16, 2, 60);
    commit_settings(set);
  endtask

  task automatic run_core_reset();
    settings_t set = make_settings(0, 63, 0, 3, 1'b1, 1'b1, 96, 20, STEPS);
    power_up(1'b1);
    commit_settings(set);

    // reset alone in mid-traffic, with a beat and a register access right after it
    for (int i = 0; i < 6; i++) begin
      rec_ready_pct = i % 2 ? 75 : 100;
      start_stream(16, 4, 400, 1'b0);
      cycles(30 + 17 * i);
      generator_on = 1'b0;
      core_reset_assert();
      #(pulse_length(RESET_MIN));
      if (i % 2)
        push_frame(16, 2, 60);
      core_reset_release();
      fork
        if (i % 2 == 0)
          push_frame(16, 2, 60);
        begin
          host_read(i % 3 == 0 ? ADDR_ID : ADDR_WEIGHT);
          host_read(ADDR_COMMIT);
        end
      join
      commit_settings(set);
      push_frame(16, 3, 60);
      wait_stream_done(3000);
      wait_drained(500);
    end
    outputs_free();

    // R6 and R8: resets at every point of a table write's and a table read's handshake
    for (int kind = 0; kind < 4; kind++)
      for (int step = 0; step < 32; step++) begin
        int word;
        logic [31:0] data;
        word = random_below(512);
        data = random32();
        if (step % 4 == 3)
          start_stream(16, 4, 100000, 1'b0);
        fork
          table_access_for(kind, word, data);
          begin
            @(posedge reg_clk);
            #(1.3 + 10.7 * step);
            core_reset_pulse(RESET_MIN);
          end
        join
        generator_on = 1'b0;
        wait_stream_done(200);
        table_access_for(kind < 2 ? kind + 2 : kind, word, 0);
        if (kind == 1)
          host_read(model_reg(random_below(4), word % 256, 1 - word % 2));
        if (kind == 0)
          host_read(wave_reg(random_below(4), 0));
        wait_drained(500);
      end

    // a staging write and a register read cut by a core reset
    for (int step = 0; step < 24; step++) begin
      fork
        if (step % 2)
          host_write(ADDR_LEAK, random32());
        else
          host_read(ADDR_ID);
        begin
          @(posedge reg_clk);
          #(2.9 + 12.1 * step);
          core_reset_pulse(RESET_MIN);
        end
      join
      host_read(ADDR_LEAK);
      host_read(ADDR_COMMIT);
    end
    commit_settings(set);
    push_frame(16, 4, 60);
    wait_stream_done(2000);
  endtask

  task automatic reg_reset_at(int kind, realtime offset, bit stalled);
    int word;
    logic [15:0] addr;
    word = random_below(512);
    fork
      case (kind)
        0: table_access_for(0, word, random32());
        1: table_access_for(1, word, random32());
        2: table_access_for(2, word, 0);
        3: host_write(ADDR_STEP, random32());
        default: host_read(ADDR_ID);
      endcase
      begin
        @(posedge reg_clk);
        #(offset);
        reg_reset_pulse(RESET_MIN);
      end
    join
    if (stalled)
      outputs_free();

    // checked access right after the reset, then the read-back of the cut access
    case (kind)
      0: addr = wave_reg(random_below(4), word);
      1: addr = model_reg(random_below(4), word % 256, word % 2);
      2: addr = ADDR_ID;
      3: addr = ADDR_STEP;
      default: addr = ADDR_WEIGHT;
    endcase
    host_read(addr);
    host_read(ADDR_COMMIT);
  endtask

  task automatic run_reg_reset();
    logic [31:0] held;
    logic [31:0] old_word;
    int word;
    power_up(1'b1);
    commit_settings(make_settings(0, 63, 0, 3, 1'b1, 1'b1, 96, 20, STEPS));
    start_stream(16, 4, 1000000, 1'b0);

    // alone in mid-traffic, no access under way
    host_read(ADDR_ID);
    held = reg_rdata;
    cycles(10);
    reg_reset_pulse(RESET_MIN);
    checks++;
    if (reg_rdata !== held)
      fail("reg_rdata changed in a register-port reset");
    host_read(ADDR_WEIGHT);

    // every cycle of each kind of handshake, outputs free
    for (int kind = 0; kind < 5; kind++)
      for (int step = 0; step < 20; step++)
        reg_reset_at(kind, 0.7 + 13.3 * step, 1'b0);

    // table writes waiting for their bubble behind stalled outputs are dropped
    for (int step = 0; step < 10; step++) begin
      rec_hold = 1'b1;
      drv_hold = step % 2 == 0;
      cycles(12);
      word = random_below(512);
      old_word = wave_now[word];
      fork
        table_access_for(step % 2, word, ~old_word);
        begin
          @(posedge reg_clk);
          #(20.3 + 30.1 * step);
          reg_reset_pulse(RESET_MIN);
        end
      join
      cycles(5);
      outputs_free();
      host_read(step % 2 ? model_reg(random_below(4), word % 256, word % 2) : wave_reg(random_below(4), word));
      checks++;
      if (version != done_version)
        fail("bench: cut table write left unresolved");
      if (step % 2 == 0 && wave_now[word] !== old_word)
        fail("a waveform write that never got its bubble was carried out");
    end

    // R5: a read waiting for a long stall, a reset, then a write that must really be done
    for (int step = 0; step < 4; step++) begin
      rec_hold = 1'b1;
      cycles(12);
      word = random_below(512);
      fork
        host_read(wave_reg(step, word));
        begin
          repeat (4) @(posedge reg_clk);
          reg_reset_pulse(RESET_MIN);
        end
      join
      fork
        host_write(wave_reg(step, word ^ 1), random32());
        begin
          repeat (20 + 10 * step) @(posedge reg_clk);
          outputs_free();
        end
      join
      host_read(wave_reg(3 - step, word ^ 1));
    end
    generator_on = 1'b0;
    wait_stream_done(2000);
  endtask

  task automatic checked_traffic(settings_t set);
    commit_settings(set);
    push_frame(16, 3, 60);
    host_read(ADDR_ID);
    host_read(wave_reg(random_below(4), random_below(512)));
    host_write(model_reg(random_below(4), random_below(256), random_below(2)), random32());
    wait_stream_done(3000);
    wait_drained(500);
  endtask

  task automatic run_both_resets();
    settings_t set = make_settings(0, 63, 0, 1, 1'b1, 1'b1, 96, 20, STEPS);
    realtime skew;

    // from the simulator's start state, in an order that the seed picks
    #0.5;
    case (seed % 3)
      0: begin
        core_reset_assert();
        reg_reset_assert();
        #(pulse_length(RESET_MIN));
        core_reset_release();
        reg_reset_release();
      end
      1: begin
        core_reset_assert();
        #50.3;
        reg_reset_assert();
        #(pulse_length(RESET_MIN - 50.0));
        core_reset_release();
        #(pulse_length(60.0));
        reg_reset_release();
      end
      default: begin
        reg_reset_assert();
        #(pulse_length(RESET_MIN));
        reg_reset_release();
        #77.7;
        core_reset_assert();
        #(pulse_length(RESET_MIN));
        core_reset_release();
      end
    endcase
    cycles(8);
    reg_checks_on = 1'b1;
    load_tables();
    checked_traffic(set);

    for (int i = 0; i < 8; i++) begin
      skew = 3.3 * i;
      start_stream(16, 4, 100000, 1'b0);
      cycles(20 + 5 * i);
      generator_on = 1'b0;

      // core alone
      #(skew);
      core_reset_pulse(RESET_MIN);
      checked_traffic(set);

      // register port alone
      start_stream(16, 4, 100000, 1'b0);
      cycles(20);
      #(skew);
      reg_reset_pulse(RESET_MIN);
      generator_on = 1'b0;
      checked_traffic(set);

      // together, then overlapping either way
      start_stream(16, 4, 100000, 1'b0);
      cycles(20);
      generator_on = 1'b0;
      #(skew);
      case (i % 4)
        0: begin
          core_reset_assert();
          reg_reset_assert();
          #(pulse_length(RESET_MIN));
          core_reset_release();
          reg_reset_release();
        end
        1: begin
          core_reset_assert();
          #(40.0 + skew);
          reg_reset_assert();
          #(pulse_length(RESET_MIN - 40.0 - skew));
          core_reset_release();
          #(pulse_length(40.0 + skew));
          reg_reset_release();
        end
        2: begin
          reg_reset_assert();
          #(30.0 + skew);
          core_reset_assert();
          #(pulse_length(RESET_MIN - 30.0 - skew));
          reg_reset_release();
          #(pulse_length(30.0 + skew));
          core_reset_release();
        end
        default: begin
          core_reset_assert();
          #(20.0 + skew);
          reg_reset_pulse(RESET_MIN);
          #(pulse_length(20.0));
          core_reset_release();
        end
      endcase
      checked_traffic(set);
    end
  endtask

  task automatic run_offset();
    settings_t set = make_settings(0, 4095, 0, 4095, 1'b1, 1'b0, 96, 20, STEPS);
    power_up(1'b1);
    commit_settings(set);
    source_offset_max = 3;
    active_pct = 70;
    start_stream(32, 4, 2000, 1'b0);
    stream_commits(15);
    wait_stream_done(20000);
    wait_drained(200);
    if (exact_beats < 1500)
      fail($sformatf("bench: only %0d beats had their latency measured", exact_beats));
    $display("FIGURE latency_cycles %0d", latency_max);

    // core reset while one stream waits for the other
    for (int i = 0; i < 8; i++) begin
      start_stream(32, 4, 100000, 1'b0);
      cycles(25 + 3 * i);
      for (int k = 0; k < 200 && !(rec_in_tvalid ^ tgt_tvalid); k++)
        @(posedge core_clk);
      #(1.1 + 0.9 * i);
      generator_on = 1'b0;
      core_reset_pulse(RESET_MIN);
      commit_settings(set);
      start_stream(32, 4, 256, 1'b0);
      wait_stream_done(20000);
      wait_drained(200);
    end
  endtask

  // frame start against a register write at one edge
  localparam int COLLISION_STAGING = 0;
  localparam int COLLISION_COMMIT_SET = 1;
  localparam int COLLISION_COMMIT_CLEAR = 2;
  localparam int COLLISION_COMMIT_AGAIN = 3;

  // A register write takes effect four core edges after the first edge that samples the
  // register side's request, which rises at the reg_clk edge after reg_req. The figure is the
  // design's own, and make own-collision checks it against the write strobes.
  localparam int WRITE_EDGES = 4;

  function automatic bit clear_of_core_edges(realtime t);
    realtime offset = t - (core_period - core_high);
    offset = offset - $floor(offset / core_period) * core_period;
    return offset > 0.5 && offset < core_period - 0.5;
  endfunction

  function automatic int first_core_edge_after(realtime t);
    return int'($floor((t - (core_period - core_high)) / core_period)) + 2;
  endfunction

  // two lines of two beats, whose pixels open only on the table words loaded for them
  function automatic logic [3:0] collision_target();
    return {2'(random32()), 2'b10};
  endfunction

  task automatic push_collision_frame();
    stream_beat_t beat;
    record_t rec;
    for (int line = 0; line < 2; line++)
      for (int column = 0; column < 2; column++) begin
        beat.user = line == 0 && column == 0;
        beat.last = column == 1;
        for (int lane = 0; lane < LANES; lane++) begin
          rec = random_record(0);
          rec.r[11:9] = 3'd5;
          rec.q = {3'b000, 7'(random32())};
          if (random_below(3) == 0)
            rec.g = collision_target();
          beat.rec[48 * lane +: 48] = rec;
          beat.tgt[4 * lane +: 4] = collision_target();
        end
        beat_q.push_back(beat);
      end
  endtask

  task automatic load_collision_words();
    logic [8:0] word;
    for (int high = 0; high < 4; high++) begin
      word = {2'(high), 2'b10, 3'd5, 2'd0};
      host_write(wave_reg(random_below(4), word), wave_image[word]);
    end
    for (int code = 0; code < 4; code++) begin
      word = {1'b0, 2'(code), 3'd5, 3'd4};
      host_write(model_reg(random_below(4), word, 0), model_image[word][31:0]);
      host_write(model_reg(random_below(4), word, 1), model_image[word][63:32]);
    end
  endtask

  // The frame's first beat is held until the write's edge is known and then released so that
  // it enters the start unit offset edges after that edge.
  task automatic collision_point(int kind, logic [15:0] addr, logic [31:0] data, int offset);
    realtime take_time;
    int write_edge;

    // both sides idle, and the register side's take clear of core edges
    repeat (2)
      @(posedge reg_clk);
    do
      @(posedge reg_clk);
    while (!clear_of_core_edges($realtime + 2 * REG_PERIOD));

    frame_release_cycle = 1 << 30;
    push_collision_frame();
    collision_kind = kind;
    collision_addr = addr;
    collision_data = data;
    collision_on = 1'b1;
    fork
      host_write(addr, data);
      begin
        @(posedge reg_req);
        take_time = $realtime - 1.0 + REG_PERIOD;
        if (!clear_of_core_edges(take_time))
          fail("bench: register request taken close to a core edge");
        write_edge = first_core_edge_after(take_time) + WRITE_EDGES;
        collision_write_cycle = write_edge - 1;
        collision_frame_cycle = write_edge + offset - 1;
        frame_release_cycle = write_edge + offset - 2;
        if (frame_release_cycle <= cycle)
          fail($sformatf("bench: offset %0d needs the frame before the request", offset));
      end
    join
    wait_stream_done(200);
    wait_drained(200);
    collision_on = 1'b0;
    collision_write_cycle = -1;
    frame_release_cycle = 0;

    // commit after the meeting, where it depends on the order
    if (kind == COLLISION_COMMIT_SET || kind == COLLISION_COMMIT_AGAIN)
      host_read(ADDR_COMMIT);
  endtask

  function automatic logic [31:0] staging_value(int register);
    logic [11:0] first;
    logic [11:0] last;
    settings_t staged = ctrl.staged;
    case (register)
      0: return {30'd0, ~staged.forced, 1'b1};
      1: begin
        do begin
          first = 12'(random_below(4));
          last = 12'(4 + random_below(4));
        end while (first == staged.x_first && last == staged.x_last);
        return {4'd0, last, 4'd0, first};
      end
      2: begin
        do begin
          first = 12'(random_below(2));
          last = first + 12'(random_below(2));
        end while (first == staged.y_first && last == staged.y_last);
        return {4'd0, last, 4'd0, first};
      end
      3: return {24'd0, staged.weight ^ 8'(1 + random_below(255))};
      4: return {24'd0, staged.leak ^ 8'(1 + random_below(255))};
      default: return staged.steps ^ (random32() | 32'd1);
    endcase
  endfunction

  task automatic run_collision();
    int first = -3;
    int last = 3;
    int register;
    void'($value$plusargs("collision_first=%d", first));
    void'($value$plusargs("collision_last=%d", last));
    power_up(1'b0);
    load_collision_words();
    commit_settings(make_settings(1, 6, 0, 1, 1'b1, 1'b0, 160, 40, STEPS));
    outputs_free();

    // staging registers in turn with WEIGHT at offset 0, then the other five at offset 0
    for (int offset = first; offset <= last; offset++) begin
      register = (offset + 9) % 6;
      host_write(ADDR_COMMIT, 32'd1);
      collision_point(COLLISION_STAGING, ADDR_CONTROL + 16'(register), staging_value(register), offset);
    end
    for (int other = 0; other < 6; other++)
      if (other != 3 && first <= 0 && last >= 0) begin
        host_write(ADDR_COMMIT, 32'd1);
        collision_point(COLLISION_STAGING, ADDR_CONTROL + 16'(other), staging_value(other), 0);
      end

    // COMMIT writes that set, clear and set again
    for (int offset = first; offset <= last; offset++) begin
      host_write(ADDR_COMMIT, 32'd0);
      collision_point(COLLISION_COMMIT_SET, ADDR_COMMIT, 32'd1, offset);
    end
    for (int offset = first; offset <= last; offset++) begin
      host_write(ADDR_COMMIT, 32'd1);
      collision_point(COLLISION_COMMIT_CLEAR, ADDR_COMMIT, 32'hffff_fffe, offset);
    end
    for (int offset = first; offset <= last; offset++) begin
      host_write(ADDR_COMMIT, 32'd1);
      collision_point(COLLISION_COMMIT_AGAIN, ADDR_COMMIT, 32'd1, offset);
    end

    $display("frame starts against staging writes: %0d, at the write's own edge %0d",
             collision_points[0], same_edge_hits[0]);
    $display("against COMMIT writes of 1 with commit clear: %0d, at the write's own edge %0d",
             collision_points[1], same_edge_hits[1]);
    $display("against COMMIT writes of 0 with commit set: %0d, at the write's own edge %0d",
             collision_points[2], same_edge_hits[2]);
    $display("against COMMIT writes of 1 with commit set: %0d, at the write's own edge %0d",
             collision_points[3], same_edge_hits[3]);
    if (same_edge_hits[COLLISION_STAGING] == 0)
      fail("no frame start met a staging write at one edge");
    if (same_edge_hits[COLLISION_COMMIT_SET] == 0 || same_edge_hits[COLLISION_COMMIT_CLEAR] == 0 ||
        same_edge_hits[COLLISION_COMMIT_AGAIN] == 0)
      fail("no frame start met each kind of COMMIT write at one edge");
  endtask

  // sequence
  task automatic finish_run();
    if (rec_seq != accepted_seq || drv_seq != accepted_seq)
      fail("outputs missing at the end of the run");
    $display("%0d beats in, %0d pixels opened, %0d beats behind a table write that changed them",
             accepted_seq, opened_pixels, hazard_beats);
    $display("writes cut by a register-port reset: %0d carried out, %0d dropped", cut_writes_done,
             cut_writes_dropped);
    $display("largest number of records in flight: %0d", in_flight_max);
    $display("%0d checks, %0d mismatches, %0.1f us", checks, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin
    #(3_000_000.0);
    fail("watchdog: run did not finish");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'd2654435761);
    $readmemh("tests/cases/wave.hex", wave_image);
    $readmemh("tests/cases/model.hex", model_image);
    for (int i = 0; i < 512; i++)
      wave_now[i] = 'x;
    for (int i = 0; i < 256; i++)
      model_now[i] = 'x;
    unit_checks();
    case (test_name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "backpressure": run_backpressure();
      "tables": run_tables();
      // the collision walk follows the settings run from its own power-up, which keeps the
      // sign-off's list within twelve runs with the power runs in it
      "settings": begin
        run_settings();
        run_collision();
      end
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "both_resets": run_both_resets();
      "offset": run_offset();
      "collision": run_collision();
      default: fail({"unknown test ", test_name});
    endcase
    generator_on = 1'b0;
    wait_stream_done(2000);
    outputs_free();
    wait_drained(2000);
    cycles(50);
    finish_run();
  end

endmodule
