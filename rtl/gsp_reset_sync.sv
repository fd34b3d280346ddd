module gsp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic meta;
  logic released;
  logic released_sync;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // assertion also follows an edge
  always_ff @(posedge clk) begin
    released_sync <= released;
  end

  // test mode bypass
  // kit multiplexer cells, because a select built of loose gates can glitch the reset
  sg13g2_mux2_1 u_rst_mux (
    .A0 (released),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_n)
  );

  sg13g2_mux2_1 u_rst_sync_mux (
    .A0 (released_sync),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
