`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 96;
  localparam realtime PERIOD = 40.0;
  // reg_clk runs a quarter period behind core_clk, so the two clocks never share an edge
  localparam realtime REG_OFFSET = 10.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire          rec_in_tready;
  wire          tgt_tready;
  wire          rec_out_tvalid;
  wire [191:0]  rec_out_tdata;
  wire          rec_out_tlast;
  wire          rec_out_tuser;
  wire          drv_valid;
  wire [7:0]    drv_data;
  wire          reg_ack;
  wire [31:0]   reg_rdata;

  gsp dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .rec_in_tvalid (1'b0),
    .rec_in_tready (rec_in_tready),
    .rec_in_tdata  (192'd0),
    .rec_in_tlast  (1'b0),
    .rec_in_tuser  (1'b0),
    .tgt_tvalid    (1'b0),
    .tgt_tready    (tgt_tready),
    .tgt_tdata     (16'd0),
    .rec_out_tvalid(rec_out_tvalid),
    .rec_out_tready(1'b1),
    .rec_out_tdata (rec_out_tdata),
    .rec_out_tlast (rec_out_tlast),
    .rec_out_tuser (rec_out_tuser),
    .drv_valid     (drv_valid),
    .drv_ready     (1'b1),
    .drv_data      (drv_data),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks
  initial begin
    forever begin
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #(REG_OFFSET);
    forever begin
      #(PERIOD / 2) reg_clk = 1'b1;
      #(PERIOD / 2) reg_clk = 1'b0;
    end
  end

  int length [CHAINS];
  logic [CHAINS-1:0] on_reg_clk = 8'h80;
  wire [CHAINS-1:0] chain_clk;
  int failures [CHAINS];
  int longest = 0;

  for (genvar i = 0; i < CHAINS; i++) begin : g_clock
    assign chain_clk[i] = on_reg_clk[i] ? reg_clk : core_clk;
  end

  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state = 32'h1 + 32'(chain) * 32'h9e3779b9;
    if (index == 0)
      return 1'b1;
    for (int k = 0; k < index; k++)
      state = state[31] ? (state << 1) ^ 32'h04c11db7 : state << 1;
    return state[0];
  endfunction

  // Every chain is first filled with zeros, then the pattern is shifted in. Its leading one must
  // reach scan_out on the edge that matches the chain's length, and the rest follow bit for bit.
  task automatic flush(int chain);
    logic expected;
    int edges = length[chain] + PATTERN;
    for (int k = 0; k < longest + 8; k++) begin
      @(negedge chain_clk[chain]);
      scan_in[chain] = 1'b0;
    end
    for (int j = 0; j < edges; j++) begin
      @(negedge chain_clk[chain]);
      scan_in[chain] = pattern_bit(chain, j);
      @(posedge chain_clk[chain]);
      #(PERIOD / 4);
      expected = (j >= length[chain] - 1) ? pattern_bit(chain, j - length[chain] + 1) : 1'b0;
      if (scan_out[chain] !== expected) begin
        failures[chain]++;
        if (failures[chain] <= 4)
          $display("FAIL scan: chain %0d after edge %0d shows %b, expected %b", chain, j + 1,
                   scan_out[chain], expected);
      end
    end
    if (failures[chain] == 0)
      $display("chain %0d: %0d flops, the pattern leaves after %0d shifts and %0d more bits follow",
               chain, length[chain], length[chain], PATTERN - 1);
    else
      $display("FAIL scan: chain %0d (%0d flops) mismatched on %0d edges", chain, length[chain],
               failures[chain]);
  endtask

  initial begin
    int total;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1)
        $fatal(1, "FAIL scan: no length for chain %0d", i);
      longest = length[i] > longest ? length[i] : longest;
      failures[i] = 0;
    end
    void'($value$plusargs("reg_chains=%h", on_reg_clk));

    for (int i = 0; i < CHAINS; i++) begin
      fork
        automatic int chain = i;
        flush(chain);
      join_none
    end
    wait fork;

    total = 0;
    for (int i = 0; i < CHAINS; i++)
      total += failures[i];
    if (total == 0)
      $display("SCAN PASS");
    else
      $error("FAIL scan: %0d mismatches", total);
    $finish;
  end

endmodule
