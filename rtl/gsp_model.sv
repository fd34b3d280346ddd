module gsp_model (
  input  logic        clk_s4,
  input  logic        clk_s5,
  input  logic        clk_s6,
  input  logic        clk_s7,
  input  logic [63:0] word,
  input  logic [8:0]  fraction_r_s4,
  input  logic [6:0]  fraction_q_s4,
  input  logic [7:0]  weight_s6,
  output logic [11:0] reflectance
);

  logic        [63:0] word_s4;
  logic signed [11:0] sum_s5 [2];
  logic        [11:0] value_s5 [2];
  logic        [11:0] band_s6 [2];
  logic signed [20:0] product;
  logic        [12:0] product_s7;
  logic        [11:0] band_s7;
  logic signed [10:0] shifted [2];
  logic signed [13:0] level [2];
  logic signed [12:0] difference;

  // capture beside the macro
  always_ff @(posedge clk_s4) begin
    word_s4 <= word;
  end

  // slope products of both bands
  for (genvar b = 0; b < 2; b++) begin : g_band
    logic signed [9:0]  slope_r;
    logic signed [9:0]  slope_q;
    logic signed [18:0] product_r;
    logic signed [16:0] product_q;
    logic signed [19:0] sum;

    assign slope_r   = word_s4[32*b+12 +: 10];
    assign slope_q   = word_s4[32*b+22 +: 10];
    assign product_r = slope_r * $signed({1'b0, fraction_r_s4});
    assign product_q = slope_q * $signed({1'b0, fraction_q_s4});

    assign sum       = 20'(product_r) + (20'(product_q) <<< 2);

    // store sum bits 19:8 alone, because (sum + 256) >>> 9 equals
    // (sum[19:8] + 1) >>> 1 and the low byte never reaches it.
    always_ff @(posedge clk_s5) begin
      sum_s5[b]   <= 12'(sum >>> 8);
      value_s5[b] <= word_s4[32*b +: 12];
    end

    // band sum, round and saturate
    assign shifted[b] = 11'((sum_s5[b] + 12'sd1) >>> 1);
    assign level[b]   = $signed({2'b00, value_s5[b]}) + 14'(shifted[b]);

    always_ff @(posedge clk_s6) begin
      if (level[b] < 14'sd0) begin
        band_s6[b] <= 12'd0;
      end else if (level[b] > 14'sd4095) begin
        band_s6[b] <= 12'hfff;
      end else begin
        band_s6[b] <= level[b][11:0];
      end
    end
  end

  // band difference times weight
  assign difference = $signed({1'b0, band_s6[1]}) - $signed({1'b0, band_s6[0]});

  assign product    = difference * $signed({1'b0, weight_s6});

  // R' takes no saturation because the blend always lies between the two
  // bands for w below 256. its low 12 bits need product bits 19:7 alone.
  always_ff @(posedge clk_s7) begin
    product_s7 <= 13'(product >>> 7);
    band_s7    <= band_s6[0];
  end

  assign reflectance = band_s7 + 12'((product_s7 + 13'd1) >> 1);

endmodule
