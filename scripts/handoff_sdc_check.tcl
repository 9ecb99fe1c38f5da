# Reads one hand-off SDC in a plain OpenSTA session, as an integrator's timer
# would: the kit's slow Liberty, the hand-off netlist and the SDC from the
# hand-off folder, where a source of any file outside that folder is refused.
# Environment: HANDOFF_DIR, MODE, NETLIST (default: the hand-off netlist).
set handoff [file normalize $::env(HANDOFF_DIR)]
set mode $::env(MODE)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$handoff/netlist/omegna_acq.v"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES AND NETLIST
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design omegna_acq

# SOURCE GUARD
# The integrator has the hand-off and the kit, nothing of this machine.
rename source handoff_source
proc source {args} {
  set path [file normalize [lindex $args end]]
  if {[string first "$::handoff/" $path] != 0} {
    error "source of $path, which is not in the hand-off"
  }
  uplevel 1 [list handoff_source {*}$args]
}

# READ
cd $handoff
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  puts "HANDOFF SDC FAIL $mode: $message"
  exit 1
}

# CLOCKS
set expected [dict create func {core_clk adc_clk spi_sclk} scan_shift {core_clk} scan_capture {core_clk}]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock [dict get $expected $mode] {
  if {$clock ni $clocks} {
    puts "HANDOFF SDC FAIL $mode: clock $clock is not defined (clocks: $clocks)"
    exit 1
  }
}
puts "HANDOFF SDC PASS $mode: clocks $clocks"
exit 0
