source [file join [file dirname [info script]] setup.tcl]

# EARLY SINKS
# The SRAM clock pins must arrive sram_clock_offset ahead of their clock's
# flops, and the core_clk inputs of the test clock muxes ahead of the core
# flops by the delay of their local trees. The tree builder can schedule
# neither, so these pins are taken off their nets here and hung on branches
# of their own in clock.tcl. Each entry names the net whose tree the branch
# taps and the pin whose arrival is scheduled.
set block [ord::get_db_block]
set ::clock_detached [dict create]

# The engine clock's tree starts at the core centre and is too shallow to
# offer an early point near the SRAMs. Each SRAM on it gets its own copy of
# the engine clock gate beside its clock pin, with the same enables, and the
# copy's clock input taps the ungated tree, which spans the whole core.
set engine_gate [$block findInst u_clock_ctrl.u_engine_gate.u_cell]
set ungated [[$engine_gate findITerm CLK] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach mterm_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [$inst getName]/$mterm_name
    set net [$iterm getNet]
    if {$net ne [[$engine_gate findITerm GCLK] getNet]} {
      dict set ::clock_detached $pin_name [list [$net getName] $pin_name]
      $iterm disconnect
      continue
    }
    set name clkgate_[string map {. _} [$inst getName]]_$mterm_name
    set copy [odb::dbInst_create $block [$engine_gate getMaster] $name]
    lassign [$iterm getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach enable {GATE SCE} {
      [$copy findITerm $enable] connect [[$engine_gate findITerm $enable] getNet]
    }
    $iterm disconnect
    set gated [odb::dbNet_create $block ${name}_gclk]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    # The gate's own drive is weak, so a buffer beside the pin drives the
    # SRAM's clock input and its wire.
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_driver] ${name}_drv]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set driven [odb::dbNet_create $block ${name}_drv_net]
    $driven setSigType CLOCK
    [$driver findITerm A] connect $gated
    [$driver findITerm X] connect $driven
    $iterm connect $driven
    dict set ::clock_detached $name/CLK [list [$ungated getName] $pin_name]
  }
}

# ENGINE GATE DRIVER
# The engine gate (sg13g2_slgcp_1) feeds the engine flops' tree and the bank
# gates' branches across the core. Driving them itself, its output carried
# 154 fF with a 1 ns slew in the first routed layout of release 1.3, which made
# the engine side 0.5 ns late and the core_clk skew 0.79 ns at slow. A buffer
# beside the gate drives them instead, and the tree is built from its output.
set engine_driver [insert_driver sg13g2_buf_16 clkroot_engine [[$engine_gate findITerm GCLK] getNet]]
lassign [[$engine_gate findITerm GCLK] getAvgXY] found x y
$engine_driver setLocation $x $y
$engine_driver setPlacementStatus PLACED

# The test inputs of the clock muxes sit at their pads, far from the tree
# below the trunk, so their branches may also tap the trunk itself: the search
# starts from the pad's net.
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
foreach mux {u_clock_ctrl.u_adc_clk_mux.u_cell u_clock_ctrl.u_spi_clk_mux.u_cell} {
  set iterm [[$block findInst $mux] findITerm A1]
  dict set ::clock_detached $mux/A1 [list [$pad_net getName] $mux/A1]
  $iterm disconnect
}
puts "Clock: [dict size $::clock_detached] pins held back from the tree"

# SPARE FLOPS
# The tree builder stops on a dont_touch register (ODB-0370), so the spare
# flops (flow/spares.tcl) lose the mark for the tree and get it back in
# flow/clock.tcl. Their clock pins stay tied low.
set ::spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_dff_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend ::spare_flops [$inst getName]
  }
}
puts "Clock: [llength $::spare_flops] spare flops free for the tree builder"
