yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_file $::env(SCAN_MODEL_FILE)

# STANDARD CELLS AND PADS
# read_liberty builds each cell from its function and ff or latch group. It
# leaves out sg13g2_slgcp_1, whose statetable it cannot read, so that cell
# comes from tests/scan/clock_gate_model.v.
read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# SRAMS
# Shift never passes through a macro, so each one is an empty shell whose
# outputs are tied low.
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  setattr -mod -unset blackbox =$macro
}
setundef -zero -undriven

write_verilog -noattr $out_file
