module interval_spacing (
  input  logic engine_clk,
  input  logic eng_rst_n,
  input  logic interval_done,
  output logic [10:0] gap,   // cycles since the last interval end, held at 2047
  output logic early
);

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      gap <= 11'd2047;
    end else if (interval_done) begin
      gap <= 11'd1;
    end else if (gap != 11'd2047) begin
      gap <= gap + 11'd1;
    end
  end

  assign early = interval_done && gap < 11'd1024;

endmodule
