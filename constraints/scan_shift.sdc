# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# MODE
# Scan shift: the test clock muxes put the adc_clk and spi_sclk domains on
# core_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The pad clocks of the ADC and SPI domains are idle while the muxes select
# core_clk, so the tester holds them low.
set_case_analysis 0 [get_ports {adc_clk spi_sclk}]

# spi_cs_n high clears the SPI bit counter and input shift register (37
# flops) in test mode too, so the tester holds it low while shifting.
set_case_analysis 0 [get_ports spi_cs_n]

source constraints/environment.sdc

# CORE_CLK
set scan_input_max 8.0
set scan_output_max 8.0
set test_input_min 3.0
set test_input_max 8.0
source constraints/core_ports.sdc
source constraints/test_ports.sdc
