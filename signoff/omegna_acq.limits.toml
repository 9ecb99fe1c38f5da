kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 20

[[timing.clock]]
name = "core_clk"
modes = ["func", "scan_capture"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 50
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "adc_i*"
modes = ["func"]
input_ns = [2.0, 20.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_q*"
modes = ["func"]
input_ns = [2.0, 20.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_valid"
modes = ["func"]
input_ns = [2.0, 20.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "status_*"
load_ff = 10000

[[timing.port]]
name = "scan_out*"
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "search_cost"
value = "bench_search_cycles * bench_lanes / 2097152.0"
max = 1.10

# The outline frozen with the RTL: a 2,590 um square die at which the routed
# design reaches the specification's 53% core utilization.
[[goal]]
figure = "die_area"
value = "die_area_um2"
max = 6708100
