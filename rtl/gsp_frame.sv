module gsp_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        advance,
  input  logic        beat_take,
  input  logic        head_last,
  input  logic        head_first,

  input  logic [11:0] staged_x_first,
  input  logic [11:0] staged_x_last,
  input  logic [11:0] staged_y_first,
  input  logic [11:0] staged_y_last,
  input  logic        staged_arm,
  input  logic        staged_force_open,
  input  logic [7:0]  staged_weight,
  input  logic [7:0]  staged_leak,
  input  logic [31:0] staged_step,
  input  logic        commit,

  output logic [9:0]  column,
  output logic [11:0] line,
  output logic [11:0] x_first,
  output logic [11:0] x_last,
  output logic [11:0] y_first,
  output logic [11:0] y_last,
  output logic        arm,
  output logic        force_open,
  output logic        commit_taken,
  output logic [7:0]  leak_s3,
  output logic [31:0] step_s4,
  output logic [7:0]  weight_s6,
  output logic        valid_s3,
  output logic        valid_s7,
  output logic        last_s7,
  output logic        first_s7
);

  // banks with an asynchronous reset also clock while the reset is low. a reset held
  // from power-up has no falling edge, so they would otherwise keep their start state in simulation.
  logic resetting;

  assign resetting = ~rst_n;

  logic [9:0]  next_column;
  logic [11:0] next_line;
  logic        frame_start;
  logic        take_staged;

  logic [11:0] frame_x_first;
  logic [11:0] frame_x_last;
  logic [11:0] frame_y_first;
  logic [11:0] frame_y_last;
  logic        frame_arm;
  logic        frame_force_open;
  logic [7:0]  frame_weight;
  logic [7:0]  frame_leak;
  logic [31:0] frame_step;

  logic [7:1]  valid;
  logic [7:1]  first;
  logic [7:1]  last;
  logic        busy;
  logic        control_load;

  logic [7:0]  leak_s2;
  logic [31:0] step_s2;
  logic [31:0] step_s3;
  logic [7:0]  weight_s2;
  logic [7:0]  weight_s3;
  logic [7:0]  weight_s4;
  logic [7:0]  weight_s5;

  logic        coordinate_clk;
  logic        frame_set_clk;
  logic        frame_mode_clk;
  logic        control_clk;
  logic        copy_s2_clk;
  logic        copy_s3_clk;
  logic        copy_s4_clk;
  logic        copy_s5_clk;
  logic        copy_s6_clk;

  // coordinates of the stage-0 beat
  assign column = head_first ? 10'd0 : next_column;
  assign line = head_first ? 12'd0 : next_line;

  gsp_clock_gate u_coordinate_gate (
    .clk       (clk),
    .enable    (resetting | beat_take),
    .scan_en   (scan_en),
    .gated_clk (coordinate_clk)
  );

  always_ff @(posedge coordinate_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= '0;
      next_line <= '0;
    end else if (head_last) begin
      next_column <= '0;
      next_line <= line + 12'd1;
    end else begin
      next_column <= column + 10'd1;
      next_line <= line;
    end
  end

  // frame set, taken by the first beat of a frame
  assign frame_start = beat_take & head_first;
  assign commit_taken = frame_start & commit;
  assign take_staged = head_first & commit;

  assign x_first = take_staged ? staged_x_first : frame_x_first;
  assign x_last = take_staged ? staged_x_last : frame_x_last;
  assign y_first = take_staged ? staged_y_first : frame_y_first;
  assign y_last = take_staged ? staged_y_last : frame_y_last;
  assign arm = head_first ? (commit & staged_arm) : frame_arm;
  assign force_open = head_first ? (commit & staged_force_open) : frame_force_open;

  gsp_clock_gate u_frame_set_gate (
    .clk       (clk),
    .enable    (resetting | commit_taken),
    .scan_en   (scan_en),
    .gated_clk (frame_set_clk)
  );

  gsp_clock_gate u_frame_mode_gate (
    .clk       (clk),
    .enable    (resetting | frame_start),
    .scan_en   (scan_en),
    .gated_clk (frame_mode_clk)
  );

  always_ff @(posedge frame_set_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_x_first <= '0;
      frame_x_last <= '0;
      frame_y_first <= '0;
      frame_y_last <= '0;
      frame_weight <= '0;
      frame_leak <= '0;
      frame_step <= '0;
    end else begin
      frame_x_first <= staged_x_first;
      frame_x_last <= staged_x_last;
      frame_y_first <= staged_y_first;
      frame_y_last <= staged_y_last;
      frame_weight <= staged_weight;
      frame_leak <= staged_leak;
      frame_step <= staged_step;
    end
  end

  always_ff @(posedge frame_mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_arm <= 1'b0;
      frame_force_open <= 1'b0;
    end else begin
      frame_arm <= arm;
      frame_force_open <= force_open;
    end
  end

  // beat control, stages 1 to 7
  assign busy = |valid;
  assign control_load = beat_take | (advance & busy);

  gsp_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (resetting | control_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
    end else begin
      valid <= {valid[6:1], beat_take};
      first <= {first[6:1], frame_start};
      last <= {last[6:1], head_last};
    end
  end

  assign valid_s3 = valid[3];
  assign valid_s7 = valid[7];
  assign last_s7 = last[7];
  assign first_s7 = first[7];

  // per-stage copies
  // the frame set serves as the stage 1 copy because both load only as a frame's first beat enters
  gsp_clock_gate u_copy_s2_gate (
    .clk       (clk),
    .enable    (resetting | advance & first[1]),
    .scan_en   (scan_en),
    .gated_clk (copy_s2_clk)
  );

  gsp_clock_gate u_copy_s3_gate (
    .clk       (clk),
    .enable    (resetting | advance & first[2]),
    .scan_en   (scan_en),
    .gated_clk (copy_s3_clk)
  );

  gsp_clock_gate u_copy_s4_gate (
    .clk       (clk),
    .enable    (resetting | advance & first[3]),
    .scan_en   (scan_en),
    .gated_clk (copy_s4_clk)
  );

  gsp_clock_gate u_copy_s5_gate (
    .clk       (clk),
    .enable    (resetting | advance & first[4]),
    .scan_en   (scan_en),
    .gated_clk (copy_s5_clk)
  );

  gsp_clock_gate u_copy_s6_gate (
    .clk       (clk),
    .enable    (resetting | advance & first[5]),
    .scan_en   (scan_en),
    .gated_clk (copy_s6_clk)
  );

  always_ff @(posedge copy_s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_s2 <= '0;
      step_s2 <= '0;
      weight_s2 <= '0;
    end else begin
      leak_s2 <= frame_leak;
      step_s2 <= frame_step;
      weight_s2 <= frame_weight;
    end
  end

  always_ff @(posedge copy_s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_s3 <= '0;
      step_s3 <= '0;
      weight_s3 <= '0;
    end else begin
      leak_s3 <= leak_s2;
      step_s3 <= step_s2;
      weight_s3 <= weight_s2;
    end
  end

  always_ff @(posedge copy_s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_s4 <= '0;
      weight_s4 <= '0;
    end else begin
      step_s4 <= step_s3;
      weight_s4 <= weight_s3;
    end
  end

  always_ff @(posedge copy_s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_s5 <= '0;
    end else begin
      weight_s5 <= weight_s4;
    end
  end

  always_ff @(posedge copy_s6_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_s6 <= '0;
    end else begin
      weight_s6 <= weight_s5;
    end
  end

endmodule
