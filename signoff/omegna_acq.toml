include = "signoff/omegna_acq.limits.toml"
design = "design.json"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# TEST PORT BUDGETS
# The tester drives and strobes every pin against core_clk in the scan modes,
# with a fifth of the period at each side; scan pins keep the same budget in
# func mode, where they only reach the scan inputs of the flops.
[[timing.port]]
name = "scan_in*"
modes = ["func", "scan_capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "scan_capture"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "adc_*"
modes = ["scan_capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "adc_*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "spi_mosi"
modes = ["scan_capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "spi_mosi"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["scan_capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "spi_miso"
modes = ["scan_capture"]
output_ns = [0.0, 2.0]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["scan_shift"]
output_ns = [0.0, 8.0]
load_ff = 10000
