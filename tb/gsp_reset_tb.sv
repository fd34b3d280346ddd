`timescale 1ns/1ps

package gsp_reset_watch_pkg;
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
endpackage

module gsp_gate_watch (
  input logic clk,
  input logic enable
);

  always @(posedge clk)
    if (gsp_reset_watch_pkg::checking) begin
      gsp_reset_watch_pkg::samples++;
      if ($isunknown(enable)) begin
        gsp_reset_watch_pkg::unknown++;
        if (gsp_reset_watch_pkg::unknown <= 10)
          $display("FAIL reset: clock gate enable unknown in %m at %0.3f ns", $realtime);
      end
    end

endmodule

// a flat netlist has no clock gate modules to bind to
`ifndef GSP_NETLIST
bind gsp_clock_gate gsp_gate_watch u_watch (
  .clk    (clk),
  .enable (enable)
);
`endif

module gsp_reset_tb;
  import gsp_ref_pkg::*;

  localparam realtime REG_PERIOD = 40.0;
  localparam realtime RESET_MIN = 160.0;
  localparam int COPIES = 5;

  typedef struct packed {
    logic [191:0] rec;
    logic [7:0]   drive;
    logic         last;
    logic         user;
  } result_t;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  bit core_clock_on = 1'b0;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  realtime core_period = 8.695;

  // the core clock stops low while core_clock_on is 0 and resumes with a rising edge half a
  // period after it is set again
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2);
      core_clk = core_clock_on ? ~core_clk : 1'b0;
    end
  end

  // reg_stretch lengthens the next low phase, which shifts reg_clk against core_clk
  realtime reg_stretch = 0.0;

  initial begin
    #5.3;
    forever begin
      #(REG_PERIOD / 2 + reg_stretch) reg_clk = 1'b1;
      reg_stretch = 0.0;
      #(REG_PERIOD / 2) reg_clk = 1'b0;
    end
  end

  // errors and random numbers
  int errors = 0;
  logic [31:0] prng_state = 32'h2545_f491;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL reset: %s at %0.3f ns", message, $realtime);
  endfunction

  function automatic logic [31:0] random32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  // table shadows
  logic [31:0] wave_table [512];
  logic [63:0] model_table [256];
  bit          wave_loaded [512];
  bit          model_loaded [256];

  // control and coordinate shadows
  control_t control = '0;
  logic [9:0] next_column = '0;
  logic [11:0] next_line = '0;

  // expected outputs, in the order of the input beats
  result_t records [$];
  logic [7:0] drives [$];
  int beats_in = 0;
  int records_lost = 0;
  int drives_lost = 0;
  int records_out = 0;
  int drives_out = 0;
  int pixels_opened = 0;

  function automatic result_t evaluate(logic [191:0] rec_in, logic [15:0] target_in, logic [9:0] column,
                                       logic [11:0] line, settings_t set, logic last, logic user);
    result_t result;
    record_t rec;
    record_t opened;
    logic [3:0] target;
    logic [11:0] x;
    logic [8:0] wave_word;
    logic [7:0] model_word;
    logic [31:0] wave_value;
    logic [63:0] model_value;
    pixel_t pixel;
    result.last = last;
    result.user = user;
    for (int lane = 0; lane < LANES; lane++) begin
      rec = rec_in[48 * lane +: 48];
      target = target_in[4 * lane +: 4];
      x = {column, 2'(lane)};
      opened = pixel_open(rec, target, x, line, set);
      wave_value = '0;
      model_value = '0;
      if (opened.a) begin
        wave_word = wave_address(opened);
        if (!wave_loaded[wave_word])
          fail($sformatf("bench: beat reads waveform word %0d, which was not loaded", wave_word));
        wave_value = wave_table[wave_word];
        model_word = pixel_model_address(opened, wave_value);
        if (!model_loaded[model_word])
          fail($sformatf("bench: beat reads model word %0d, which was not loaded", model_word));
        model_value = model_table[model_word];
        if (!rec.a)
          pixels_opened++;
      end
      pixel = pixel_step(rec, target, x, line, set, wave_value, model_value);
      result.rec[48 * lane +: 48] = pixel.rec;
      result.drive[2 * lane +: 2] = pixel.code;
    end
    return result;
  endfunction

  // reset windows
  // A frame-start marker can enter a stage only behind a beat with rec_in_tuser, so after a core
  // reset no copy gate of the frame settings may open before such a beat has been accepted.
  int edges_since_release = 0;
  bit frame_start_since_reset = 1'b0;
  bit after_first_reset = 1'b0;
  string reset_kind = "";
  int window_edges = 0;
  int window_open = 0;
  logic [COPIES-1:0] window_gates = '0;
  int marker_free_edges = 0;
  int windows_closed = 0;
  bit window_quiet = 1'b0;
  logic [COPIES-1:0] copy_enables;

`ifdef GSP_NETLIST
  localparam bit COPY_GATES = 1'b0;

  assign copy_enables = '0;
`else
  localparam bit COPY_GATES = 1'b1;

  assign copy_enables = {dut.u_frame.u_copy_s6_gate.enable, dut.u_frame.u_copy_s5_gate.enable,
                         dut.u_frame.u_copy_s4_gate.enable, dut.u_frame.u_copy_s3_gate.enable,
                         dut.u_frame.u_copy_s2_gate.enable};
`endif

  function automatic void close_window();
    string gates = "";
    if (!COPY_GATES || !after_first_reset || frame_start_since_reset)
      return;
    for (int stage = 2; stage < 2 + COPIES; stage++)
      if (window_gates[stage - 2])
        gates = {gates, $sformatf(" u_frame.u_copy_s%0d_gate", stage)};
    if (window_open > 0)
      fail($sformatf("after the core reset (%s) a copy gate was open or unknown in %0d of %0d core edges before the first frame start:%s",
                     reset_kind, window_open, window_edges, gates));
    else if (!window_quiet)
      $display("reset: copy gates shut in the %0d core edges between the core reset (%s) and the first frame start",
               window_edges, reset_kind);
    windows_closed++;
    marker_free_edges += window_edges;
    window_edges = 0;
    window_open = 0;
    window_gates = '0;
  endfunction

  // control outputs
  wire [6:0] controls = {rec_in_tready, tgt_tready, rec_out_tvalid, rec_out_tlast, rec_out_tuser,
                         drv_valid, reg_ack};
  string control_names [7] = '{"rec_in_tready", "tgt_tready", "rec_out_tvalid", "rec_out_tlast",
                               "rec_out_tuser", "drv_valid", "reg_ack"};
  int control_samples = 0;
  int control_unknown = 0;

  task automatic sample_controls();
    control_samples++;
    if ($isunknown(controls)) begin
      control_unknown++;
      for (int i = 0; i < 7; i++)
        if ($isunknown(controls[6 - i]) && control_unknown <= 10)
          fail($sformatf("%s is %b after the core reset", control_names[i], controls[6 - i]));
    end
  endtask

  always @(posedge reg_clk)
    if (gsp_reset_watch_pkg::checking)
      sample_controls();

  // core clock monitor
  int ready_percent = 100;
  bit source_taken = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;

    if (gsp_reset_watch_pkg::checking)
      sample_controls();

    // ports stay closed in reset and for two core cycles after it
    if (after_first_reset && edges_since_release <= 2 &&
        (rec_in_tready !== 1'b0 || tgt_tready !== 1'b0 || rec_out_tvalid !== 1'b0 || drv_valid !== 1'b0))
      fail($sformatf("port open %0d core edges after the core reset: rec_in_tready %b tgt_tready %b rec_out_tvalid %b drv_valid %b",
                     edges_since_release, rec_in_tready, tgt_tready, rec_out_tvalid, drv_valid));

    // copy gates before the first frame start
    if (COPY_GATES && after_first_reset && core_rst_n && edges_since_release > 2 && !frame_start_since_reset) begin
      window_edges++;
      if (copy_enables !== '0) begin
        window_open++;
        for (int stage = 2; stage < 2 + COPIES; stage++)
          if (copy_enables[stage - 2] !== 1'b0) begin
            window_gates[stage - 2] = 1'b1;
            if (window_open == 1)
              fail($sformatf("u_frame.u_copy_s%0d_gate enable is %b %0d core edges after the core reset (%s), before any frame start",
                             stage, copy_enables[stage - 2], edges_since_release, reset_kind));
          end
      end
    end

    // inputs
    if (after_first_reset && core_rst_n && rec_in_tvalid === 1'b1 && rec_in_tready === 1'b1) begin
      logic [9:0] column;
      logic [11:0] line;
      if (tgt_tready !== 1'b1)
        fail("record beat accepted without its target beat");
      if (rec_in_tuser) begin
        control = frame_start(control);
        if (!frame_start_since_reset)
          close_window();
        frame_start_since_reset = 1'b1;
      end
      column = rec_in_tuser ? 10'd0 : next_column;
      line = rec_in_tuser ? 12'd0 : next_line;
      next_column = rec_in_tlast ? 10'd0 : column + 10'd1;
      next_line = rec_in_tlast ? line + 12'd1 : line;
      records.push_back(evaluate(rec_in_tdata, tgt_tdata, column, line, control.frame_set, rec_in_tlast,
                                 rec_in_tuser));
      drives.push_back(records[$].drive);
      beats_in++;
      source_taken = 1'b1;
    end

    // outputs
    if (after_first_reset && core_rst_n && rec_out_tvalid === 1'b1 && rec_out_tready === 1'b1) begin
      if (records.size() == 0)
        fail("record beat with no input beat");
      else begin
        result_t want;
        want = records.pop_front();
        for (int lane = 0; lane < LANES; lane++)
          if (rec_out_tdata[48 * lane +: 48] !== want.rec[48 * lane +: 48])
            fail($sformatf("record %0d lane %0d is %h, expected %h", records_out, lane,
                           rec_out_tdata[48 * lane +: 48], want.rec[48 * lane +: 48]));
        if (rec_out_tlast !== want.last || rec_out_tuser !== want.user)
          fail($sformatf("record %0d has tlast %b tuser %b, expected %b %b", records_out, rec_out_tlast,
                         rec_out_tuser, want.last, want.user));
      end
      records_out++;
    end
    if (after_first_reset && core_rst_n && drv_valid === 1'b1 && drv_ready === 1'b1) begin
      if (drives.size() == 0)
        fail("drive word with no input beat");
      else begin
        logic [7:0] want;
        want = drives.pop_front();
        if (drv_data !== want)
          fail($sformatf("drive word %0d is %h, expected %h", drives_out, drv_data, want));
      end
      drives_out++;
    end
  end

  // stream source and sinks
  typedef struct packed {
    logic [191:0] rec;
    logic [15:0]  tgt;
    logic         last;
    logic         user;
  } beat_t;

  beat_t beat_queue [$];
  beat_t next_beat;

  always @(negedge core_clk) begin
    if (source_taken) begin
      rec_in_tvalid = 1'b0;
      tgt_tvalid = 1'b0;
      source_taken = 1'b0;
    end
    if (rec_in_tvalid !== 1'b1 && beat_queue.size() > 0 && core_rst_n) begin
      next_beat = beat_queue.pop_front();
      rec_in_tvalid = 1'b1;
      tgt_tvalid = 1'b1;
      rec_in_tdata = next_beat.rec;
      tgt_tdata = next_beat.tgt;
      rec_in_tlast = next_beat.last;
      rec_in_tuser = next_beat.user;
    end
    rec_out_tready = random32() % 100 < ready_percent;
    drv_ready = random32() % 100 < ready_percent;
  end

  // Pixels are built so that every opened or running pixel reads waveform words {T, 5, 0} and
  // model words {C, 5, 4} or {C, 5, 3}, which are the only words loaded.
  function automatic record_t random_record();
    record_t rec = 48'({random32(), random32()});
    rec.r[11:9] = 3'd5;
    rec.q = 10'(signed'(7'(random32())));
    rec.a = random32() % 8 == 0;
    rec.w = {4'(random32()), 3'd5};
    rec.p = {2'd0, 4'(random32())};
    return rec;
  endfunction

  task automatic push_frame(int columns, int lines);
    beat_t beat;
    for (int line = 0; line < lines; line++)
      for (int column = 0; column < columns; column++) begin
        for (int lane = 0; lane < LANES; lane++)
          beat.rec[48 * lane +: 48] = random_record();
        beat.tgt = 16'(random32());
        beat.last = column == columns - 1;
        beat.user = line == 0 && column == 0;
        beat_queue.push_back(beat);
      end
  endtask

  task automatic wait_drained();
    int waited = 0;
    while ((beat_queue.size() > 0 || rec_in_tvalid === 1'b1 || records.size() > 0 || drives.size() > 0) &&
           waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("outputs missing: %0d records and %0d drive words", records.size(), drives.size()));
  endtask

  // register port host
  task automatic host_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int edges = 0;
    @(posedge reg_clk);
    #1.0;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 200);
    if (edges >= 200)
      fail($sformatf("no acknowledge for the access to %h", addr));
    rdata = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 200);
    if (write && !is_wave_address(addr) && !is_model_address(addr))
      control = register_write(control, addr, data);
  endtask

  task automatic host_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, addr, data, unused);
  endtask

  task automatic host_check(logic [15:0] addr);
    logic [31:0] value;
    host_access(1'b0, addr, '0, value);
    if (value !== register_read(control, addr))
      fail($sformatf("register %h reads %h, expected %h", addr, value, register_read(control, addr)));
  endtask

  task automatic load_words();
    logic [8:0] wave_word;
    logic [7:0] model_word;
    for (int target = 0; target < 16; target++) begin
      wave_word = {4'(target), 3'd5, 2'd0};
      wave_table[wave_word] = random32();
      wave_loaded[wave_word] = 1'b1;
      host_write(ADDR_WAVE | 16'(wave_word), wave_table[wave_word]);
    end
    for (int code = 0; code < 4; code++)
      for (int knot = 3; knot <= 4; knot++) begin
        model_word = {2'(code), 3'd5, 3'(knot)};
        model_table[model_word] = {random32(), random32()};
        model_loaded[model_word] = 1'b1;
        host_write(ADDR_MODEL | 16'({model_word, 1'b0}), model_table[model_word][31:0]);
        host_write(ADDR_MODEL | 16'({model_word, 1'b1}), model_table[model_word][63:32]);
      end
  endtask

  task automatic commit_settings(int weight, int leak, logic [31:0] steps, bit forced);
    host_write(ADDR_REGION_X, {4'd0, 12'd23, 4'd0, 12'd4});
    host_write(ADDR_REGION_Y, {4'd0, 12'd2, 4'd0, 12'd0});
    host_write(ADDR_WEIGHT, 32'(weight));
    host_write(ADDR_LEAK, 32'(leak));
    host_write(ADDR_STEP, steps);
    host_write(ADDR_CONTROL, {30'd0, forced, 1'b1});
    host_write(ADDR_COMMIT, 32'd1);
  endtask

  // core resets
  task automatic core_reset_begin(string kind, bit quiet = 1'b0);
    close_window();
    reset_kind = kind;
    window_quiet = quiet;
    core_rst_n = 1'b0;
    edges_since_release = 0;
    after_first_reset = 1'b1;
    records_lost += records.size();
    drives_lost += drives.size();
    frame_start_since_reset = 1'b0;
    control = '0;
    next_column = '0;
    next_line = '0;
    records.delete();
    drives.delete();
    beat_queue.delete();
    rec_in_tvalid = 1'b0;
    tgt_tvalid = 1'b0;
    source_taken = 1'b0;
  endtask

  // assertion acts at once, with or without the core clock
  task automatic ports_closed();
    #0.2;
    if (rec_in_tready !== 1'b0 || tgt_tready !== 1'b0 || rec_out_tvalid !== 1'b0 || drv_valid !== 1'b0)
      fail($sformatf("port open at the core reset assertion: rec_in_tready %b tgt_tready %b rec_out_tvalid %b drv_valid %b",
                     rec_in_tready, tgt_tready, rec_out_tvalid, drv_valid));
  endtask

  // The core clock stops before the reset asserts and starts again with its release, so the
  // reset acts only through its asynchronous assertion and the two edges of its release.
  task automatic stopped_clock_reset(string kind);
    @(negedge core_clk);
    core_clock_on = 1'b0;
    #1.3;
    core_reset_begin(kind);
    ports_closed();
    #(RESET_MIN + 12.8);
    core_clock_on = 1'b1;
    #1.1;
    core_rst_n = 1'b1;
  endtask

  task automatic running_clock_reset();
    @(negedge core_clk);
    #1.3;
    core_reset_begin("mid-stream, core clock running");
    ports_closed();
    #(RESET_MIN + 12.8);
    core_rst_n = 1'b1;
  endtask

  // one-beat frames keep a frame-start marker in every stage
  task automatic marker_stream(int beats);
    beat_t beat;
    repeat (beats) begin
      for (int lane = 0; lane < LANES; lane++)
        beat.rec[48 * lane +: 48] = random_record();
      beat.tgt = 16'(random32());
      beat.last = 1'b1;
      beat.user = 1'b1;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic idle_after_reset();
    repeat (40)
      @(posedge core_clk);
    host_check(ADDR_COMMIT);
    host_check(ADDR_WEIGHT);
  endtask

  task automatic checked_frames(int weight, int leak, logic [31:0] steps, bit forced);
    commit_settings(weight, leak, steps, forced);
    push_frame(6, 3);
    push_frame(4, 2);
    wait_drained();
  endtask

  task automatic mid_stream_reset(bit clock_stopped);
    marker_stream(40);
    repeat (25)
      @(posedge core_clk);
    if (clock_stopped)
      stopped_clock_reset("mid-stream, core clock stopped");
    else
      running_clock_reset();
  endtask

  // register accesses cut by a core reset
  // Each trial places the reset from the port timing alone, so that it runs on a flat netlist too.
  // On an idle port the request is taken at the second reg_clk edge after reg_req rises, and the
  // fourth core edge after the first one that follows samples the register, writes it and raises
  // the core's acknowledge. The phase is the time from that reg_clk edge to the first core edge. On
  // the RTL both counts are checked against the port's request and the core's acknowledge.
  localparam logic [15:0] ADDR_LAST_FRAME = 16'h0009;
  localparam logic [31:0] ID_LAST_FRAME = 32'h4753_5003;
  localparam int PHASES = 5;
  localparam int ACK_LIMIT = 40;

  realtime core_edge = 0.0;
  realtime core_edge_before = 0.0;
  realtime reg_edge = 0.0;

  always @(posedge core_clk) begin
    core_edge_before = core_edge;
    core_edge = $realtime;
  end

  always @(posedge reg_clk)
    reg_edge = $realtime;

  // reg_ack while the core is in reset
  bit trial_watch = 1'b0;
  bit trial_acked_in_reset = 1'b0;
  logic trial_ack_value;
  realtime trial_ack_time = 0.0;

  always @(reg_ack or core_rst_n)
    if (trial_watch && core_rst_n === 1'b0 && reg_ack !== 1'b0 && !trial_acked_in_reset) begin
      trial_acked_in_reset = 1'b1;
      trial_ack_value = reg_ack;
      trial_ack_time = $realtime;
    end

`ifndef GSP_NETLIST
  realtime request_rise = 0.0;
  realtime acknowledge_rise = 0.0;

  always @(posedge dut.u_host_port.request)
    request_rise = $realtime;

  always @(posedge dut.u_regs.acknowledge)
    acknowledge_rise = $realtime;
`endif

  int trials = 0;
  int trials_failed = 0;
  int trials_acked_in_reset = 0;
  int trials_edge_between = 0;
  string trial_cases = "";

  task automatic reset_access(string name, bit write, logic [15:0] addr, logic [31:0] data, int cycles,
                              int phase);
    realtime period = core_edge - core_edge_before;
    realtime offset = period * (2 * phase + 1) / (2 * PHASES);
    realtime lead;
    realtime taken = 0.0;
    realtime sampled = 0.0;
    realtime fall = 0.0;
    realtime release_time = 0.0;
    logic [31:0] rdata = '0;
    logic [31:0] value;
    bit acked = 1'b0;
    int errors_before = errors;
    string label = $sformatf("%s %s, reset %0d core cycle%s after sampling, phase %0d (%0.3f ns)", name,
                             write ? "write" : "read", cycles, cycles == 1 ? "" : "s", phase, offset);

    // idle port, then the phase
    repeat (3)
      @(posedge reg_clk);
    lead = $realtime + 2 * REG_PERIOD + offset - core_edge;
    lead = lead - period * $floor(lead / period);
    reg_stretch = lead > 0.001 ? period - lead : 0.0;
    @(posedge reg_clk);
    #1.0;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    trial_acked_in_reset = 1'b0;
    trial_watch = 1'b1;

    fork
      // host
      begin
        int edges = 0;
        do begin
          @(posedge reg_clk);
          edges++;
        end while (reg_ack !== 1'b1 && edges < ACK_LIMIT);
        acked = reg_ack === 1'b1;
        rdata = reg_rdata;
        #1.0;
        reg_req = 1'b0;
        edges = 0;
        do begin
          @(posedge reg_clk);
          edges++;
        end while (reg_ack !== 1'b0 && edges < ACK_LIMIT);
      end

      // core reset
      begin
        @(posedge reg_clk);
        taken = $realtime;
        @(posedge core_clk);
        if ($realtime - taken - offset > 0.01 || taken + offset - $realtime > 0.01)
          fail($sformatf("bench: %s: first core edge %0.3f ns after the reg_clk edge that takes the request, expected %0.3f ns",
                         label, $realtime - taken, offset));
        repeat (4)
          @(posedge core_clk);
        sampled = $realtime;
        repeat (cycles)
          @(posedge core_clk);
        #1.0;
`ifndef GSP_NETLIST
        if (request_rise != taken)
          fail($sformatf("bench: %s: the port took the request at %0.3f ns, not at the counted reg_clk edge %0.3f ns",
                         label, request_rise, taken));
        if (acknowledge_rise != sampled)
          fail($sformatf("bench: %s: the core acknowledged at %0.3f ns, not at the counted core edge %0.3f ns",
                         label, acknowledge_rise, sampled));
`endif
        if (reg_edge > sampled)
          trials_edge_between++;
        fall = $realtime;
        core_reset_begin(label, 1'b1);
        ports_closed();
        #(RESET_MIN - 0.2);
        core_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    trial_watch = 1'b0;

    // acknowledge after the reset
    if (trial_acked_in_reset) begin
      trials_acked_in_reset++;
      fail($sformatf("%s: reg_ack %s during the core reset, %0.3f ns after it fell%s", label,
                     trial_ack_value === 1'b1 ? "rose" : "went to x", trial_ack_time - fall,
                     write ? "" : $sformatf(", with reg_rdata %h", rdata)));
    end else if (!acked)
      fail($sformatf("%s: no acknowledge in %0d reg_clk cycles", label, ACK_LIMIT));
    if (reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack is %b %0d reg_clk cycles after reg_req fell", label, reg_ack, ACK_LIMIT));

    // value after the reset
    if (write) begin
      if (acked)
        control = register_write(control, addr, data);
      host_access(1'b0, addr, '0, value);
      if (value !== register_read(control, addr))
        fail($sformatf("%s: the write is lost, the register reads %h after the reset, expected %h", label,
                       value, register_read(control, addr)));
    end else begin
      value = addr == ADDR_LAST_FRAME ? 32'd0 : register_read(control, addr);
      if (acked && rdata !== value)
        fail($sformatf("%s: the read returns %h, expected %h from after the reset", label, rdata, value));
    end

    trials++;
    if (errors > errors_before)
      trials_failed++;
  endtask

  // LAST_FRAME takes frame 1 with its count when frame 2's first beat is handed out
  task automatic last_frame_setup(int cycles, int phase);
    beat_t beat;
    record_t rec;
    logic [31:0] value;
    for (int column = 0; column < 5; column++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rec = random_record();
        rec.a = 1'b1;
        beat.rec[48 * lane +: 48] = rec;
      end
      beat.tgt = 16'(random32());
      beat.last = column >= 3;
      beat.user = column == 0 || column == 4;
      beat_queue.push_back(beat);
    end
    wait_drained();
    repeat (3)
      @(posedge core_clk);
    host_access(1'b0, ADDR_LAST_FRAME, '0, value);
    if ($isunknown(value) || value[31:22] != 10'b0000_0001_00 || value[21:0] == '0)
      fail($sformatf("bench: LAST_FRAME reads %h before the reset %0d core cycles after sampling, phase %0d, expected frame 1 with active records",
                     value, cycles, phase));
  endtask

  task automatic register_reset();
    logic [31:0] id;
    bit last_frame;
    ready_percent = 100;
    host_access(1'b0, ADDR_ID, '0, id);
    last_frame = id === ID_LAST_FRAME;
    trial_cases = last_frame ? "WEIGHT read, STEP write and LAST_FRAME read" : "WEIGHT read and STEP write";
    for (int phase = 0; phase < PHASES; phase++)
      for (int cycles = 1; cycles <= 3; cycles++) begin
        host_write(ADDR_WEIGHT, 32'h0000_005a);
        host_check(ADDR_WEIGHT);
        reset_access("WEIGHT", 1'b0, ADDR_WEIGHT, '0, cycles, phase);
        reset_access("STEP", 1'b1, ADDR_STEP, 32'h2222_2222, cycles, phase);
        if (last_frame) begin
          last_frame_setup(cycles, phase);
          reset_access("LAST_FRAME", 1'b0, ADDR_LAST_FRAME, '0, cycles, phase);
        end
      end
    $display("reset: %0d register accesses cut by a %0.0f ns core reset (ID %h, %s, reset 1 to 3 core cycles after the edge that samples the register, %0d reg_clk phases, core period %0.3f ns), %0d with a reg_clk edge between that edge and the reset, %0d acknowledged during the reset, %0d failed",
             trials, RESET_MIN, id, trial_cases, PHASES, core_edge - core_edge_before, trials_edge_between,
             trials_acked_in_reset, trials_failed);
  endtask

  initial begin
    #(400_000.0);
    fail("watchdog: run did not finish");
    $finish;
  end

  string test = "all";

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test != "all" && test != "register_reset")
      fail($sformatf("bench: no test %s", test));
`ifdef GSP_NETLIST
    if (test != "register_reset")
      fail("bench: the netlist build runs +test=register_reset alone");
`endif
    if (errors > 0)
      $finish;

    // power-up
    // The core clock gives two edges before the first reset, so the reset synchronizer's output is
    // high and falls with the reset. From a two-state random start it can be low already, and with
    // the clock still no asynchronous flop behind it would then see an edge.
    core_clock_on = 1'b1;
    repeat (2)
      @(posedge core_clk);
    reg_rst_n = 1'b0;
    stopped_clock_reset("power-up, core clock still");
    #(REG_PERIOD + 3.7);
    reg_rst_n = 1'b1;
    repeat (3)
      @(posedge core_clk);
    gsp_reset_watch_pkg::checking = 1'b1;

    idle_after_reset();
    load_words();
    if (test == "all") begin
      checked_frames(96, 20, {8'(-6), 8'(-24), 8'd24, 8'd0}, 1'b0);

      // mid-stream resets, with the clock stopped and running
      ready_percent = 70;
      mid_stream_reset(1'b1);
      idle_after_reset();
      checked_frames(200, 90, {8'(-3), 8'(-40), 8'd37, 8'd5}, 1'b1);
      mid_stream_reset(1'b0);
      idle_after_reset();
      checked_frames(17, 240, {8'(9), 8'(-11), 8'd61, 8'(-2)}, 1'b0);
      ready_percent = 100;
      repeat (20)
        @(posedge core_clk);
    end

    register_reset();
    repeat (20)
      @(posedge core_clk);
    close_window();

    if (records_out + records_lost != beats_in || drives_out + drives_lost != beats_in ||
        (test == "all" && pixels_opened == 0))
      fail($sformatf("%0d beats in, %0d records and %0d drive words out, %0d and %0d lost in resets, %0d pixels opened",
                     beats_in, records_out, drives_out, records_lost, drives_lost, pixels_opened));
    if (gsp_reset_watch_pkg::unknown > 0)
      fail($sformatf("%0d of %0d clock gate enable samples unknown", gsp_reset_watch_pkg::unknown,
                     gsp_reset_watch_pkg::samples));
    $display("reset: %0d beats in, %0d records and %0d drive words checked, %0d and %0d lost in resets, %0d pixels opened, %0d failures",
             beats_in, records_out, drives_out, records_lost, drives_lost, pixels_opened, errors);
`ifdef GSP_NETLIST
    $display("reset: %0d control output samples known after reset", control_samples - control_unknown);
`else
    $display("reset: %0d clock gate enable samples and %0d control output samples known after reset",
             gsp_reset_watch_pkg::samples - gsp_reset_watch_pkg::unknown, control_samples - control_unknown);
    $display("reset: %0d core edges between %0d core resets and their first frame start or the next reset",
             marker_free_edges, windows_closed);
`endif
    if (errors == 0)
      $display("RESET PASS");
    else
      $error("FAIL reset: %0d failures", errors);
    $finish;
  end

endmodule
