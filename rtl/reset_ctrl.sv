// Reset synchronizers for the core, engine, buffer handshake and ADC domains.
module reset_ctrl (
  input  logic core_clk,
  input  logic adc_clk_int,
  input  logic core_rst_n,      // raw pad reset
  input  logic test_mode,
  input  logic adc_soft_rst,    // CTRL.ADC_RST
  input  logic eng_soft_rst,    // CTRL.ENG_RST
  output logic core_rst_n_sync,
  output logic eng_rst_n,
  output logic hs_rst_n,
  output logic adc_rst_n
);

  logic eng_request_n;
  logic adc_request_n;

  // Soft resets are masked in test mode so that the pad alone controls every flop reset
  assign eng_request_n = core_rst_n & (test_mode | ~eng_soft_rst);
  assign adc_request_n = core_rst_n & (test_mode | ~adc_soft_rst);

  // CORE CLOCK DOMAIN
  reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .chip_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n_sync)
  );

  reset_sync u_eng_sync (
    .clk         (core_clk),
    .async_rst_n (eng_request_n),
    .chip_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (eng_rst_n)
  );

  reset_sync u_hs_sync (
    .clk         (core_clk),
    .async_rst_n (adc_request_n),
    .chip_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (hs_rst_n)
  );

  // ADC CLOCK DOMAIN
  reset_sync u_adc_sync (
    .clk         (adc_clk_int),
    .async_rst_n (adc_request_n),
    .chip_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (adc_rst_n)
  );

endmodule
