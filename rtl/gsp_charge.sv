module gsp_charge (
  input  logic        clk_s4,
  input  logic        clk_s5,
  input  logic [9:0]  charge_s3,
  input  logic [7:0]  leak_s3,
  input  logic [9:0]  charge_s4,
  input  logic [1:0]  code_s4,
  input  logic [31:0] step_s4,
  output logic [9:0]  charge_s5
);

  logic signed [17:0] product;
  logic signed [10:0] product_s4;
  logic signed [9:0]  leak;
  logic signed [11:0] step;
  logic signed [11:0] sum;

  // leak product
  assign product = $signed(charge_s3) * $signed({1'b0, leak_s3});

  // store product bits 17:7 alone, because (product + 128) >>> 8 equals
  // (product[17:7] + 1) >>> 1 and the low bits never reach it.
  always_ff @(posedge clk_s4) begin
    product_s4 <= 11'(product >>> 7);
  end

  // charge sum
  assign leak    = 10'((product_s4 + 11'sd1) >>> 1);
  assign step    = 12'(signed'(step_s4[{code_s4, 3'b000} +: 8]));
  assign sum     = 12'(signed'(charge_s4)) - 12'(leak) + step;

  always_ff @(posedge clk_s5) begin
    if (sum > 12'sd511) begin
      charge_s5 <= 10'h1ff;
    end else if (sum < -12'sd512) begin
      charge_s5 <= 10'h200;
    end else begin
      charge_s5 <= sum[9:0];
    end
  end

endmodule
