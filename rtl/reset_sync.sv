// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,  // asserts at once, releases after two edges
  input  logic chip_rst_n,   // raw pad reset, used in test mode
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Scan needs every reset driven straight from the pad
  assign sync_rst_n = test_mode ? chip_rst_n : released;

endmodule
