module gsp_stream_out #(
  parameter int LANES = 4,
  parameter int ENTRIES = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  push_drive,
  input  logic [LANES*2-1:0]    drive_word,
  input  logic                  push_record,
  input  logic                  record_last,
  input  logic                  record_first,

  output logic                  rec_out_tvalid,
  input  logic                  rec_out_tready,
  output logic                  rec_out_tlast,
  output logic                  rec_out_tuser,
  output logic                  drv_valid,
  input  logic                  drv_ready,
  output logic [LANES*2-1:0]    drv_data,

  output logic                  advance,
  output logic [ENTRIES-1:0]    output_pointer,
  output logic                  result_write,
  output logic                  result_read
);

  // banks with an asynchronous reset also clock while the reset is low. a reset held
  // from power-up has no falling edge, so they would otherwise keep their start state in simulation.
  logic resetting;

  assign resetting = ~rst_n;

  localparam int DRIVE = LANES * 2;

  logic              outputs_on;
  logic              record_head_valid;
  logic              record_second_valid;
  logic              drive_head_valid;
  logic              drive_second_valid;
  logic              record_pop;
  logic              drive_pop;
  logic              record_head_load;
  logic              record_second_load;
  logic              drive_head_load;
  logic              drive_second_load;
  logic              record_second_last;
  logic              record_second_first;
  logic [DRIVE-1:0]  drive_second;
  logic              record_head_clk;
  logic              record_second_clk;
  logic              drive_head_clk;
  logic              drive_second_clk;
  logic              pointer_clk;

  // stall when either slice is full
  assign advance = ~record_second_valid & ~drive_second_valid;

  // hold both valids low from the moment the core reset asserts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outputs_on <= 1'b0;
    end else begin
      outputs_on <= 1'b1;
    end
  end

  assign rec_out_tvalid = record_head_valid & outputs_on;
  assign drv_valid = drive_head_valid & outputs_on;
  assign record_pop = rec_out_tvalid & rec_out_tready;
  assign drive_pop = drv_valid & drv_ready;

  // occupancy
  // advance times the table writes, which is why the occupancy clears only just after an edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      record_head_valid <= 1'b0;
      record_second_valid <= 1'b0;
      drive_head_valid <= 1'b0;
      drive_second_valid <= 1'b0;
    end else begin
      record_head_valid <= record_second_valid | push_record | (record_head_valid & ~record_pop);
      record_second_valid <= record_head_valid & (record_second_valid ? ~record_pop : (push_record & ~record_pop));
      drive_head_valid <= drive_second_valid | push_drive | (drive_head_valid & ~drive_pop);
      drive_second_valid <= drive_head_valid & (drive_second_valid ? ~drive_pop : (push_drive & ~drive_pop));
    end
  end

  // record slice
  assign record_head_load = (record_pop & record_second_valid) | (push_record & (~record_head_valid | record_pop));
  assign record_second_load = push_record & record_head_valid & ~record_pop;

  gsp_clock_gate u_record_head_gate (
    .clk       (clk),
    .enable    (resetting | record_head_load),
    .scan_en   (scan_en),
    .gated_clk (record_head_clk)
  );

  gsp_clock_gate u_record_second_gate (
    .clk       (clk),
    .enable    (record_second_load),
    .scan_en   (scan_en),
    .gated_clk (record_second_clk)
  );

  always_ff @(posedge record_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_out_tlast <= 1'b0;
      rec_out_tuser <= 1'b0;
    end else begin
      rec_out_tlast <= record_second_valid ? record_second_last : record_last;
      rec_out_tuser <= record_second_valid ? record_second_first : record_first;
    end
  end

  always_ff @(posedge record_second_clk) begin
    record_second_last <= record_last;
    record_second_first <= record_first;
  end

  // record queue pointers
  // the lanes drive rec_out_tdata from the queue entry under the output pointer and from the
  // result slot under the read select. both move only on a pop, so the data stay still while
  // rec_out_tready is low.
  gsp_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (resetting | push_record | record_pop),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pointer <= ENTRIES'(1);
      result_write <= 1'b0;
      result_read <= 1'b0;
    end else begin
      if (push_record) begin
        result_write <= ~result_write;
      end
      if (record_pop) begin
        output_pointer <= {output_pointer[ENTRIES-2:0], output_pointer[ENTRIES-1]};
        result_read <= ~result_read;
      end
    end
  end

  // drive slice
  assign drive_head_load = (drive_pop & drive_second_valid) | (push_drive & (~drive_head_valid | drive_pop));
  assign drive_second_load = push_drive & drive_head_valid & ~drive_pop;

  gsp_clock_gate u_drive_head_gate (
    .clk       (clk),
    .enable    (drive_head_load),
    .scan_en   (scan_en),
    .gated_clk (drive_head_clk)
  );

  gsp_clock_gate u_drive_second_gate (
    .clk       (clk),
    .enable    (drive_second_load),
    .scan_en   (scan_en),
    .gated_clk (drive_second_clk)
  );

  always_ff @(posedge drive_head_clk) begin
    drv_data <= drive_second_valid ? drive_second : drive_word;
  end

  always_ff @(posedge drive_second_clk) begin
    drive_second <= drive_word;
  end

endmodule
