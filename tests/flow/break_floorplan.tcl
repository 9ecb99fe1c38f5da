read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  flipped_macro {
    # The grid SRAM turned back to R0, so its pins face the south core edge.
    set inst [$block findInst u_grid_accum.u_grid0.u_ram]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  moved_spine {
    # The spine's lower repeater moved 300 um east, off the spine.
    set inst [$block findInst clktrunk_spine]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 300 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
  }
  moved_psum_driver {
    # The driver of psum0's first write data pin moved 600 um west, out of
    # the psum channel.
    set net [[[$block findInst u_psum_buffer.u_psum0.u_ram] findITerm {A_DIN[0]}] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 600 * [$block getDbUnitsPerMicron]}] $y
  }
  swapped_pads {
    # Two SPI pads on the east side exchanged.
    set sclk [$block findInst u_pad_spi_sclk]
    set mosi [$block findInst u_pad_spi_mosi]
    lassign [$sclk getLocation] sclk_x sclk_y
    lassign [$mosi getLocation] mosi_x mosi_y
    foreach inst [list $sclk $mosi] {
      $inst setPlacementStatus PLACED
    }
    $sclk setLocation $mosi_x $mosi_y
    $mosi setLocation $sclk_x $sclk_y
    foreach inst [list $sclk $mosi] {
      $inst setPlacementStatus FIRM
    }
  }
}

write_db $::env(BROKEN_ODB)
