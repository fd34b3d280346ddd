module gsp_host_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  logic acknowledge_seen;
  logic core_ready_seen;
  logic accept;
  logic done;
  logic hold_clk;
  logic rdata_clk;

  gsp_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  gsp_sync u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // a new access starts only with both sides idle and the core out of reset
  assign accept = reg_req & ~request & ~reg_ack & ~acknowledge_seen & core_ready_seen;
  assign done = request & acknowledge_seen & ~reg_ack & reg_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (!reg_req) begin
        request <= 1'b0;
      end
      if (done) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // holding registers
  // no reset here, to keep a port reset from altering a write that the core still issues
  gsp_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // read data
  gsp_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (done),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
