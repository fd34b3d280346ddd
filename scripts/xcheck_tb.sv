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

  // Both resets are low from power-up for the specification's minimum length. The checks start
  // four core cycles into the reset, once the synchronized reset assertion has reached the flops
  // that clear only at an edge.
  initial begin
    #(4 * CORE_PERIOD);
    checking = 1'b1;
    sample("reset");
    #(RESET_MIN - 4 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #7.3;
    reg_rst_n = 1'b1;

    repeat (20) @(posedge core_clk);

    // one register read
    @(posedge reg_clk);
    #1.0;
    reg_addr = 16'h0000;
    reg_we = 1'b0;
    reg_req = 1'b1;
    fork : read_id
      wait (reg_ack === 1'b1);
      #(100 * REG_PERIOD);
    join_any
    disable read_id;
    if (reg_ack !== 1'b1)
      $display("FAIL xcheck: no reg_ack for a read of ID");
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;
    repeat (6) @(posedge reg_clk);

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

    if (records_out != BEATS)
      $error("FAIL xcheck: %0d record beats out for %0d in", records_out, BEATS);
    else if (unknown != 0)
      $error("FAIL xcheck: %0d unknown control outputs in %0d samples", unknown, samples);
    else
      $display("XCHECK PASS: 7 control outputs known in %0d samples from reset on, %0d beats through",
               samples, records_out);
    $finish;
  end

endmodule
