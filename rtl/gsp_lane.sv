module gsp_lane #(
  parameter int LANE = 0,
  parameter int ENTRIES = 11,
  parameter int GROUP = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        advance,
  input  logic        accept,
  input  logic [47:0] in_record,
  input  logic [ENTRIES-1:0] write_pointer,
  input  logic [(ENTRIES+GROUP-1)/GROUP-1:0] write_group,
  input  logic [ENTRIES-1:0] take_pointer,
  input  logic        in_valid,
  input  logic [3:0]  in_target,
  input  logic [9:0]  in_column,
  input  logic [11:0] in_line,
  input  logic [11:0] x_first,
  input  logic [11:0] x_last,
  input  logic [11:0] y_first,
  input  logic [11:0] y_last,
  input  logic        arm,
  input  logic        force_open,
  input  logic [7:0]  leak_s3,
  input  logic [31:0] step_s4,
  input  logic [7:0]  weight_s6,
  input  logic        wave_issue,
  input  logic        model_issue,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic [1:0]  code_s3,
  input  logic        push_record,
  input  logic [ENTRIES-1:0] output_pointer,
  input  logic        result_write,
  input  logic        result_read,
  output logic [47:0] out_record
);

  // banks with an asynchronous reset also clock while the reset is low. a reset held
  // from power-up has no falling edge, so they would otherwise keep their start state in simulation.
  logic resetting;

  assign resetting = ~rst_n;

  logic [7:1]         valid;
  logic [7:1]         active;
  logic               busy;

  logic               clk_control;
  logic               clk_s1;
  logic               clk_s2;
  logic               clk_s3;
  logic               clk_s4;
  logic               clk_s5;
  logic               clk_s6;
  logic               clk_s7;
  logic               clk_host;
  logic [ENTRIES-1:0] clk_entry;
  logic [1:0]         clk_result;
  logic               clk_flags;

  logic               start_active;
  logic [5:0]         start_phase;
  logic [8:0]         start_wave_addr;
  (* keep *) logic [47:0] arriving;
  logic [47:0]        queued;
  logic [47:0]        view;
  logic [47:0]        head;

  logic [ENTRIES-1:0] entry_s1;
  logic [21:0]        fields_s1;
  logic [5:0]         phase_s1;
  logic [3:0]         target_s1;
  logic [3:0]         target_s2;
  logic [3:0]         target_s3;
  logic [3:0]         target_s4;
  logic [3:0]         target_s5;
  logic [3:0]         target_s6;
  logic [3:0]         target_s7;
  logic [11:0]        reflectance_s2;
  logic [9:0]         charge_s2;
  logic [5:0]         phase_s2;
  logic [8:0]         fraction_r_s3;
  logic [9:0]         charge_s3;
  logic [8:0]         fraction_r_s4;
  logic [9:0]         charge_s4;
  logic [1:0]         code_s4;
  logic [5:0]         phase_s4;
  logic               running_s4;
  logic [5:0]         phase_s5;
  logic               running_s5;
  logic [9:0]         charge_s6;
  logic [5:0]         phase_s6;
  logic               running_s6;
  logic [9:0]         charge_s7;
  logic [5:0]         phase_s7;
  logic               running_s7;

  logic [1:0]         code;
  logic [1:0]         code_raw_s3;
  logic [5:0]         phase_s3;
  logic               running_s3;
  logic [9:0]         charge_s5;
  logic [11:0]        reflectance_new;

  logic               wave_pixel;
  logic               wave_enable;
  logic               wave_write;
  logic [8:0]         wave_addr;
  logic [31:0]        wave_rdata;
  logic               model_enable;
  logic               model_write;
  logic [7:0]         model_addr;
  logic [63:0]        model_rdata;

  logic               wave_read;
  logic               model_read;
  logic               model_half;

  logic [47:0]        offered [ENTRIES];
  logic [21:0]        picked [ENTRIES];
  logic [47:0]        leaving [ENTRIES];

  logic [1:0]         result_active;
  logic [32:0]        result [2];
  logic [32:0]        result_head;
  logic               head_active;
  logic               head_opened;

  // start unit
  gsp_start u_start (
    .record       (view),
    .target       (in_target),
    .x            ({in_column, 2'(LANE)}),
    .y            (in_line),
    .x_first      (x_first),
    .x_last       (x_last),
    .y_first      (y_first),
    .y_last       (y_last),
    .arm          (arm),
    .force_open   (force_open),
    .active       (start_active),
    .phase        (start_phase),
    .wave_addr    (start_wave_addr)
  );

  // valid and active bits
  assign busy = |valid;

  gsp_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (resetting | in_valid | (advance & busy)),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      valid  <= '0;
      active <= '0;
    end else if (advance) begin
      valid  <= {valid[6:1], in_valid};
      active <= {active[6:1], in_valid & start_active};
    end
  end

  // record queue
  // a record is written once, straight from the port, and left in its entry until it leaves
  // at the output pins. the resting dwell count is applied on the way in.
  // the port data pass on only with a handshake, because the DMA may drive any value between
  // beats. the gated bus is kept, or synthesis would fold the handshake into the group gates
  // and the port bits would reach all of them between beats.
  assign arriving = {48{accept}} & in_record;
  assign queued = {arriving[47:46], (arriving[45:40] == 6'd63) ? 6'd63 : arriving[45:40] + 6'd1,
                   arriving[39:0]};

  // the entries stand in groups, and a record reaches only the group under the write
  // pointer. the group's data are kept apart from the entry gates, or synthesis would merge
  // both gates and the port bus would reach every entry again. they are held inverted, so
  // that each entry gate is a single NOR.
  for (genvar g = 0; g < (ENTRIES + GROUP - 1) / GROUP; g++) begin : g_group
    (* keep *) logic [47:0] data_n;

    assign data_n = ~({48{write_group[g]}} & queued);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    gsp_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept & write_pointer[i]),
      .scan_en   (scan_en),
      .gated_clk (clk_entry[i])
    );

    logic [47:0] write_data;
    logic [47:0] data;

    // pass the group's data only to the entry under the write pointer, so that the D pins of
    // the other entries stay still
    assign write_data = ~(g_group[i / GROUP].data_n | {48{~write_pointer[i]}});

    always_ff @(posedge clk_entry[i]) begin
      data <= write_data;
    end

    assign offered[i] = {48{take_pointer[i]}} & data;
    assign picked[i] = {22{entry_s1[i]}} & data[21:0];
    assign leaving[i] = {48{output_pointer[i]}} & data;
  end

  always_comb begin
    view = '0;
    head = '0;
    fields_s1 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      view = view | offered[i];
      head = head | leaving[i];
      fields_s1 = fields_s1 | picked[i];
    end
  end

  // stage 1 loads for an active pixel alone. its enable is the open decision, which
  // also enables the waveform read in the same cycle, so it has that path's timing.
  // it keeps the pixel's queue entry, and stage 2 reads R and Q from there, so that
  // multiplexer moves only for active pixels.
  gsp_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (in_valid & start_active),
    .scan_en   (scan_en),
    .gated_clk (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    entry_s1       <= take_pointer;
    phase_s1       <= start_phase;
    target_s1      <= in_target;
  end

  // waveform table
  // the pixel address is forced to 0 when no pixel reads, so the address pins stay still
  // through runs of resting pixels
  assign wave_pixel  = in_valid & start_active;
  assign wave_enable = wave_pixel | wave_issue;
  assign wave_write  = wave_issue & host_we;
  assign wave_addr   = wave_issue ? host_addr : {9{wave_pixel}} & start_wave_addr;

  gsp_sram_wave u_sram_wave (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (wave_enable),
    .write     (wave_write),
    .addr      (wave_addr),
    .wdata     (host_wdata),
    .rdata     (wave_rdata)
  );

  // stage 2
  gsp_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (advance & active[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    reflectance_s2 <= fields_s1[11:0];
    charge_s2      <= fields_s1[21:12];
    phase_s2       <= phase_s1;
    target_s2      <= target_s1;
  end

  // waveform unit
  gsp_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (advance & active[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_s3)
  );

  gsp_waveform u_waveform (
    .clk_s2     (clk_s2),
    .clk_s3     (clk_s3),
    .word       (wave_rdata),
    .phase_s2   (phase_s2),
    .code       (code),
    .code_s3    (code_raw_s3),
    .phase_s3   (phase_s3),
    .running_s3 (running_s3)
  );

  assign code_s3 = active[3] ? code_raw_s3 : 2'd0;

  always_ff @(posedge clk_s3) begin
    fraction_r_s3 <= reflectance_s2[8:0];
    charge_s3     <= charge_s2;
    target_s3     <= target_s2;
  end

  // model table
  assign model_enable = (advance & active[2]) | model_issue;
  assign model_write  = model_issue & host_we;
  assign model_addr   = model_issue ? host_addr[8:1] : {code, reflectance_s2[11:9], charge_s2[9:7] ^ 3'b100};

  gsp_sram_model u_sram_model (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (model_enable),
    .write     (model_write),
    .half      (host_addr[0]),
    .addr      (model_addr),
    .wdata     (host_wdata),
    .rdata     (model_rdata)
  );

  // stage 4
  gsp_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (advance & active[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    fraction_r_s4 <= fraction_r_s3;
    charge_s4     <= charge_s3;
    code_s4       <= code_raw_s3;
    phase_s4      <= phase_s3;
    running_s4    <= running_s3;
    target_s4     <= target_s3;
  end

  // stages 5 to 7
  gsp_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (advance & active[4]),
    .scan_en   (scan_en),
    .gated_clk (clk_s5)
  );

  gsp_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (advance & active[5]),
    .scan_en   (scan_en),
    .gated_clk (clk_s6)
  );

  gsp_clock_gate u_gate_s7 (
    .clk       (clk),
    .enable    (advance & active[6]),
    .scan_en   (scan_en),
    .gated_clk (clk_s7)
  );

  always_ff @(posedge clk_s5) begin
    phase_s5   <= phase_s4;
    running_s5 <= running_s4;
    target_s5  <= target_s4;
  end

  always_ff @(posedge clk_s6) begin
    charge_s6  <= charge_s5;
    phase_s6   <= phase_s5;
    running_s6 <= running_s5;
    target_s6  <= target_s5;
  end

  always_ff @(posedge clk_s7) begin
    charge_s7  <= charge_s6;
    phase_s7   <= phase_s6;
    running_s7 <= running_s6;
    target_s7  <= target_s6;
  end

  // charge unit
  gsp_charge u_charge (
    .clk_s4    (clk_s4),
    .clk_s5    (clk_s5),
    .charge_s3 (charge_s3),
    .leak_s3   (leak_s3),
    .charge_s4 (charge_s4),
    .code_s4   (code_s4),
    .step_s4   (step_s4),
    .charge_s5 (charge_s5)
  );

  // model unit
  gsp_model u_model (
    .clk_s4        (clk_s4),
    .clk_s5        (clk_s5),
    .clk_s6        (clk_s6),
    .clk_s7        (clk_s7),
    .word          (model_rdata),
    .fraction_r_s4 (fraction_r_s4),
    .fraction_q_s4 (charge_s4[6:0]),
    .weight_s6     (weight_s6),
    .reflectance   (reflectance_new)
  );

  // result slots
  // a record in the output slice takes its updated fields from one of two slots, which load
  // only for an active pixel. the active flags load for every pushed beat.
  gsp_clock_gate u_gate_flags (
    .clk       (clk),
    .enable    (resetting | push_record),
    .scan_en   (scan_en),
    .gated_clk (clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      result_active <= '0;
    end else begin
      result_active[result_write] <= active[7];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_result
    gsp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_record & active[7] & (result_write == 1'(k))),
      .scan_en   (scan_en),
      .gated_clk (clk_result[k])
    );

    logic [32:0] slot;

    always_ff @(posedge clk_result[k]) begin
      slot <= {target_s7, running_s7, phase_s7, charge_s7, reflectance_new};
    end

    assign result[k] = slot;
  end

  // output record
  // an update opened in this frame takes its gray level and waveform index from the target.
  // an update that was already running keeps those of its record.
  assign head_active = result_active[result_read];
  assign result_head = result[result_read];
  assign head_opened = head_active & ~head[39];

  always_comb begin
    out_record = head;
    if (head_active) begin
      out_record[11:0]  = result_head[11:0];
      out_record[21:12] = result_head[21:12];
      out_record[38:33] = result_head[27:22];
      out_record[39]    = result_head[28];
      out_record[45:40] = 6'd0;
    end
    if (head_opened) begin
      out_record[25:22] = result_head[32:29];
      out_record[32:26] = {result_head[32:29], head[11:9]};
    end
  end

  // host reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_read  <= 1'b0;
      model_read <= 1'b0;
    end else begin
      wave_read  <= wave_issue & ~host_we;
      model_read <= model_issue & ~host_we;
    end
  end

  always_ff @(posedge clk) begin
    if (model_issue) begin
      model_half <= host_addr[0];
    end
  end

  gsp_clock_gate u_gate_host (
    .clk       (clk),
    .enable    (wave_read | model_read),
    .scan_en   (scan_en),
    .gated_clk (clk_host)
  );

  always_ff @(posedge clk_host) begin
    if (wave_read) begin
      host_rdata <= wave_rdata;
    end else if (model_half) begin
      host_rdata <= model_rdata[63:32];
    end else begin
      host_rdata <= model_rdata[31:0];
    end
  end

endmodule
