source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set scan_master sg13g2_sdfrbpq_1
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set out_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set band_height 40.0

proc pad_net {pad_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $pad_name] findITerm $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] ${pad_name}_$pin_name]
  }
  return [$iterm getNet]
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin_name]
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CLOCK BRANCHES
# Before the tree every branch is one net: the pad's core_clk, the gated
# engine clock, the two test clock muxes and the inverted SPI clock of the
# MISO flops.
set branches [dict create]
set inverted [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend branches [$clock_net getName] $inst
  set driver [net_driver $clock_net]
  dict set inverted [$clock_net getName] [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
}

# Falling-edge flops lead the first chain, then the branches follow from the
# smallest to the largest, so each boundary is crossed once.
set ::scan_inverted $inverted
set ::scan_branches $branches
set branch_order [lsort -command {apply {{a b} {
  set order [expr {[dict get $::scan_inverted $b] - [dict get $::scan_inverted $a]}]
  if {$order == 0} {
    set order [expr {[llength [dict get $::scan_branches $a]] - [llength [dict get $::scan_branches $b]]}]
  }
  return $order
}}} [dict keys $branches]]

# ORDER BY LOCATION
# Within a branch the flops are visited in horizontal bands from north to
# south, alternating east and west, and each synchronizer's second stage
# follows its first.
set order {}
foreach branch $branch_order {
  set placed {}
  foreach inst [dict get $branches $branch] {
    lassign [centre $inst] x y
    set band [expr {int(floor(-$y / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend placed [list $band $along $inst]
  }
  set visited [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $placed]] {lindex $entry 2}]
  foreach inst $visited {
    if {[string match {*.meta$*} [$inst getName]]} {
      continue
    }
    set d_net [[$inst findITerm D] getNet]
    set first_stage NULL
    if {$d_net ne "NULL"} {
      set driver [net_driver $d_net]
      if {$driver ne "NULL" && [string match {*.meta$*} [$driver getName]]} {
        set first_stage $driver
      }
    }
    if {$first_stage ne "NULL"} {
      lappend order $first_stage $inst
    } else {
      lappend order $inst
    }
  }
  foreach inst $visited {
    if {[string match {*.meta$*} [$inst getName]] && [lsearch -exact $order $inst] < 0} {
      error "Synchronizer stage [$inst getName] has no second stage in its branch."
    }
  }
}

# CHAINS
# Equal lengths, and never a cut right after a synchronizer's first stage.
set flop_count [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [expr {($flop_count * ($chain + 1)) / $scan_chain_count}]
  if {$end < $flop_count && [string match {*.meta$*} [[lindex $order [expr {$end - 1}]] getName]]} {
    incr end
  }
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# STITCH
# A lockup latch, open while its source clock is low, sits wherever a chain
# moves from one rising-edge branch to another, so the next flop sees the
# data half a period late. Leaving the falling-edge flops needs none, since
# they launch half a period before the next rising edge.
set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
set latch_count 0
set chain 0
foreach members $chains {
  set source_net [pad_net u_pad_scan_in$chain p2c]
  set source_inst NULL
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$source_inst ne "NULL"} {
      set source_clock [[$source_inst findITerm CLK] getNet]
      if {$source_clock ne $clock_net && ![dict get $inverted [$source_clock getName]]} {
        if {[dict get $inverted [$clock_net getName]]} {
          error "Chain $chain runs from a rising-edge branch into falling-edge flop [$inst getName]."
        }
        if {[string match {*.meta$*} [$source_inst getName]]} {
          error "Chain $chain leaves synchronizer stage [$source_inst getName] through a lockup latch."
        }
        set name scan_lockup_${chain}_$latch_count
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set x [[$source_inst getBBox] xMin]
        set y [[$source_inst getBBox] yMin]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        [$latch findITerm D] connect $source_net
        [$latch findITerm GATE_N] connect $source_clock
        [$tie findITerm L_HI] connect [odb::dbNet_create $block ${name}_reset_b]
        [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
        [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
        set source_net [[$latch findITerm Q] getNet]
        puts $report "latch $name [$source_clock getName]"
        incr latch_count
      }
    }
    [$inst findITerm SCD] connect $source_net
    [$inst findITerm SCE] connect $scan_enable
    puts $report "flop [$inst getName] [$clock_net getName] [expr {[dict get $inverted [$clock_net getName]] ? "fall" : "rise"}]"
    set source_net [output_net $inst Q]
    set source_inst $inst
  }
  if {[string match {*.meta$*} [$source_inst getName]]} {
    error "Chain $chain ends on synchronizer stage [$source_inst getName]."
  }

  # The RTL ties the scan output low, so the tie cell goes. The chain's end
  # reaches the pad through an AND with test_mode, which keeps the pin low in
  # functional mode as the specification states. The gate stands at the
  # core edge in front of its pad: its output is constant in func mode, where
  # the flow repairs, so a long wire after it was never buffered (2.4 mm and
  # 343 fF in the closure run of ed16bc8), while the chain end's own net is
  # live in func mode and is repaired.
  set out_pin [[$block findInst u_pad_scan_out$chain] findITerm c2p]
  set tie_net [$out_pin getNet]
  $out_pin disconnect
  if {$tie_net ne "NULL"} {
    set tie_driver [net_driver $tie_net]
    if {[llength [$tie_net getITerms]] == 1 && $tie_driver ne "NULL"} {
      odb::dbInst_destroy $tie_driver
      odb::dbNet_destroy $tie_net
    }
  }
  set gate [odb::dbInst_create $block $out_gate_master scan_out_gate_$chain]
  set core [$block getCoreArea]
  lassign [$out_pin getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$out_gate_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$out_gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect [odb::dbNet_create $block scan_out_gate_${chain}_x]
  $out_pin connect [[$gate findITerm X] getNet]
  incr chain
}
close $report

set lengths [lmap members $chains {llength $members}]
puts "Scan: $flop_count flops in $scan_chain_count chains of $lengths, $latch_count lockup latches"
