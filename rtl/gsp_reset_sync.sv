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
  assign rst_n = test_mode ? rst_in_n : released;
  assign rst_sync_n = test_mode ? rst_in_n : released_sync;

endmodule
