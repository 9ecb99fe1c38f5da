# FUNCTIONAL PORTS IN TEST MODES
# The tester drives and strobes the functional pins against core_clk, on the
# same terms as the scan pins.
set test_inputs [get_ports {adc_valid adc_i[*] adc_q[*] spi_mosi spi_cs_n}]
set_input_delay -clock core_clk -max $scan_input_max $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max $scan_output_max [get_ports spi_miso]
set_output_delay -clock core_clk -min 0.0 [get_ports spi_miso]
