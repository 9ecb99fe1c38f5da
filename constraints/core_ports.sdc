# CORE RESET
# core_rst_n asserts asynchronously in every domain and is released through
# the reset synchronizers. Its arrival is bounded to one core clock period so
# that assertion reaches every flop within a cycle, and it has no hold
# relation to any clock. In the test modes the synchronizers pass the pad
# reset straight through, so both exceptions then reach every flop's reset
# pin, which the tester holds steady around each edge.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10.0
set_false_path -hold -from [get_ports core_rst_n]

# STATUS OUTPUTS
# status_irq and status_lock are levels from core_clk registers that the host
# samples asynchronously, so they have no output clock. The specification
# bounds them at 20 ns from the clock edge.
set_max_delay -to [get_ports {status_irq status_lock}] 20.0

# SCAN PORTS
# Scan data pins are timed against core_clk in every mode, so they are never
# left unconstrained whichever flop the chain ends on. Like every pad, they
# count from the clock's edge at its pin.
set_input_delay -clock core_clk -max $scan_input_max [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
