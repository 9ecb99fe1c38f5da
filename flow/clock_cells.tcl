source [file join [file dirname [info script]] setup.tcl]

# CLOCK CELLS
# Each test clock mux sits at its own domain's clock pad, so that the ADC and
# SPI trees stay local. The engine clock gate drives most of the flops and all
# four single-port SRAMs, and its own drive is weak, so it sits at the centre
# of the core where its tree starts. All three are fixed before placement.
proc place_near {inst_name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  # Nearest free row position, since an SRAM may cover the core edge there.
  set best NULL
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  puts [format "%-40s at (%.2f, %.2f)" $inst_name [microns $x] [microns [$box yMin]]]
}

proc place_at_pad {inst_name pad_name} {
  set block [ord::get_db_block]
  set pad [[$block findInst $pad_name] getBBox]
  set core [$block getCoreArea]
  set inset [dbu 10.0]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$pad xMin] + [$pad xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$pad yMin] + [$pad yMax]) / 2))}]
  place_near $inst_name $x $y
}

place_at_pad u_clock_ctrl.u_adc_clk_mux.u_cell u_pad_adc_clk
place_at_pad u_clock_ctrl.u_spi_clk_mux.u_cell u_pad_spi_sclk
set core [[ord::get_db_block] getCoreArea]
place_near u_clock_ctrl.u_engine_gate.u_cell [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]

# CLOCK TRUNK
# The core_clk pad drives a repeater near it. That repeater drives the
# TopMetal1 spine down to a second one level with the core centre, which
# drives the Metal5 leg east to the third, next to the engine gate, whose
# output is the root of the tree. The repeaters are fixed here, before
# placement, and their nets are kept from repair, so that the tree builder
# starts at the centre and the router gives the spine and the leg the clock
# layers (flow/fastroute.tcl). Insertion counts from the pad through all three.
proc add_trunk_repeater {name input_net} {
  set repeater [insert_driver $::trunk_master $name $input_net]
  $input_net setDoNotTouch 1
  return $repeater
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
# The first repeater sits at the top of the spine, east of the ADC clock mux
# in the corner.
add_trunk_repeater clktrunk_pad $pad_net
place_near clktrunk_pad [dbu [trunk_spine_x]] [expr {[$core yMax] - [dbu 10.0]}]
add_trunk_repeater clktrunk_spine [$block findNet clktrunk_pad_net]
place_near clktrunk_spine [dbu [trunk_spine_x]] $centre_y
add_trunk_repeater clktrunk_centre [$block findNet clktrunk_spine_net]
place_near clktrunk_centre [expr {([$core xMin] + [$core xMax]) / 2 - [dbu $trunk_root_offset]}] $centre_y
