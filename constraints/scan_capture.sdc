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

# TESTER STROBE AFTER CAPTURE
# The tester stops core_clk low after the capture edge, and strobes spi_miso
# and scan_out 35 ns after it, at the strobe point of the following shift
# cycle, whose first edge comes 40 ns after the capture edge. Both outputs
# therefore get two capture periods less their 2 ns output delay (18 ns after
# the capture edge). The scan shift simulation asserts this strobe and the
# value's stability up to it (tests/scan/scan_shift_tb.v, capture phase).

# SPI OUTPUT
# The MISO flops launch on the falling edge, half a period after the capture
# edge, so one capture period would leave them 5 ns for flop, pad and board.
set_multicycle_path 2 -setup -to [get_ports spi_miso]
set_multicycle_path 1 -hold -to [get_ports spi_miso]

# SCAN OUTPUTS
# The bit that a capture edge puts on a chain end is read at the strobe of
# the following shift cycle, never at the next capture period.
set_multicycle_path 2 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 1 -hold -to [get_ports {scan_out[*]}]
