`timescale 1ns/1ps

module gsp_host_branch;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime REG_PERIOD = 40.0;
  localparam int LANES = 4;
  localparam int FRAMES = 3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_FRAME_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LAST_FRAME = 16'h0009;
  localparam logic [15:0] ADDR_WAVE = 16'h1000;
  localparam logic [15:0] ADDR_MODEL = 16'h2000;
  localparam logic [31:0] ID_LAST_FRAME = 32'h4753_5003;
  localparam logic [31:0] ID_FRAME_STATUS = 32'h4753_5002;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic                   rec_in_tvalid = 1'b0;
  wire                    rec_in_tready;
  logic [LANES*48-1:0]    rec_in_tdata = '0;
  logic                   rec_in_tlast = 1'b0;
  logic                   rec_in_tuser = 1'b0;
  logic                   tgt_tvalid = 1'b0;
  wire                    tgt_tready;
  wire                    rec_out_tvalid;
  wire [LANES*48-1:0]     rec_out_tdata;
  wire                    rec_out_tlast;
  wire                    rec_out_tuser;
  wire                    drv_valid;
  wire [LANES*2-1:0]      drv_data;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  wire                    reg_ack;
  wire [31:0]             reg_rdata;
  wire [7:0]              scan_out;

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
    .tgt_tdata     (16'd0),
    .rec_out_tvalid(rec_out_tvalid),
    .rec_out_tready(1'b1),
    .rec_out_tdata (rec_out_tdata),
    .rec_out_tlast (rec_out_tlast),
    .rec_out_tuser (rec_out_tuser),
    .drv_valid     (drv_valid),
    .drv_ready     (1'b1),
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #5.3;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL host-branch: %s at %0.3f ns", message, $realtime);
  endfunction

  function automatic void expect_value(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s read %h, expected %h", name, value, expected));
  endfunction

  // stream source and sink
  typedef struct packed {
    logic [LANES*48-1:0] rec;
    logic                last;
    logic                user;
  } beat_t;

  beat_t beats [$];
  beat_t next_beat;
  bit taken = 1'b0;
  int beats_in = 0;
  int beats_out = 0;
  int active_out = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && rec_in_tvalid === 1'b1 && rec_in_tready === 1'b1) begin
      beats_in++;
      taken = 1'b1;
    end
    if (core_rst_n && rec_out_tvalid === 1'b1) begin
      beats_out++;
      for (int lane = 0; lane < LANES; lane++)
        active_out += int'(rec_out_tdata[48 * lane + 39]);
    end
  end

  always @(negedge core_clk) begin
    if (taken) begin
      rec_in_tvalid = 1'b0;
      tgt_tvalid = 1'b0;
      taken = 1'b0;
    end
    if (rec_in_tvalid !== 1'b1 && beats.size() > 0) begin
      next_beat = beats.pop_front();
      {rec_in_tdata, rec_in_tlast, rec_in_tuser} = next_beat;
      rec_in_tvalid = 1'b1;
      tgt_tvalid = 1'b1;
    end
  end

  // Records are 0 apart from the active flag A, so a running pixel reads waveform word 0 and
  // model word 4 alone, which are loaded with 0. Code hold keeps every running pixel active, and the
  // active records handed out are those streamed.
  int frame_active [FRAMES + 1];
  int streamed = 0;

  task automatic push_frame(int columns, int lines);
    beat_t beat;
    int index = 0;
    streamed++;
    frame_active[streamed] = 0;
    for (int line = 0; line < lines; line++)
      for (int column = 0; column < columns; column++) begin
        beat = '0;
        for (int lane = 0; lane < LANES; lane++)
          if ((5 * index + lane + streamed) % 3 == 0) begin
            beat.rec[48 * lane + 39] = 1'b1;
            frame_active[streamed]++;
          end
        beat.last = column == columns - 1;
        beat.user = line == 0 && column == 0;
        beats.push_back(beat);
        index++;
      end
  endtask

  task automatic wait_written_back();
    int waited = 0;
    while ((beats.size() > 0 || rec_in_tvalid === 1'b1 || beats_out < beats_in) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%0d beats streamed, %0d handed out", beats_in, beats_out));
    repeat (4)
      @(posedge core_clk);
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
  endtask

  task automatic host_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, addr, data, unused);
  endtask

  task automatic host_read(logic [15:0] addr, output logic [31:0] value);
    host_access(1'b0, addr, '0, value);
  endtask

  // expectations and branch
  logic [31:0] expected_id;
  string expected_branch;
  logic [31:0] id;
  string branch;
  bit use_last_frame;

  function automatic logic [31:0] status_of(int frame);
    return {8'(frame), 2'b00, 22'(frame_active[frame])};
  endfunction

  function automatic logic [31:0] expected_status();
    return expected_id >= ID_FRAME_STATUS ? status_of(streamed) : 32'd0;
  endfunction

  function automatic logic [31:0] expected_last_frame();
    return expected_branch == "last_frame" && streamed > 1 ? status_of(streamed - 1) : 32'd0;
  endfunction

  // host procedure once frame N is written back
  task automatic frame_written_back(int frame);
    logic [31:0] status;
    logic [31:0] last;
    string outcome;
    host_read(ADDR_FRAME_STATUS, status);
    expect_value("FRAME_STATUS", status, expected_status());
    if (status[31:24] == 8'(frame))
      outcome = $sformatf("frame field N, count %0d", status[21:0]);
    else if (status[31:24] == 8'(frame + 1) && use_last_frame) begin
      host_read(ADDR_LAST_FRAME, last);
      expect_value("LAST_FRAME", last, expected_last_frame());
      if (last[31:24] == 8'(frame))
        outcome = $sformatf("frame field N + 1, LAST_FRAME %h, count %0d", last, last[21:0]);
      else
        outcome = $sformatf("frame field N + 1, LAST_FRAME %h, count lost", last);
    end else if (status[31:24] == 8'(frame + 1))
      outcome = "frame field N + 1, no LAST_FRAME on this ID, count lost";
    else
      outcome = "count lost";
    $display("host-branch: frame %0d written back (%0d active records streamed), FRAME_STATUS %h, %s",
             frame, frame_active[frame], status, outcome);
  endtask

  initial begin
    #(200_000.0);
    fail("watchdog: run did not finish");
    $error("FAIL host-branch: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] direct;
    if (!$value$plusargs("id=%h", expected_id) || !$value$plusargs("branch=%s", expected_branch)) begin
      $display("FAIL host-branch: the run needs +id=HEX and +branch=last_frame or +branch=frame_status");
      $error("FAIL host-branch: no expectation");
      $finish;
    end

    // resets
    repeat (2)
      @(posedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200.0;
    reg_rst_n = 1'b1;
    #(REG_PERIOD + 3.7);
    core_rst_n = 1'b1;
    repeat (20)
      @(posedge core_clk);

    // ID once after the core reset, and the branch it selects
    host_read(ADDR_ID, id);
    use_last_frame = id == ID_LAST_FRAME;
    branch = use_last_frame ? "last_frame" : "frame_status";
    $display("host-branch: ID %h read after the core reset, branch %s", id, branch);
    expect_value("ID", id, expected_id);
    if (branch != expected_branch)
      fail($sformatf("ID %h takes branch %s, expected %s", id, branch, expected_branch));

    // table words of the running pixels
    host_write(ADDR_WAVE, 32'd0);
    host_write(ADDR_MODEL | 16'h0008, 32'd0);
    host_write(ADDR_MODEL | 16'h0009, 32'd0);

    // frame 1 read before frame 2 starts, frame 2 read after frame 3 has run
    push_frame(3, 2);
    wait_written_back();
    frame_written_back(1);
    push_frame(4, 2);
    push_frame(3, 3);
    wait_written_back();
    frame_written_back(2);
    frame_written_back(3);

    // 0x0009 directly
    host_read(ADDR_LAST_FRAME, direct);
    $display("host-branch: address 0009 reads %h, expected %h", direct, expected_last_frame());
    expect_value("address 0009", direct, expected_last_frame());

    if (active_out != frame_active[1] + frame_active[2] + frame_active[3])
      fail($sformatf("%0d active records handed out, %0d streamed", active_out,
                     frame_active[1] + frame_active[2] + frame_active[3]));
    $display("host-branch: %0d beats streamed and handed out, %0d active records, %0d failures", beats_out,
             active_out, errors);
    if (errors == 0)
      $display("HOST-BRANCH PASS");
    else
      $error("FAIL host-branch: %0d unexpected values", errors);
    $finish;
  end

endmodule
