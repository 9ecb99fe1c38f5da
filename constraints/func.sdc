# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name adc_clk -period 50.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# MODE
# Functional mode: the test clock muxes pass the pad clocks and the scan
# enable is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer does not prune a mux arc on a constant select, so core_clk would
# also reach the ADC and SPI domains through the unused test inputs of their
# clock muxes. Those arcs are cut in this mode.
set_disable_timing -from A1 -to X [get_cells {u_clock_ctrl.u_adc_clk_mux.u_cell u_clock_ctrl.u_spi_clk_mux.u_cell}]

source constraints/environment.sdc

# CORE_CLK
set scan_input_max 2.0
set scan_output_max 2.0
source constraints/core_ports.sdc

# ADC_CLK
# Samples are launched by the ADC on the rising edge of its forwarded clock,
# and the budget counts from that edge at the adc_clk pin.
set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -max 20.0 $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

# SPI_SCLK
# SPI mode 0: the host launches MOSI and CS on the falling edge and samples MISO
# on the rising edge, both counted at the spi_sclk pin.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 45.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# CROSSINGS
# Into core_clk: the buffer full toggles, the lock acknowledge and the SPI
# transfer toggle pass through two-flop synchronizers, and the timestamps,
# drop counts, lock time and SPI command fields they qualify are held until
# the toggle is seen. One core period keeps the held data ahead of the
# synchronized toggle, and hold has no meaning between these unrelated
# clocks. Scan stitches that cross between domains (scan input of a flop)
# fall under these bounds too, and are idle while scan_en is held low.
set_max_delay -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk] 10.0
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk] 10.0
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# Out of core_clk: the release toggles and the ADC soft reset pass through
# synchronizers, the ADC configuration changes only while the front end is in
# reset, and the register read data is held for the SPI shifter long before it
# loads. The 20 ns bound is the specification's longest one and far inside a
# period of either slow clock.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk] 20.0
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk] 20.0
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
