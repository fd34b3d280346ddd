`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime RESET_MIN = 160.0;
  localparam int BEATS = 24;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         rec_in_tvalid = 1'b0;
  wire          rec_in_tready;
  logic [191:0] rec_in_tdata = '0;
  logic         rec_in_tlast = 1'b0;
  logic         rec_in_tuser = 1'b0;
  logic         tgt_tvalid = 1'b0;
  wire          tgt_tready;
  logic [15:0]  tgt_tdata = '0;
  wire          rec_out_tvalid;
  wire [191:0]  rec_out_tdata;
  wire          rec_out_tlast;
  wire          rec_out_tuser;
  wire          drv_valid;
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

  initial begin
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(REG_PERIOD / 2) reg_clk = 1'b1;
      #(REG_PERIOD / 2) reg_clk = 1'b0;
    end
  end

  // control outputs
  wire [6:0] controls = {rec_in_tready, tgt_tready, rec_out_tvalid, rec_out_tlast, rec_out_tuser,
                         drv_valid, reg_ack};
  string names [7] = '{"rec_in_tready", "tgt_tready", "rec_out_tvalid", "rec_out_tlast",
                       "rec_out_tuser", "drv_valid", "reg_ack"};
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int records_out = 0;
  int failures = 0;

  task automatic sample(string edge_name);
    samples++;
    for (int i = 0; i < 7; i++) begin
      if ($isunknown(controls[6 - i])) begin
        unknown++;
        if (unknown <= 10)
          $display("FAIL xcheck: %s is %b at %0.3f ns (%s)", names[i], controls[6 - i],
                   $realtime, edge_name);
      end
    end
  endtask

  always @(posedge core_clk or negedge core_clk)
    if (checking)
      sample("core_clk");

  always @(posedge reg_clk or negedge reg_clk)
    if (checking)
      sample("reg_clk");

  always @(controls)
    if (checking)
      sample("change");

  always @(posedge core_clk)
    if (rec_out_tvalid === 1'b1)
      records_out++;

  // LAST_FRAME flop outputs
  // The nets are found by their RTL names at run time through UVM's HDL access functions, which
  // the simulator provides, so a netlist without them still elaborates. The ID read then decides
  // whether all 30 must be there.
  import "DPI-C" function int uvm_hdl_check_path(string path);
  import "DPI-C" function int uvm_hdl_read(string path, output logic [1023:0] value);

  localparam logic [31:0] LAST_FRAME_ID = 32'h47535003;
  localparam int LAST_FRAME_BITS = 30;

  string last_frame_paths[$];
  string last_frame_names[$];
  bit watching = 1'b0;
  int watch_samples = 0;
  int watch_unknown = 0;

  initial begin
    for (int index = 0; index < 32; index++) begin
      string flat;
      string nested;
      if (index == 22 || index == 23)
        continue;
      flat = $sformatf("xcheck_tb.dut.\\u_frame_status.last_frame[%0d] ", index);
      nested = $sformatf("xcheck_tb.dut.u_frame_status.last_frame[%0d]", index);
      if (uvm_hdl_check_path(flat))
        last_frame_paths.push_back(flat);
      else if (uvm_hdl_check_path(nested))
        last_frame_paths.push_back(nested);
      else
        continue;
      last_frame_names.push_back($sformatf("u_frame_status.last_frame[%0d]", index));
    end
  end

  task automatic watch_last_frame();
    logic [1023:0] value;
    watch_samples++;
    foreach (last_frame_paths[i]) begin
      value = 'x;
      if (uvm_hdl_read(last_frame_paths[i], value) == 0 || $isunknown(value[0])) begin
        watch_unknown++;
        if (watch_unknown <= 10)
          $display("FAIL xcheck: LAST_FRAME flop output %s is %b at %0.3f ns", last_frame_names[i],
                   value[0], $realtime);
      end
    end
  endtask

  always @(negedge core_clk)
    if (watching)
      watch_last_frame();

  // register reads
  task automatic read_register(input logic [15:0] address, input string name, output logic [31:0] data);
    @(posedge reg_clk);
    #1.0;
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    fork : wait_ack
      wait (reg_ack === 1'b1);
      #(100 * REG_PERIOD);
    join_any
    disable wait_ack;
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("FAIL xcheck: no reg_ack for a read of %s", name);
    end
    @(posedge reg_clk);
    data = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    fork : wait_release
      wait (reg_ack === 1'b0);
      #(100 * REG_PERIOD);
    join_any
    disable wait_release;
    if (reg_ack !== 1'b0) begin
      failures++;
      $display("FAIL xcheck: reg_ack stays high after a read of %s", name);
    end
    repeat (6) @(posedge reg_clk);
  endtask

  // LAST_FRAME reads 0 after a core reset until the first frame start loads it, and that first
  // start loads 0. An address without the register reads 0 as well.
  logic [31:0] last_frame_reads [2];

  task automatic check_last_frame(int index, string when);
    logic [31:0] data;
    read_register(16'h0009, "LAST_FRAME", data);
    last_frame_reads[index] = data;
    if ($isunknown(data)) begin
      failures++;
      $display("FAIL xcheck: LAST_FRAME (0x0009) reads %b %s", data, when);
    end else if (data != 32'h0) begin
      failures++;
      $display("FAIL xcheck: LAST_FRAME (0x0009) reads 0x%08x %s, 0 expected", data, when);
    end
  endtask

  // Both resets are low from power-up for the specification's minimum length. The checks start
  // four core cycles into the reset, once the synchronized reset assertion has reached the flops
  // that clear only at an edge.
  initial begin
    logic [31:0] id;
    string last_frame_result;

    #(4 * CORE_PERIOD);
    checking = 1'b1;
    watching = last_frame_paths.size() != 0;
    sample("reset");
    #(RESET_MIN - 4 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #7.3;
    reg_rst_n = 1'b1;

    repeat (20) @(posedge core_clk);

    // ID, which tells whether LAST_FRAME is there
    read_register(16'h0000, "ID", id);
    if ($isunknown(id)) begin
      failures++;
      $display("FAIL xcheck: ID reads %b", id);
    end else if (id == LAST_FRAME_ID && last_frame_paths.size() != LAST_FRAME_BITS) begin
      failures++;
      $display("FAIL xcheck: LAST_FRAME: ID is 0x%08x, but %0d of its %0d flop outputs are found in the netlist",
               id, last_frame_paths.size(), LAST_FRAME_BITS);
    end else if (id != LAST_FRAME_ID && last_frame_paths.size() != 0) begin
      failures++;
      $display("FAIL xcheck: LAST_FRAME: %0d flop outputs are found, but ID is 0x%08x", last_frame_paths.size(), id);
    end

    check_last_frame(0, "after both resets");

    // a short frame of resting pixels, which reads no table
    @(posedge core_clk);
    #1.0;
    for (int beat = 0; beat < BEATS; beat++) begin
      rec_in_tvalid = 1'b1;
      tgt_tvalid = 1'b1;
      rec_in_tuser = beat == 0;
      rec_in_tlast = beat % 8 == 7;
      rec_in_tdata = {4{48'h0000_1234_5678 ^ 48'(beat)}};
      tgt_tdata = 16'(beat * 16'h1111);
      do
        @(posedge core_clk);
      while (rec_in_tready !== 1'b1);
      #1.0;
    end
    rec_in_tvalid = 1'b0;
    tgt_tvalid = 1'b0;
    repeat (40) @(posedge core_clk);

    check_last_frame(1, "after the frame");

    if (watch_unknown != 0) begin
      failures++;
      $display("FAIL xcheck: LAST_FRAME: %0d unknown flop outputs in %0d samples", watch_unknown, watch_samples);
    end

    if (id == LAST_FRAME_ID)
      last_frame_result = $sformatf("ID 0x%08x, LAST_FRAME reads 0x%08x and 0x%08x, its %0d flop outputs known in %0d samples",
                                    id, last_frame_reads[0], last_frame_reads[1], last_frame_paths.size(),
                                    watch_samples);
    else
      last_frame_result = $sformatf("ID 0x%08x without LAST_FRAME, 0x0009 reads 0x%08x and 0x%08x",
                                    id, last_frame_reads[0], last_frame_reads[1]);

    if (records_out != BEATS)
      $error("FAIL xcheck: %0d record beats out for %0d in", records_out, BEATS);
    else if (unknown != 0)
      $error("FAIL xcheck: %0d unknown control outputs in %0d samples", unknown, samples);
    else if (failures != 0)
      $error("FAIL xcheck: %0d failed reads or LAST_FRAME checks", failures);
    else
      $display("XCHECK PASS: 7 control outputs known in %0d samples from reset on, %0d beats through, %s",
               samples, records_out, last_frame_result);
    $finish;
  end

endmodule
