source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits in the channel between the core and the pad cells and is
# joined to the supply pads' core-side bus, which is the only feed.
define_pdn_grid -name core_grid -voltage_domains CORE
# The two rings stand 5 um apart, the space that TopMetal2 needs beside a line
# wider than 5 um over a run of more than 50 um.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# TopMetal1 straps come in VDD/VSS pairs. The pairs are offset so that one gap
# between them is centred on the clock trunk position.
set strap_pitch 100.0
set strap_width 3.0
set strap_spacing 3.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_x [trunk_spine_x]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set first_pair_x [expr {fmod($trunk_x - [microns [$core xMin]] + $strap_pitch / 2.0 - $pair_width / 2.0, $strap_pitch)}]
set trunk_gap [expr {$strap_pitch - $pair_width}]
if {$trunk_gap < $trunk_channel_width} {
  error "TopMetal1 gap of $trunk_gap um is narrower than the clock trunk channel."
}
puts [format "Clock trunk channel centred at x = %.2f um, %.2f um free between TopMetal1 pairs" $trunk_x $trunk_gap]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $first_pair_x -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -spacing 3.0 -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins are upright Metal4 bars. Metal5 straps cross every one of
# them, including the short VDD! bars along the pin edge, and join the
# TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells [list $snapshot_master $psum_master $grid_master] \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0 \
  -extend_to_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
