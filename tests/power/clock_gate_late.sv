// Broken clock gate for the failing run of scripts/gating_compare.sh: it passes the first edge after an enable late.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_seen;

  always_ff @(posedge clk) enable_seen <= enable;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable & enable_seen),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
