`timescale 1ns/1ps

package gsp_memory_fault_pkg;
  int sites = 0;
  int forced = 0;
  string forced_site = "";
endpackage

// Bound into every instance of the kit's behavioral SRAM core, so one description serves the RTL
// and the flat netlist alike. The instance finds its lane and table in its own scope name, whose
// parts read the same in both (g_lane[n], u_sram_wave or u_sram_model).
module gsp_memory_fault #(
  parameter int WIDTH = 32,
  parameter int ADDR_WIDTH = 9
) ();
  import gsp_memory_fault_pkg::*;

  string kind = "";
  string table_name = "";
  int lane = -1;
  int bit_index = -1;
  string scope;
  int site_lane = -1;
  string site_table = "";
  bit selected = 1'b0;
  bit decided = 1'b0;

  initial begin
    int at;
    scope = $sformatf("%m");
    for (at = scope.len() - 1; at > 0 && scope.getc(at) != "."; at--)
      ;
    scope = scope.substr(0, at - 1);
    void'($value$plusargs("fault=%s", kind));
    void'($value$plusargs("fault_lane=%d", lane));
    void'($value$plusargs("fault_table=%s", table_name));
    void'($value$plusargs("fault_bit=%d", bit_index));
    for (at = 0; at + 7 <= scope.len(); at++)
      if (scope.substr(at, at + 6) == "g_lane[")
        site_lane = scope.getc(at + 7) - "0";
    for (at = 0; at + 11 <= scope.len(); at++) begin
      if (scope.substr(at, at + 10) == "u_sram_wave")
        site_table = "wave";
      if (at + 12 <= scope.len() && scope.substr(at, at + 11) == "u_sram_model")
        site_table = "model";
    end
    sites++;
    selected = kind != "" && site_lane == lane && site_table == table_name;
    decided = 1'b1;
  end

  // read data register and bit-mask selection
  // dr_r is a variable, and the simulator takes the force on one of its bits with a warning
  for (genvar b = 0; b < WIDTH; b++) begin : g_data
    initial begin
      wait (decided);
      if (selected && bit_index == b) begin
        case (kind)
          "read0": force SRAM_1P_behavioral_bm_bist.dr_r[b] = 1'b0;
          "read1": force SRAM_1P_behavioral_bm_bist.dr_r[b] = 1'b1;
          "mask0": force SRAM_1P_behavioral_bm_bist.BM_MUX[b] = 1'b0;
          "mask1": force SRAM_1P_behavioral_bm_bist.BM_MUX[b] = 1'b1;
          default: ;
        endcase
        if (kind inside {"read0", "read1", "mask0", "mask1"}) begin
          forced++;
          forced_site = $sformatf("%s.%s[%0d]", scope, kind[0] == "r" ? "dr_r" : "BM_MUX", b);
        end
      end
    end
  end

  // address selection
  for (genvar b = 0; b < ADDR_WIDTH; b++) begin : g_address
    initial begin
      wait (decided);
      if (selected && bit_index == b) begin
        case (kind)
          "addr0": force SRAM_1P_behavioral_bm_bist.ADDR_MUX[b] = 1'b0;
          "addr1": force SRAM_1P_behavioral_bm_bist.ADDR_MUX[b] = 1'b1;
          default: ;
        endcase
        if (kind inside {"addr0", "addr1"}) begin
          forced++;
          forced_site = $sformatf("%s.ADDR_MUX[%0d]", scope, b);
        end
      end
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist gsp_memory_fault #(
  .WIDTH      (P_DATA_WIDTH),
  .ADDR_WIDTH (P_ADDR_WIDTH)
) u_memory_fault ();

module gsp_memory_test;

  localparam realtime REG_PERIOD = 40.0;
  localparam realtime REG_OFFSET = 5.3;
  localparam realtime RESET_HOLD = 200.0;
  localparam int LANES = 4;
  localparam int TABLE_WORDS = 512;
  localparam int NOMINAL_PERIOD = 9;
  localparam int ACCESSES_PER_WORD = 25;
  localparam logic [15:0] WAVE_BASE = 16'h1000;
  localparam logic [15:0] MODEL_BASE = 16'h2000;

  // run options
  string test_name = "march";
  realtime core_period = 8.695;
  int words = TABLE_WORDS;
  string tables_option = "wave,model";
  string backgrounds_option = "solid,checker";
  bit keep_going = 1'b0;
  int access_limit = 100;
  int stall_cycles = 200;
  int stall_beats = 6;
  int stall_release = 0;
  longint release_cycle = 0;
  string first_table = "";
  string fault_kind = "";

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
  logic         rec_out_tready = 1'b1;
  wire [191:0]  rec_out_tdata;
  wire          rec_out_tlast;
  wire          rec_out_tuser;
  wire          drv_valid;
  logic         drv_ready = 1'b1;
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

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(REG_OFFSET);
    forever begin
      #(REG_PERIOD / 2) reg_clk = 1'b1;
      #(REG_PERIOD / 2) reg_clk = 1'b0;
    end
  end

  longint reg_cycles = 0;

  always @(posedge reg_clk)
    reg_cycles++;

  // verdicts
  int mismatches = 0;
  bit lanes_named [LANES];
  bit tables_named [2];
  bit words_named [2][TABLE_WORDS];
  logic [31:0] bits_named = '0;

  task automatic fail_run(string message);
    $display("MEMTEST FAIL: %s", message);
    $error("memory test failed at %0.3f ns", $realtime);
    $finish;
  endtask

  // stream outputs
  int beats_in = 0;
  int records_out = 0;
  int drives_out = 0;

  always @(posedge core_clk) begin
    if (rec_in_tvalid === 1'b1 && rec_in_tready === 1'b1 && tgt_tready === 1'b1)
      beats_in++;
    if (rec_out_tvalid === 1'b1 && rec_out_tready === 1'b1)
      records_out++;
    if (drv_valid === 1'b1 && drv_ready === 1'b1)
      drives_out++;
  end

  // access periods
  // Counted only for accesses that start with the outputs empty and the input idle, so every
  // figure is a table access with no traffic. Index 0 is wave, 1 is model.
  int period_count [2][int];
  int ack_count [2][int];

  function automatic int common(int histogram [int]);
    int best = -1;
    foreach (histogram[value])
      if (best < 0 || histogram[value] > histogram[best])
        best = value;
    return best;
  endfunction

  function automatic string spread(int histogram [int]);
    string text = "";
    foreach (histogram[value])
      text = {text, $sformatf("%s%0d x%0d", text == "" ? "" : ", ", value, histogram[value])};
    return text;
  endfunction

  // register port host
  // The host answers at the next reg_clk edge. Each call starts just after an edge, so the next
  // request is raised 1 ns after the edge that saw reg_ack low again.
  task automatic host_access(bit write, logic [15:0] address, logic [31:0] data, string what, int limit,
                             bit timed, int table_index, output logic [31:0] rdata);
    int to_ack = 0;
    int to_release = 0;
    #1.0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      to_ack++;
      if (to_ack > limit && reg_ack !== 1'b1)
        fail_run($sformatf("no acknowledge in %0d reg_clk cycles for the %s", limit, what));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      to_release++;
      if (to_release > limit && reg_ack !== 1'b0)
        fail_run($sformatf("reg_ack still %b %0d reg_clk cycles after the request fell, in the %s",
                           reg_ack, limit, what));
    end while (reg_ack !== 1'b0);
    if (timed) begin
      period_count[table_index][to_ack + to_release]++;
      ack_count[table_index][to_ack]++;
    end
  endtask

  // march
  typedef struct {
    string name;
    bit    down;
    bit    reads;
    bit    read_value;
    bit    writes;
    bit    write_value;
  } element_t;

  localparam int ELEMENTS = 6;
  element_t march [ELEMENTS] = '{
    '{"any(w0)",    1'b0, 1'b0, 1'b0, 1'b1, 1'b0},
    '{"up(r0,w1)",  1'b0, 1'b1, 1'b0, 1'b1, 1'b1},
    '{"up(r1,w0)",  1'b0, 1'b1, 1'b1, 1'b1, 1'b0},
    '{"down(r0,w1)", 1'b1, 1'b1, 1'b0, 1'b1, 1'b1},
    '{"down(r1,w0)", 1'b1, 1'b1, 1'b1, 1'b1, 1'b0},
    '{"any(r0)",    1'b0, 1'b1, 1'b0, 1'b0, 1'b0}
  };

  string table_names [2] = '{"wave", "model"};
  string background_names [2] = '{"solid", "checker"};

  // The checkerboard follows the macro row, which is the wave word and the model word without its
  // half bit. Both halves of a model row then carry one pattern, and neighbouring rows and columns
  // of either macro hold opposite values.
  function automatic logic [31:0] pattern(int table_index, int word, int background, bit value);
    int row;
    logic [31:0] zero;
    row = table_index == 0 ? word : word >> 1;
    zero = background == 0 ? 32'h0000_0000 : row % 2 == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
    return value ? ~zero : zero;
  endfunction

  function automatic logic [15:0] table_address(int table_index, int word, int lane);
    return (table_index == 0 ? WAVE_BASE : MODEL_BASE) | 16'(lane << 9) | 16'(word);
  endfunction

  function automatic string bit_list(logic [31:0] differ);
    string text = "";
    for (int b = 0; b < 32; b++)
      if (differ[b] !== 1'b0)
        text = {text, text == "" ? "" : ",", $sformatf("%0d", b)};
    return text;
  endfunction

  bit stall_pending = 1'b0;
  int accesses = 0;

  task automatic check_read(int table_index, int word, int lane, int background, element_t element,
                            logic [31:0] got, logic [31:0] want);
    logic [31:0] differ;
    differ = got ^ want;
    if (differ === '0)
      return;
    mismatches++;
    lanes_named[lane] = 1'b1;
    tables_named[table_index] = 1'b1;
    words_named[table_index][word] = 1'b1;
    for (int b = 0; b < 32; b++)
      if (differ[b] !== 1'b0)
        bits_named[b] = 1'b1;
    $display("MEMTEST MISMATCH lane %0d table %s word %0d address 0x%h bits %s element %s background %s read 0x%h expected 0x%h",
             lane, table_names[table_index], word, table_address(table_index, word, lane), bit_list(differ),
             element.name, background_names[background], got, want);
    if (!keep_going) begin
      $display("MEMTEST FAIL");
      $error("memory test failed at the first mismatch");
      $finish;
    end
  endtask

  task automatic march_table(int table_index, int background);
    logic [31:0] got;
    int word;
    string what;
    int limit;
    foreach (march[e]) begin
      for (int step = 0; step < words; step++) begin
        word = march[e].down ? words - 1 - step : step;
        if (march[e].reads)
          for (int lane = 0; lane < LANES; lane++) begin
            what = $sformatf("read of lane %0d %s word %0d in %s, background %s", lane, table_names[table_index],
                             word, march[e].name, background_names[background]);
            host_access(1'b0, table_address(table_index, word, lane), '0, what, access_limit, 1'b1, table_index,
                        got);
            accesses++;
            check_read(table_index, word, lane, background, march[e], got,
                       pattern(table_index, word, background, march[e].read_value));
          end
        if (march[e].writes) begin
          what = $sformatf("write of %s word %0d in %s, background %s", table_names[table_index], word,
                           march[e].name, background_names[background]);
          limit = stall_pending ? stall_cycles + access_limit : access_limit;
          host_access(1'b1, table_address(table_index, word, 0), pattern(table_index, word, background,
                      march[e].write_value), what, limit, !stall_pending, table_index, got);
          if (stall_pending)
            $display("MEMTEST STALL first access completed %0d reg_clk cycles after the release",
                     reg_cycles - release_cycle);
          stall_pending = 1'b0;
          accesses++;
        end
      end
    end
  endtask

  // stall before the first access
  // The source drives at the falling edge and holds each beat until its handshake. The records
  // keep their pixels closed, so no beat reads a table word that the march has not written.
  int beats_offered = 0;
  bit source_on = 1'b0;

  always @(negedge core_clk) begin
    if (rec_in_tvalid === 1'b1 && rec_in_tready === 1'b1 && tgt_tready === 1'b1) begin
      rec_in_tvalid = 1'b0;
      tgt_tvalid = 1'b0;
    end
    if (rec_in_tvalid !== 1'b1 && beats_offered < stall_beats && source_on) begin
      rec_in_tdata = '0;
      tgt_tdata = 16'(beats_offered * 16'h1111);
      rec_in_tuser = beats_offered == 0;
      rec_in_tlast = beats_offered == stall_beats - 1;
      rec_in_tvalid = 1'b1;
      tgt_tvalid = 1'b1;
      beats_offered++;
    end
  end

  task automatic hold_stall();
    int waited = 0;
    source_on = 1'b1;
    while ((beats_in < stall_beats || rec_in_tvalid === 1'b1) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (beats_in < stall_beats)
      fail_run($sformatf("the input took %0d of %0d beats with drv_ready at 0", beats_in, stall_beats));
    repeat (50)
      @(posedge core_clk);
    if (drv_valid !== 1'b1 || drives_out != 0 || records_out >= stall_beats)
      fail_run($sformatf("no held stall: drv_valid %b, %0d drive words and %0d records of %0d beats out", drv_valid,
                         drives_out, records_out, stall_beats));
    $display("MEMTEST STALL %0d beats in, drv_valid 1 with drv_ready 0, %0d records out, %0d beats in flight",
             beats_in, records_out, beats_in - drives_out);
  endtask

  task automatic watch_stall();
    @(posedge reg_clk);
    for (int cycle = 1; cycle <= stall_cycles; cycle++) begin
      if (cycle == stall_release)
        drv_ready = 1'b1;
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        fail_run($sformatf("the first access was acknowledged %0d reg_clk cycles after its request, within the %0d-cycle stall",
                           cycle, stall_cycles));
    end
    $display("MEMTEST STALL first access (write of %s word 0) not acknowledged in %0d reg_clk cycles of the stall",
             first_table, stall_cycles);
    drv_ready = 1'b1;
    rec_out_tready = 1'b1;
    release_cycle = reg_cycles;
  endtask

  // summary
  function automatic string named_lanes();
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_named[lane])
        text = {text, text == "" ? "" : ",", $sformatf("%0d", lane)};
    return text == "" ? "none" : text;
  endfunction

  function automatic string named_words(int table_index);
    string text = "";
    int first = -1;
    for (int word = 0; word <= TABLE_WORDS; word++) begin
      if (word < TABLE_WORDS && words_named[table_index][word]) begin
        if (first < 0)
          first = word;
      end else if (first >= 0) begin
        text = {text, text == "" ? "" : ",", first == word - 1 ? $sformatf("%0d", first) :
                $sformatf("%0d-%0d", first, word - 1)};
        first = -1;
      end
    end
    return text;
  endfunction

  task automatic summary();
    string tables_text = "";
    string words_text = "";
    foreach (tables_named[t])
      if (tables_named[t]) begin
        tables_text = {tables_text, tables_text == "" ? "" : ",", table_names[t]};
        words_text = {words_text, words_text == "" ? "" : " ", table_names[t], ":", named_words(t)};
      end
    $display("MEMTEST SUMMARY %0d mismatches, lanes %s, tables %s, words %s, bits %s", mismatches, named_lanes(),
             tables_text == "" ? "none" : tables_text, words_text == "" ? "none" : words_text,
             bits_named == '0 ? "none" : bit_list(bits_named));
  endtask

  initial begin
    bit marched_table [2];
    bit marched_background [2];
    int marched_words;
    int marched_backgrounds;
    longint start_cycles;
    longint derived;
    realtime start_time;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("tables=%s", tables_option));
    void'($value$plusargs("backgrounds=%s", backgrounds_option));
    void'($value$plusargs("access_limit=%d", access_limit));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("stall_beats=%d", stall_beats));
    stall_release = stall_cycles + 1;
    void'($value$plusargs("stall_release=%d", stall_release));
    void'($value$plusargs("fault=%s", fault_kind));
    keep_going = $test$plusargs("keep_going");
    marched_words = 0;
    marched_backgrounds = 0;

    if (test_name != "march" && test_name != "stall")
      fail_run({"unknown test ", test_name});
    if (words < 1 || words > TABLE_WORDS)
      fail_run($sformatf("+words=%0d is outside 1 to %0d", words, TABLE_WORDS));
    foreach (table_names[t]) begin
      marched_table[t] = 1'b0;
      for (int at = 0; at + table_names[t].len() <= tables_option.len(); at++)
        if (tables_option.substr(at, at + table_names[t].len() - 1) == table_names[t])
          marched_table[t] = 1'b1;
      if (marched_table[t]) begin
        marched_words += words;
        if (first_table == "")
          first_table = table_names[t];
      end
    end
    foreach (background_names[b]) begin
      marched_background[b] = 1'b0;
      for (int at = 0; at + background_names[b].len() <= backgrounds_option.len(); at++)
        if (backgrounds_option.substr(at, at + background_names[b].len() - 1) == background_names[b])
          marched_background[b] = 1'b1;
      if (marched_background[b])
        marched_backgrounds++;
    end
    if (marched_words == 0 || marched_backgrounds == 0)
      fail_run($sformatf("nothing to march in +tables=%s +backgrounds=%s", tables_option, backgrounds_option));

    // resets
    #(3 * REG_PERIOD);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_HOLD);
    core_rst_n = 1'b1;
    #(REG_PERIOD + 3.7);
    reg_rst_n = 1'b1;
    repeat (20)
      @(posedge reg_clk);

    // fault site
    if (gsp_memory_fault_pkg::sites != 2 * LANES)
      fail_run($sformatf("%0d SRAM cores found in the design, expected %0d", gsp_memory_fault_pkg::sites, 2 * LANES));
    if (fault_kind != "") begin
      if (gsp_memory_fault_pkg::forced != 1)
        fail_run($sformatf("%0d fault sites match +fault=%s, expected one", gsp_memory_fault_pkg::forced, fault_kind));
      $display("MEMTEST FAULT %s forced on %s", fault_kind, gsp_memory_fault_pkg::forced_site);
    end
    $display("MEMTEST MARCH %0d words of %s, backgrounds %s, core_clk %0.3f ns, reg_clk %0.1f ns%s", words,
             tables_option, backgrounds_option, core_period, REG_PERIOD, keep_going ? ", keep going" : "");

    if (test_name == "stall") begin
      drv_ready = 1'b0;
      hold_stall();
      @(posedge reg_clk);
      stall_pending = 1'b1;
      fork
        watch_stall();
      join_none
    end

    start_cycles = reg_cycles;
    start_time = $realtime;
    foreach (background_names[b])
      if (marched_background[b])
        foreach (table_names[t])
          if (marched_table[t])
            march_table(t, b);

    if (test_name == "stall") begin
      repeat (20)
        @(posedge core_clk);
      if (drives_out != stall_beats || records_out != stall_beats)
        fail_run($sformatf("%0d drive words and %0d records out of %0d beats after the stall", drives_out, records_out,
                           stall_beats));
      $display("MEMTEST STALL released, %0d drive words and %0d records drained", drives_out, records_out);
    end

    foreach (table_names[t])
      if (period_count[t].num() > 0) begin
        $display("MEMTEST PERIOD %s %0d cycles, ack after %0d", table_names[t], common(period_count[t]),
                 common(ack_count[t]));
        $display("MEMTEST PERIOD %s spread over %0d accesses: period %s; ack %s", table_names[t],
                 period_count[t].sum() with (int'(item)), spread(period_count[t]), spread(ack_count[t]));
      end

    if (keep_going || mismatches > 0)
      summary();
    if (mismatches > 0) begin
      $display("MEMTEST FAIL");
      $error("memory test failed: %0d mismatches", mismatches);
      $finish;
    end

    derived = longint'(NOMINAL_PERIOD) * ACCESSES_PER_WORD * marched_words * marched_backgrounds;
    $display("MEMTEST TIME %0d accesses in %0d reg_clk cycles, %0.3f ms at 25 MHz (%0.3f ms simulated); derived %0d cycles x %0d accesses x %0d words x %0d backgrounds = %0d cycles, %0.3f ms",
             accesses, reg_cycles - start_cycles, (reg_cycles - start_cycles) / 25.0e3, ($realtime - start_time) / 1.0e6,
             NOMINAL_PERIOD, ACCESSES_PER_WORD, marched_words, marched_backgrounds, derived, derived / 25.0e3);
    $display("MEMTEST PASS");
    $finish;
  end

endmodule
