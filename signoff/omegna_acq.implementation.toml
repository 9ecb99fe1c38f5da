# The implementation's part of the configuration: files, corners, macros,
# modes, ports, crossings and the power sources. signoff/omegna_acq.design.toml
# adds the power window of the workload, signoff/omegna_acq_idle.toml the idle one.
include = "signoff/omegna_acq.limits.toml"
design = "design.json"

# A layout variant of the flow is judged with -D variant=NAME. The finished
# layout of the flow's variant NAME is the ECO stage's, NAME_eco.
[vars]
variant = "base_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/omegna_acq/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/omegna_acq/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/omegna_acq/$variant/omegna_acq.gds"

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
# func mode, where they only reach the scan inputs of the flops. The ADC and
# SPI inputs reach flops that the test clock muxes clock about 2.5 ns after
# the core_clk pin, so the tester drives them from 3 ns after the edge, up to
# 8 ns in shift and 5 ns in capture. spi_cs_n is held low in shift.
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
input_ns = [3.0, 5.0]

[[timing.port]]
name = "adc_*"
modes = ["scan_shift"]
input_ns = [3.0, 8.0]

[[timing.port]]
name = "spi_mosi"
modes = ["scan_capture"]
input_ns = [3.0, 5.0]

[[timing.port]]
name = "spi_mosi"
modes = ["scan_shift"]
input_ns = [3.0, 8.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["scan_capture"]
input_ns = [3.0, 5.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["scan_shift"]
input_ns = [3.0, 8.0]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_frontend.lock_ack", "u_reg_file.lock_req", "u_snapshot_buffer.full_toggle", "u_snapshot_buffer.release_toggle", "u_spi_slave.transfer_toggle"]
reason = "toggles and request levels handed between clocks through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.*"]
modes = ["func"]
reason = "the pad reset asserts at once and is released through the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reg_file.adc_soft_rst"]
reason = "the ADC soft reset reaches the front end through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_spi_slave.*"]
modes = ["func"]
reason = "the release can meet an SCLK edge of a frame; at every such edge the next value of each spi_sclk flop that core_rst_n resets equals its reset value, except the frame-valid flag at the first rising edge, whose value no flop uses before the eighth rising edge, at least 700 ns later, so that frame is either accepted whole or performs no access"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["scan_capture"]
reason = "in test mode the reset synchronizers pass the pad reset straight through, and the tester holds it steady around capture"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_buffer.buf_ts0", "u_snapshot_buffer.buf_ts1", "u_snapshot_buffer.buf_drop0", "u_snapshot_buffer.buf_drop1"]
reason = "each buffer's timestamp and drop count are held from its full toggle on, and the core copies them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_adc_frontend.lock_time"]
reason = "the lock time is held while the acknowledge is raised, and the core copies it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.host_addr", "u_spi_slave.host_wdata", "u_spi_slave.host_write"]
reason = "the command fields are held from the transfer toggle on, and the core takes them after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_reg_file.host_rdata"]
reason = "the read data is held from the core's answer to the end of the frame, and the shifter loads it after the dummy byte, a byte time later"

[[crossing]]
scheme = "static"
from = ["u_reg_file.qshift", "u_reg_file.decim"]
reason = "ADC configuration is written only while the ADC front end is held in reset"

# SCAN
# The chains are stitched after placement. Lockup latches hold the shift data
# for half a period wherever a chain moves between clock branches.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "four scan chains, their lockup latches and the scan enable are stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock branches of the scan chains, open while their source clock is low"

# OUTPUT PADS
# Every output pad drives the 10 pF board load, beyond the pad's own Liberty
# limit but inside its delay tables.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_status_irq/pad", "u_pad_status_lock/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad"]
reason = "the board load of 10 pF on every output is above the pad cell's max_capacitance, which the delay tables still cover"

# POWER
# The supply pads are the only sources: each feed point lies on a pad's strap
# where it meets the pad's own supply bus (flow/power_sources.tcl prints them).
[power]
sources.VDD = [["TopMetal2", 2301.0, 2228.0], ["TopMetal2", 2301.0, 766.0], ["TopMetal2", 625.0, 2301.0], ["TopMetal2", 1843.0, 2301.0], ["TopMetal2", 747.0, 289.0], ["TopMetal2", 2209.0, 289.0], ["TopMetal2", 289.0, 2106.0], ["TopMetal2", 289.0, 766.0]]
sources.VSS = [["TopMetal2", 2281.0, 1362.7], ["TopMetal2", 2281.0, 387.7], ["TopMetal1", 990.0, 2281.0], ["TopMetal1", 2204.5, 2281.0], ["TopMetal1", 385.5, 309.0], ["TopMetal1", 1825.0, 309.0], ["TopMetal2", 309.0, 1606.7], ["TopMetal2", 309.0, 387.7]]
