module gsp #(
  parameter int LANES = 4,
  parameter int ENTRIES = 11,
  parameter int GROUP = 4
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  input  logic                  rec_in_tvalid,
  output logic                  rec_in_tready,
  input  logic [LANES*48-1:0]   rec_in_tdata,
  input  logic                  rec_in_tlast,
  input  logic                  rec_in_tuser,
  input  logic                  tgt_tvalid,
  output logic                  tgt_tready,
  input  logic [LANES*4-1:0]    tgt_tdata,

  output logic                  rec_out_tvalid,
  input  logic                  rec_out_tready,
  output logic [LANES*48-1:0]   rec_out_tdata,
  output logic                  rec_out_tlast,
  output logic                  rec_out_tuser,
  output logic                  drv_valid,
  input  logic                  drv_ready,
  output logic [LANES*2-1:0]    drv_data,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  input  logic                  scan_en,
  input  logic                  test_mode,
  // scan_in stays open until the chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]            scan_out
);

  logic                  core_rst_sync_n;
  logic                  core_rst_n_int;
  logic                  reg_rst_n_int;

  logic                  advance;
  logic                  bubble_req;
  logic                  beat_take;
  logic                  bubble_take;
  logic                  accept;
  logic [ENTRIES-1:0]    write_pointer;
  logic [(ENTRIES+GROUP-1)/GROUP-1:0] write_group;
  logic [ENTRIES-1:0]    take_pointer;
  logic [ENTRIES-1:0]    output_pointer;
  logic                  result_write;
  logic                  result_read;
  logic [LANES*4-1:0]    head_target;
  logic                  head_last;
  logic                  head_first;

  logic [9:0]            column;
  logic [11:0]           line;
  logic [11:0]           x_first;
  logic [11:0]           x_last;
  logic [11:0]           y_first;
  logic [11:0]           y_last;
  logic                  arm;
  logic                  force_open;
  logic                  commit_taken;
  logic [7:0]            leak_s3;
  logic [31:0]           step_s4;
  logic [7:0]            weight_s6;
  logic                  valid_s3;
  logic                  valid_s7;
  logic                  last_s7;
  logic                  first_s7;

  logic [11:0]           staged_x_first;
  logic [11:0]           staged_x_last;
  logic [11:0]           staged_y_first;
  logic [11:0]           staged_y_last;
  logic                  staged_arm;
  logic                  staged_force_open;
  logic [7:0]            staged_weight;
  logic [7:0]            staged_leak;
  logic [31:0]           staged_step;
  logic                  commit;

  logic                  wave_issue;
  logic                  model_issue;
  logic                  host_we;
  logic [8:0]            host_addr;
  logic [31:0]           host_wdata;
  logic [LANES*32-1:0]   lane_rdata;
  logic [LANES*2-1:0]    drive_word;

  logic                  request;
  logic                  hold_we;
  logic [15:0]           hold_addr;
  logic [31:0]           hold_wdata;
  logic                  acknowledge;
  logic                  core_ready;
  logic [31:0]           core_rdata;

  assign scan_out = '0;

  // resets
  gsp_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n_int),
    .rst_sync_n (core_rst_sync_n)
  );

  // the register domain has no table-select flops and needs no synchronous copy
  // verilator lint_off PINCONNECTEMPTY
  gsp_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_in_n   (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n      (reg_rst_n_int),
    .rst_sync_n ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // input slice
  gsp_stream_in #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES),
    .GROUP   (GROUP)
  ) u_stream_in (
    .clk           (core_clk),
    .rst_n         (core_rst_n_int),
    .scan_en       (scan_en),
    .rec_in_tvalid (rec_in_tvalid),
    .rec_in_tready (rec_in_tready),
    .rec_in_tlast  (rec_in_tlast),
    .rec_in_tuser  (rec_in_tuser),
    .tgt_tvalid    (tgt_tvalid),
    .tgt_tready    (tgt_tready),
    .tgt_tdata     (tgt_tdata),
    .advance       (advance),
    .bubble_req    (bubble_req),
    .accept        (accept),
    .write_pointer (write_pointer),
    .write_group   (write_group),
    .take_pointer  (take_pointer),
    .head_target   (head_target),
    .head_last     (head_last),
    .head_first    (head_first),
    .beat_take     (beat_take),
    .bubble_take   (bubble_take)
  );

  // beat control and frame settings
  gsp_frame u_frame (
    .clk               (core_clk),
    .rst_n             (core_rst_n_int),
    .scan_en           (scan_en),
    .advance           (advance),
    .beat_take         (beat_take),
    .head_last         (head_last),
    .head_first        (head_first),
    .staged_x_first    (staged_x_first),
    .staged_x_last     (staged_x_last),
    .staged_y_first    (staged_y_first),
    .staged_y_last     (staged_y_last),
    .staged_arm        (staged_arm),
    .staged_force_open (staged_force_open),
    .staged_weight     (staged_weight),
    .staged_leak       (staged_leak),
    .staged_step       (staged_step),
    .commit            (commit),
    .column            (column),
    .line              (line),
    .x_first           (x_first),
    .x_last            (x_last),
    .y_first           (y_first),
    .y_last            (y_last),
    .arm               (arm),
    .force_open        (force_open),
    .commit_taken      (commit_taken),
    .leak_s3           (leak_s3),
    .step_s4           (step_s4),
    .weight_s6         (weight_s6),
    .valid_s3          (valid_s3),
    .valid_s7          (valid_s7),
    .last_s7           (last_s7),
    .first_s7          (first_s7)
  );

  // lanes
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    gsp_lane #(
      .LANE    (n),
      .ENTRIES (ENTRIES),
      .GROUP   (GROUP)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_n_int),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .advance     (advance),
      .accept      (accept),
      .in_record   (rec_in_tdata[n*48 +: 48]),
      .write_pointer (write_pointer),
      .write_group   (write_group),
      .take_pointer  (take_pointer),
      .in_valid    (beat_take),
      .in_target   (head_target[n*4 +: 4]),
      .in_column   (column),
      .in_line     (line),
      .x_first     (x_first),
      .x_last      (x_last),
      .y_first     (y_first),
      .y_last      (y_last),
      .arm         (arm),
      .force_open  (force_open),
      .leak_s3     (leak_s3),
      .step_s4     (step_s4),
      .weight_s6   (weight_s6),
      .wave_issue  (wave_issue),
      .model_issue (model_issue),
      .host_we     (host_we),
      .host_addr   (host_addr),
      .host_wdata  (host_wdata),
      .host_rdata  (lane_rdata[n*32 +: 32]),
      .code_s3     (drive_word[n*2 +: 2]),
      .push_record (advance & valid_s7),
      .output_pointer (output_pointer),
      .result_write   (result_write),
      .result_read    (result_read),
      .out_record  (rec_out_tdata[n*48 +: 48])
    );
  end

  // output slices and advance
  gsp_stream_out #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u_stream_out (
    .clk            (core_clk),
    .rst_n          (core_rst_n_int),
    .rst_sync_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .push_drive     (advance & valid_s3),
    .drive_word     (drive_word),
    .push_record    (advance & valid_s7),
    .record_last    (last_s7),
    .record_first   (first_s7),
    .rec_out_tvalid (rec_out_tvalid),
    .rec_out_tready (rec_out_tready),
    .rec_out_tlast  (rec_out_tlast),
    .rec_out_tuser  (rec_out_tuser),
    .drv_valid      (drv_valid),
    .drv_ready      (drv_ready),
    .drv_data       (drv_data),
    .advance        (advance),
    .output_pointer (output_pointer),
    .result_write   (result_write),
    .result_read    (result_read)
  );

  // register port, reg_clk side
  gsp_host_port u_host_port (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n_int),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_we     (hold_we),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .core_ready  (core_ready),
    .core_rdata  (core_rdata)
  );

  // register file and table sequencer, core_clk side
  gsp_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n_int),
    .rst_sync_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .request           (request),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .acknowledge       (acknowledge),
    .core_ready        (core_ready),
    .core_rdata        (core_rdata),
    .staged_x_first    (staged_x_first),
    .staged_x_last     (staged_x_last),
    .staged_y_first    (staged_y_first),
    .staged_y_last     (staged_y_last),
    .staged_arm        (staged_arm),
    .staged_force_open (staged_force_open),
    .staged_weight     (staged_weight),
    .staged_leak       (staged_leak),
    .staged_step       (staged_step),
    .commit            (commit),
    .commit_taken      (commit_taken),
    .bubble_req        (bubble_req),
    .bubble_take       (bubble_take),
    .advance           (advance),
    .wave_issue        (wave_issue),
    .model_issue       (model_issue),
    .host_we           (host_we),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .lane_rdata        (lane_rdata)
  );

endmodule
