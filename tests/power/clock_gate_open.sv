// Clock gate held open, for scripts/gating_compare.sh. The engine gate keeps its enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic held_open;

  initial held_open = $sformatf("%m") != "omegna_acq_tb.dut.u_clock_ctrl.u_engine_gate";

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | held_open),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
