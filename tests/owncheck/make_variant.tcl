set base $::env(BASE_ODB)
set variant $::env(VARIANT)
set out_file $::env(VARIANT_ODB)

read_db $base
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

switch $variant {
  no_macros {
    # A core that lost its six SRAMs, about 30 points of utilization
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
      }
    }
  }

  hold_flood {
    # Delay cells named as hold repair names them, a tenth of the cell area
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set cell [$inst getMaster]
      if {![$cell isBlock] && [string match CORE* [$cell getType]] && [$cell getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight]}]
      }
    }
    set count [expr {int(ceil(0.10 * $cell_area / ([$master getWidth] * [$master getHeight])))}]
    set core [$block getCoreArea]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master hold[expr {900000 + $index}]]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "added $count hold-named delay cells"
  }

  sram_clock_cut {
    # grid1 loses its clock: its clock pin moves to a net that nothing drives
    set inst [$block findInst u_grid_accum.u_grid1.u_ram]
    set iterm [$inst findITerm A_CLK]
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block demo_floating_clock]
  }

  misplaced {
    # grid1 turned upright, snap0 lowered off the north edge, two pads swapped
    foreach name {u_grid_accum.u_grid1.u_ram u_snapshot_buffer.u_snap0.u_ram u_pad_spi_mosi u_pad_spi_miso} {
      [$block findInst $name] setPlacementStatus PLACED
    }
    [$block findInst u_grid_accum.u_grid1.u_ram] setOrient R0
    set snap0 [$block findInst u_snapshot_buffer.u_snap0.u_ram]
    lassign [$snap0 getLocation] x y
    $snap0 setLocation $x [expr {$y - 100 * $micron}]
    set first [$block findInst u_pad_spi_mosi]
    set second [$block findInst u_pad_spi_miso]
    set first_location [$first getLocation]
    $first setLocation {*}[$second getLocation]
    $second setLocation {*}$first_location
  }

  stray_wire {
    # A signal net routed across the die on TopMetal2
    set net [odb::dbNet_create $block demo_stray_signal]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[[ord::get_db] getTech] findLayer TopMetal2] ROUTED
    set core [$block getCoreArea]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    $encoder addPoint [$core xMin] $y
    $encoder addPoint [$core xMax] $y
    $encoder end
  }

  default {
    error "unknown variant $variant"
  }
}

file mkdir [file dirname $out_file]
write_db $out_file
puts "wrote $variant variant of [file tail $base] to $out_file"
