source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports core_clk]

# MODE
# Scan capture: the test clock muxes put the adc_clk and spi_sclk domains on
# core_clk and every scan flop takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The pad clocks of the ADC and SPI domains are idle while the muxes select
# core_clk, so the tester holds them low.
set_case_analysis 0 [get_ports {adc_clk spi_sclk}]

source constraints/environment.sdc

# CORE_CLK
set scan_input_max 2.0
set scan_output_max 2.0
set test_input_min 3.0
set test_input_max 5.0
source constraints/core_ports.sdc
source constraints/test_ports.sdc

# SPI OUTPUT
# The MISO flops launch on the falling edge, so in capture mode the tester
# strobes spi_miso one core_clk period after the capture edge.
set_multicycle_path 2 -setup -to [get_ports spi_miso]
set_multicycle_path 1 -hold -to [get_ports spi_miso]

# SCAN OUTPUTS
# The tester strobes scan_out in shift cycles only, so the bit that a capture
# edge puts on a chain end is read in the following shift period at the
# earliest. One more capture period is allowed for it.
set_multicycle_path 2 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 1 -hold -to [get_ports {scan_out[*]}]
