read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  clock_cut {
    # grid1 loses its clock: the pin moves to a net that nothing drives
    set iterm [[$block findInst u_grid_accum.u_grid1.u_ram] findITerm A_CLK]
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block sram_test_floating_clock]
  }
  launch_cut {
    # The read port of snap0 loses its address and enables, so no flop launches into it
    foreach iterm [[$block findInst u_snapshot_buffer.u_snap0.u_ram] getITerms] {
      if {[regexp {^B_(ADDR|MEN|REN|WEN)} [[$iterm getMTerm] getName]]} {
        $iterm disconnect
      }
    }
  }
  capture_cut {
    # The read data of psum0 goes nowhere, so no flop captures it
    foreach iterm [[$block findInst u_psum_buffer.u_psum0.u_ram] getITerms] {
      if {[string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
        $iterm disconnect
      }
    }
  }
  default {
    puts "unknown fault $::env(FAULT)"
    exit 1
  }
}

write_db $::env(BROKEN_ODB)
puts "BROKEN $::env(FAULT)"
