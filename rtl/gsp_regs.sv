module gsp_regs #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic                  hold_we,
  input  logic [15:0]           hold_addr,
  input  logic [31:0]           hold_wdata,
  output logic                  acknowledge,
  output logic                  core_ready,
  output logic [31:0]           core_rdata,

  output logic [11:0]           staged_x_first,
  output logic [11:0]           staged_x_last,
  output logic [11:0]           staged_y_first,
  output logic [11:0]           staged_y_last,
  output logic                  staged_arm,
  output logic                  staged_force_open,
  output logic [7:0]            staged_weight,
  output logic [7:0]            staged_leak,
  output logic [31:0]           staged_step,
  output logic                  commit,
  input  logic                  commit_taken,

  output logic                  bubble_req,
  input  logic                  bubble_take,
  input  logic                  advance,
  output logic                  wave_issue,
  output logic                  model_issue,
  output logic                  host_we,
  output logic [8:0]            host_addr,
  output logic [31:0]           host_wdata,
  input  logic [LANES*32-1:0]   lane_rdata
);

  // banks with an asynchronous reset also clock while the reset is low. a reset held
  // from power-up has no falling edge, so they would otherwise keep their start state in simulation.
  logic resetting;

  assign resetting = ~rst_n;

  localparam logic [31:0] ID = 32'h4753_5001;

  logic        request_seen;
  logic        busy;
  logic        take;
  logic        decode;
  logic        start;
  logic        register_start;
  logic        table_start;
  logic        finish;
  logic        issued;
  logic        captured;
  logic        complete;
  logic        waiting;
  logic        release_access;

  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        wave_hit;
  logic        model_hit;
  logic        table_hit;
  logic        register_hit;
  logic        register_write;

  logic        kind_model;
  logic        bubble_s1;
  logic        bubble_s2;

  logic        read_strobe;
  logic        commit_write;
  logic        control_write;
  logic        region_x_write;
  logic        region_y_write;
  logic        weight_write;
  logic        leak_write;
  logic        step_write;
  logic        staging_write;
  logic        rdata_load;
  logic [31:0] register_value;
  logic [31:0] lane_value;

  logic        access_clk;
  logic        control_clk;
  logic        region_x_clk;
  logic        region_y_clk;
  logic        weight_clk;
  logic        leak_clk;
  logic        step_clk;
  logic        rdata_clk;

  gsp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // take the request and copy the held access
  assign take = request_seen & ~busy;

  gsp_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= hold_we;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // decode
  assign wave_hit = access_addr[15:11] == 5'b00010;
  assign model_hit = access_addr[15:11] == 5'b00100;
  assign table_hit = wave_hit | model_hit;
  assign register_hit = access_addr[15:3] == '0;

  assign start = decode & request_seen;
  assign register_start = start & ~table_hit;
  assign table_start = start & table_hit;
  assign register_write = register_start & access_we & register_hit;

  // sequencer
  assign waiting = bubble_req | bubble_s1 | bubble_s2;
  assign complete = finish | captured;
  assign release_access = ~request_seen & (decode | complete | acknowledge | (waiting & ~wave_issue & ~model_issue));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      decode <= 1'b0;
      finish <= 1'b0;
      issued <= 1'b0;
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (release_access) begin
        busy <= 1'b0;
      end
      decode <= take;
      finish <= register_start;
      issued <= wave_issue | model_issue;
      captured <= issued;
      if (complete) begin
        acknowledge <= request_seen;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // write and read strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= 1'b0;
      commit_write <= 1'b0;
      control_write <= 1'b0;
      region_x_write <= 1'b0;
      region_y_write <= 1'b0;
      weight_write <= 1'b0;
      leak_write <= 1'b0;
      step_write <= 1'b0;
    end else begin
      read_strobe <= register_start & ~access_we;
      commit_write <= register_write & (access_addr[2:0] == 3'd1);
      control_write <= register_write & (access_addr[2:0] == 3'd2);
      region_x_write <= register_write & (access_addr[2:0] == 3'd3);
      region_y_write <= register_write & (access_addr[2:0] == 3'd4);
      weight_write <= register_write & (access_addr[2:0] == 3'd5);
      leak_write <= register_write & (access_addr[2:0] == 3'd6);
      step_write <= register_write & (access_addr[2:0] == 3'd7);
    end
  end

  // table access
  // these flops select the macro write enable and address and must clear only just after an edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bubble_req <= 1'b0;
      bubble_s1 <= 1'b0;
      bubble_s2 <= 1'b0;
      kind_model <= 1'b0;
      host_we <= 1'b0;
    end else begin
      if (table_start) begin
        bubble_req <= 1'b1;
        kind_model <= model_hit;
        host_we <= access_we;
      end else if (bubble_take || !request_seen) begin
        bubble_req <= 1'b0;
      end
      bubble_s1 <= request_seen & (bubble_s1 ? ~advance : (bubble_take & kind_model));
      bubble_s2 <= request_seen & (bubble_s2 ? ~advance : (bubble_s1 & advance));
    end
  end

  assign wave_issue = bubble_take & ~kind_model;
  assign model_issue = advance & bubble_s2;
  assign host_addr = access_addr[8:0];
  assign host_wdata = access_wdata;

  // commit
  assign staging_write = control_write | region_x_write | region_y_write | weight_write | leak_write | step_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else if (commit_write) begin
      commit <= access_wdata[0];
    end else if (staging_write || commit_taken) begin
      commit <= 1'b0;
    end
  end

  // staging registers
  gsp_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (resetting | control_write),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  gsp_clock_gate u_region_x_gate (
    .clk       (clk),
    .enable    (resetting | region_x_write),
    .scan_en   (scan_en),
    .gated_clk (region_x_clk)
  );

  gsp_clock_gate u_region_y_gate (
    .clk       (clk),
    .enable    (resetting | region_y_write),
    .scan_en   (scan_en),
    .gated_clk (region_y_clk)
  );

  gsp_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (resetting | weight_write),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  gsp_clock_gate u_leak_gate (
    .clk       (clk),
    .enable    (resetting | leak_write),
    .scan_en   (scan_en),
    .gated_clk (leak_clk)
  );

  gsp_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (resetting | step_write),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_arm <= 1'b0;
      staged_force_open <= 1'b0;
    end else begin
      staged_arm <= access_wdata[0];
      staged_force_open <= access_wdata[1];
    end
  end

  always_ff @(posedge region_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_x_first <= '0;
      staged_x_last <= '0;
    end else begin
      staged_x_first <= access_wdata[11:0];
      staged_x_last <= access_wdata[27:16];
    end
  end

  always_ff @(posedge region_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_y_first <= '0;
      staged_y_last <= '0;
    end else begin
      staged_y_first <= access_wdata[11:0];
      staged_y_last <= access_wdata[27:16];
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_weight <= '0;
    end else begin
      staged_weight <= access_wdata[7:0];
    end
  end

  always_ff @(posedge leak_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_leak <= '0;
    end else begin
      staged_leak <= access_wdata[7:0];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_step <= '0;
    end else begin
      staged_step <= access_wdata;
    end
  end

  // read data
  always_comb begin
    register_value = '0;
    if (register_hit) begin
      case (access_addr[2:0])
        3'd0: register_value = ID;
        3'd1: register_value = {31'd0, commit};
        3'd2: register_value = {30'd0, staged_force_open, staged_arm};
        3'd3: register_value = {4'd0, staged_x_last, 4'd0, staged_x_first};
        3'd4: register_value = {4'd0, staged_y_last, 4'd0, staged_y_first};
        3'd5: register_value = {24'd0, staged_weight};
        3'd6: register_value = {24'd0, staged_leak};
        default: register_value = staged_step;
      endcase
    end
  end

  always_comb begin
    lane_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (access_addr[10:9] == 2'(lane)) begin
        lane_value = lane_rdata[lane*32 +: 32];
      end
    end
  end

  // table read data follows the lane capture by one edge
  assign rdata_load = read_strobe | (captured & ~host_we);

  gsp_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_strobe ? register_value : lane_value;
  end

endmodule
