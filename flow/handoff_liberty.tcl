foreach name {HANDOFF_ODB HANDOFF_CORNER HANDOFF_SPEF HANDOFF_LIB} {
  if {![info exists ::env($name)]} {
    puts "HANDOFF LIBERTY FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(HANDOFF_CORNER)

# LIBRARIES OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow_1p08V_125C {lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} stdcell io sram}
  typ_1p20V_25C {lassign {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} stdcell io sram}
  fast_1p32V_m40C {lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} stdcell io sram}
  default {
    puts "HANDOFF LIBERTY FAIL: unknown corner $corner"
    exit 1
  }
}
set libraries [list $platform/sg13g2_stdcell_$stdcell.lib $kit/sg13g2_io/lib/sg13g2_io_$io.lib]
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${master}_$sram.lib
}
foreach input [concat $libraries [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) constraints/func.sdc]] {
  if {![file exists $input]} {
    puts "HANDOFF LIBERTY FAIL: input missing: $input"
    exit 1
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The func constraints as sign-off reads them, without the board's driving
# cell. The model's arcs start at the chip's pins and its user adds the board's
# own driver, so the cell would otherwise be counted twice.
proc set_driving_cell {args} {
  incr ::dropped_driving_cells
}
set ::dropped_driving_cells 0
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
puts "Constraints: constraints/func.sdc, $::dropped_driving_cells set_driving_cell left out"
if {!$::dropped_driving_cells} {
  puts "HANDOFF LIBERTY FAIL: the board's driving cell was not found in the constraints"
  exit 1
}

# TIMING MODEL
file mkdir [file dirname $::env(HANDOFF_LIB)]
write_timing_model -library_name omegna_acq_$corner -cell_name omegna_acq $::env(HANDOFF_LIB)
report_worst_slack -max
report_worst_slack -min
puts "HANDOFF LIBERTY DONE $corner"
