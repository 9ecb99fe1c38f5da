# FUNCTIONAL PORTS IN TEST MODES
# The tester drives and strobes the functional pins against core_clk. Their
# flops are clocked about 2.5 ns after the core_clk pin through the test clock
# muxes, so the tester changes these inputs no earlier than 3 ns after the
# edge to avoid a race with them.
set test_inputs [get_ports {adc_valid adc_i[*] adc_q[*] spi_mosi spi_cs_n}]
set_input_delay -clock core_clk -max $test_input_max $test_inputs
set_input_delay -clock core_clk -min $test_input_min $test_inputs
set_output_delay -clock core_clk -max $scan_output_max [get_ports spi_miso]
set_output_delay -clock core_clk -min 0.0 [get_ports spi_miso]
