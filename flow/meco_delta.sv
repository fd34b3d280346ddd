// the LAST_FRAME change against the nets of gsp_125's layout
// Each input is a net that the layout already has, and rdata_patched replaces the input net of
// each read data register bit. The metal-only ECO maps this onto spare masters.
module gsp_last_frame_delta (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        handed,
  input  logic        handed_first,
  input  logic [21:0] active_count,
  input  logic [7:0]  frame_count,
  input  logic        read_strobe,
  input  logic [15:0] access_addr,
  input  logic [31:0] rdata_next,
  output logic [31:0] rdata_patched
);

  logic        resetting;
  logic        load_clk;
  logic [31:0] last_frame;
  logic        last_frame_hit;
  logic        id_hit;

  assign resetting = ~rst_n;

  gsp_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (resetting | handed & handed_first),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  // the counts are 0 during a core reset, and the gate is open, so the register needs no reset
  always_ff @(posedge load_clk) begin
    last_frame[21:0] <= active_count;
    last_frame[31:24] <= frame_count;
  end

  assign last_frame[23:22] = '0;

  // address 9 read 0 before the change, so its term replaces the whole word
  assign last_frame_hit = read_strobe & access_addr == 16'h0009;
  assign id_hit = read_strobe & access_addr == 16'h0000;

  // bits 23:22 read 0 at address 9 before and after the change, so they keep their nets
  always_comb begin
    rdata_patched = rdata_next;
    rdata_patched[0] = rdata_next[0] | id_hit;
    if (last_frame_hit) begin
      rdata_patched[21:0] = last_frame[21:0];
      rdata_patched[31:24] = last_frame[31:24];
    end
  end

endmodule
