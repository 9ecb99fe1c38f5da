# After macro placement: the clock cells and the trunk, then the SRAM tie
# cells beside their pins.
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] tie_cells.tcl]
