module gsp_start (
  input  logic [47:0] record,
  input  logic [3:0]  target,
  input  logic [11:0] x,
  input  logic [11:0] y,
  input  logic [11:0] x_first,
  input  logic [11:0] x_last,
  input  logic [11:0] y_first,
  input  logic [11:0] y_last,
  input  logic        arm,
  input  logic        force_open,
  output logic        active,
  output logic [5:0]  phase,
  output logic [8:0]  wave_addr,
  output logic [47:0] start_record
);

  logic [3:0]  gray;
  logic [6:0]  index;
  logic        running;
  logic [5:0]  dwell;
  logic        in_region;
  logic        opened;
  logic [3:0]  next_gray;
  logic [6:0]  next_index;
  logic [5:0]  next_dwell;

  assign gray    = record[25:22];
  assign index   = record[32:26];
  assign running = record[39];
  assign dwell   = record[45:40];

  // region and open decision
  assign in_region = (x >= x_first) & (x <= x_last) & (y >= y_first) & (y <= y_last);
  assign opened    = arm & in_region & ~running & ((target != gray) | force_open);
  assign active    = running | opened;

  // fields of an opened update
  assign next_gray  = opened ? target : gray;
  assign next_index = opened ? {target, record[11:9]} : index;
  assign phase      = opened ? 6'd0 : record[38:33];
  assign wave_addr  = {next_index, phase[5:4]};

  // every entry takes the resting count, and the read-back clears D for an
  // active pixel
  assign next_dwell = (dwell == 6'd63) ? dwell : dwell + 6'd1;

  assign start_record = {record[47:46], next_dwell, active, phase, next_index, next_gray, record[21:0]};

endmodule
