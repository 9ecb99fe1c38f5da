// Digest of the chip's outputs at every core_clk edge, for scripts/gating_compare.sh.
`timescale 1ns/1ps
module port_digest (
  input wire       clk,
  input wire [6:0] outputs
);
  longint unsigned digest = 64'hcbf29ce484222325;
  longint edges = 0;

  // FNV-1a over the output values seen at each edge, four-state values mapped apart
  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      digest = (digest ^ (outputs[bit_index] === 1'b1 ? 64'd1 : outputs[bit_index] === 1'b0 ? 64'd2 : 64'd3))
               * 64'h100000001b3;
    end
    edges++;
  end

  final $display("DIGEST %016h %0d", digest, edges);
endmodule

bind omegna_acq port_digest u_port_digest (core_clk, {spi_miso, status_irq, status_lock, scan_out});
