module gsp_waveform (
  input  logic        clk_s2,
  input  logic        clk_s3,
  input  logic [31:0] word,
  input  logic [5:0]  phase_s2,
  output logic [1:0]  code,
  output logic [1:0]  code_s3,
  output logic [5:0]  phase_s3,
  output logic        running_s3
);

  logic [31:0] word_s2;
  logic        closing;

  // capture beside the macro
  always_ff @(posedge clk_s2) begin
    word_s2 <= word;
  end

  // code select and close
  assign code    = word_s2[{phase_s2[3:0], 1'b0} +: 2];
  assign closing = (code == 2'd3) | (phase_s2 == 6'd63);

  always_ff @(posedge clk_s3) begin
    code_s3    <= code;
    phase_s3   <= closing ? phase_s2 : phase_s2 + 6'd1;
    running_s3 <= ~closing;
  end

endmodule
