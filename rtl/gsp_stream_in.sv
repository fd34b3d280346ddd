module gsp_stream_in #(
  parameter int LANES = 4,
  parameter int ENTRIES = 11,
  parameter int GROUP = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  rec_in_tvalid,
  output logic                  rec_in_tready,
  input  logic                  rec_in_tlast,
  input  logic                  rec_in_tuser,
  input  logic                  tgt_tvalid,
  output logic                  tgt_tready,
  input  logic [LANES*4-1:0]    tgt_tdata,

  input  logic                  advance,
  input  logic                  bubble_req,
  output logic                  accept,
  output logic [ENTRIES-1:0]    write_pointer,
  output logic [(ENTRIES+GROUP-1)/GROUP-1:0] write_group,
  output logic [ENTRIES-1:0]    take_pointer,
  output logic [LANES*4-1:0]    head_target,
  output logic                  head_last,
  output logic                  head_first,
  output logic                  beat_take,
  output logic                  bubble_take
);

  // the records go straight from the port into the lanes' record queues. this slice holds
  // only what the start unit and the beat control need beside them.
  localparam int BEAT = LANES * 4 + 2;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  logic            space;
  logic            head_valid;
  logic            second_valid;
  logic            head_load;
  logic            second_load;
  logic            head_next;
  logic            second_next;
  logic [BEAT-1:0] in_beat;
  logic [BEAT-1:0] head_beat;
  logic [BEAT-1:0] second_beat;
  logic            head_held;
  logic [BEAT-1:0] second_in;
  logic            head_clk;
  logic            second_clk;
  logic            pointer_clk;
  logic [ENTRIES-1:0] write_next;
  logic [GROUPS-1:0]  group_next;

  // joined handshake
  assign accept = space & rec_in_tvalid & tgt_tvalid;
  assign rec_in_tready = space & tgt_tvalid;
  assign tgt_tready = space & rec_in_tvalid;

  assign beat_take = advance & head_valid & ~bubble_req;
  assign bubble_take = advance & bubble_req;

  // occupancy
  assign head_next = second_valid | accept | (head_valid & ~beat_take);
  assign second_next = head_valid & (second_valid ? ~beat_take : (accept & ~beat_take));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      head_valid <= head_next;
      second_valid <= second_next;
      space <= ~second_next;
    end
  end

  // queue pointers
  // an accepted beat is written at the write pointer and offered to the start unit at the
  // take pointer, one entry per beat in the order of acceptance
  gsp_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (~rst_n | accept | beat_take),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  // the write group names the group of entries under the write pointer. it is a register of
  // its own, so that the lanes' group gates open from a flop and do not glitch while the
  // pointer moves inside a group.
  assign write_next = {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};

  always_comb begin
    group_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      group_next[i / GROUP] = group_next[i / GROUP] | write_next[i];
    end
  end

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      write_group <= GROUPS'(1);
      take_pointer <= ENTRIES'(1);
    end else begin
      if (accept) begin
        write_pointer <= write_next;
        write_group <= group_next;
      end
      if (beat_take) begin
        take_pointer <= {take_pointer[ENTRIES-2:0], take_pointer[ENTRIES-1]};
      end
    end
  end

  // entries, each behind its own gate
  assign in_beat = {rec_in_tuser, rec_in_tlast, tgt_tdata};
  assign head_load = (beat_take & second_valid) | (accept & (~head_valid | beat_take));
  assign second_load = accept & head_valid & ~beat_take;

  gsp_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  gsp_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= second_valid ? second_beat : in_beat;
  end

  // the second entry sees the input only while the head is held, the one case in which it
  // loads, so its D pins stay still while beats stream through the head
  assign head_held = head_valid & ~(advance & ~bubble_req);
  assign second_in = {BEAT{head_held}} & in_beat;

  always_ff @(posedge second_clk) begin
    second_beat <= second_in;
  end

  assign head_target = head_beat[LANES*4-1:0];
  assign head_last = head_beat[BEAT-2];
  assign head_first = head_beat[BEAT-1];

endmodule
