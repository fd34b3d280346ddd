module gsp_start (
  // the dwell count and the reserved bits pass the start unit by
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0] record,
  // verilator lint_on UNUSEDSIGNAL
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
  output logic [8:0]  wave_addr
);

  logic [3:0]  gray;
  logic [6:0]  index;
  logic        running;
  logic        in_region;
  logic        opened;
  logic [6:0]  next_index;

  assign gray    = record[25:22];
  assign index   = record[32:26];
  assign running = record[39];

  // region and open decision
  assign in_region = (x >= x_first) & (x <= x_last) & (y >= y_first) & (y <= y_last);
  assign opened    = arm & in_region & ~running & ((target != gray) | force_open);
  assign active    = running | opened;

  // fields of an opened update
  assign next_index = opened ? {target, record[11:9]} : index;
  assign phase      = opened ? 6'd0 : record[38:33];
  assign wave_addr  = {next_index, phase[5:4]};

endmodule
