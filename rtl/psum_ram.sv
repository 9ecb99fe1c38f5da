// Partial-sum memory of one coherent interval, 512 words of 32 bits.
module psum_ram (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // SINGLE-PORT CHECK
  // With both enables set the macro writes through, and the FFT would get the new word
  // instead of the stored one.
  always_ff @(posedge clk) begin
    assert (!(wen && ren)) else $error("psum_ram: read and write enabled in one cycle");
  end

endmodule
