source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# SRAM PIN DIODES
macro_diodes
detailed_placement
check_placement
report_macro_diodes
