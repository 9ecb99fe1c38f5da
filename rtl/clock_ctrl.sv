// Test clock selection for the ADC and SPI domains and the engine clock gate.
module clock_ctrl (
  input  logic core_clk,
  input  logic adc_clk,        // from its pad
  input  logic spi_sclk,       // from its pad
  input  logic test_mode,
  input  logic engine_clk_en,
  output logic adc_clk_int,
  output logic spi_clk_int,
  output logic engine_clk
);

  // SCAN CLOCK MUXES
  clock_mux u_adc_clk_mux (
    .clk0    (adc_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (adc_clk_int)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (spi_clk_int)
  );

  // ENGINE GATE
  clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (engine_clk_en),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

endmodule
