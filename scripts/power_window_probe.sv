// Probe for scripts/power_window.sh: prints the times that bound the power
// windows of the workload run. It is bound into the RTL and changes nothing.
`timescale 1ns/1ps
module power_window_probe (
  input wire clk,
  input wire accept,      // the core_clk edge that accepts START
  input wire engine_en,   // enable of the engine clock gate
  input wire irq          // status_irq at the core side of its pad
);
  logic last_en = 1'b0;
  logic seen = 1'b0;
  always @(posedge clk) begin
    if (accept) $display("WINDOW accept %0.3f", $realtime);
    if (!seen || engine_en !== last_en) $display("WINDOW engine_en %0d %0.3f", engine_en, $realtime);
    last_en <= engine_en;
    seen <= 1'b1;
  end
  always @(posedge irq) $display("WINDOW irq_rise %0.3f", $realtime);
  final $display("WINDOW end %0.3f", $realtime);
endmodule

bind search_ctrl power_window_probe u_power_window_probe (
  .clk(core_clk), .accept(start && state == IDLE), .engine_en(engine_clk_en), .irq(1'b0));
bind omegna_acq power_window_probe u_power_window_irq (
  .clk(1'b0), .accept(1'b0), .engine_en(1'b0), .irq(status_irq_c2p));
