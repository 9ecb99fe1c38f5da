set results build/flow/results/ihp-sg13g2/omegna_acq/base
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]

if {![file exists $odb_file]} {
  puts "LAYERS_PINS FAIL: input missing: $odb_file (the flow has not written it yet)"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "  FAIL: $message"
  incr ::failures
}

proc um {dbu} {
  return [expr {double($dbu) / $::micron}]
}

# ROUTING LAYERS
# Signal nets stay on Metal1 to Metal5. Clock nets may also use TopMetal1 for
# the trunk, and only the supply nets reach TopMetal2.
set allowed(SIGNAL) {Metal1 Metal2 Metal3 Metal4 Metal5}
set allowed(CLOCK) {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set allowed(SUPPLY) {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# A net between a top port and the pad pin of its pad cell is the bond pad
# connection, made by the pad ring and not by the router, so it is left out.
proc bond_net {net} {
  if {[llength [$net getBTerms]] == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO}} {
      return 0
    }
  }
  return 1
}

proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

puts "Layers and pins of [file tail $odb_file]"
set routed_nets 0
set bond_nets 0
array set nets_on {}
array set offenders {}
foreach net [$block getNets] {
  set type [$net getSigType]
  set kind [expr {$type in {POWER GROUND} ? "SUPPLY" : ($type eq "CLOCK" ? "CLOCK" : "SIGNAL")}]
  set layers {}
  if {[$net getWire] ne "NULL"} {
    set layers [wire_layers [$net getWire]]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    continue
  }
  if {$kind eq "SIGNAL" && [bond_net $net]} {
    incr bond_nets
    continue
  }
  if {$kind ne "SUPPLY"} {
    incr routed_nets
  }
  foreach layer $layers {
    lappend nets_on($kind,$layer) [$net getName]
    if {$layer ni $allowed($kind)} {
      lappend offenders($kind,$layer) [$net getName]
    }
  }
}

puts [format "  %-10s %10s %10s %10s" layer signal clock supply]
foreach layer [list Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2] {
  set row [list $layer]
  foreach kind {SIGNAL CLOCK SUPPLY} {
    lappend row [expr {[info exists nets_on($kind,$layer)] ? [llength $nets_on($kind,$layer)] : 0}]
  }
  puts [format "  %-10s %10d %10d %10d" {*}$row]
}
puts "  ($bond_nets bond pad nets left out)"
if {$routed_nets == 0} {
  fail "no signal or clock wiring in [file tail $odb_file], so the routing layers cannot be judged (not routed yet)"
}
foreach key [lsort [array names offenders]] {
  lassign [split $key ,] kind layer
  set names $offenders($key)
  fail [format "%d %s nets on %s, e.g. %s" [llength $names] [string tolower $kind] $layer [lrange $names 0 4]]
}

# PAD SIDES
# The pinout lists west and east from north to south, north and south from
# west to east.
set pinout(west)  {adc_clk vdd_w0 adc_valid adc_i7 adc_i6 vss_w0 adc_i5 adc_i4 iovdd_w iovss_w adc_i3 adc_i2 vdd_w1 adc_i1 adc_i0 vss_w1}
set pinout(north) {core_clk core_rst_n vdd_n0 adc_q7 adc_q6 vss_n0 adc_q5 adc_q4 iovdd_n iovss_n adc_q3 adc_q2 vdd_n1 adc_q1 adc_q0 vss_n1}
set pinout(east)  {vdd_e0 iovdd_e0 spi_sclk spi_cs_n iovss_e0 spi_mosi spi_miso vss_e0 iovdd_e1 iovss_e1 status_irq status_lock vdd_e1 iovdd_e2 iovss_e2 vss_e1}
set pinout(south) {vss_s0 scan_en test_mode vdd_s0 scan_in0 scan_in1 scan_in2 scan_in3 iovdd_s iovss_s scan_out0 scan_out1 vss_s1 scan_out2 scan_out3 vdd_s1}

proc nearest_side {box outline} {
  set distance [list \
    west [expr {[$box xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

puts "  side   pads in order"
foreach side {west north east south} {
  set found {}
  foreach name $pinout($side) {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      fail "pad u_pad_$name is missing"
      continue
    }
    set box [$inst getBBox]
    set actual [nearest_side $box $die]
    if {$actual ne $side} {
      fail "pad u_pad_$name is on the $actual side, the pinout puts it $side"
    }
    set along [expr {$side in {west east} ? -[$box yMin] : [$box xMin]}]
    lappend found [list $along $name]
  }
  set order [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  if {$order ne $pinout($side)} {
    fail "$side pads in the order $order"
  }
  puts [format "  %-6s %d of %d" $side [llength $found] [llength $pinout($side)]]
}

# Every signal port reaches the pad of its own name
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pad_name u_pad_[string map {\[ "" \] ""} [$bterm getName]]
  set pad_inst [$block findInst $pad_name]
  set net [$bterm getNet]
  set reached 0
  if {$pad_inst ne "NULL" && $net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $pad_inst} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    fail "port [$bterm getName] does not reach $pad_name"
  }
}

# MACROS
# The side that a macro's pins face is the edge nearest to the centre of its
# signal pins, taken from the placed pin shapes.
proc pins_face {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set centre [odb::Rect]
  set x [expr {round($x / $count)}]
  set y [expr {round($y / $count)}]
  $centre init $x $y $x $y
  return [nearest_side $centre [$inst getBBox]]
}

# Distance from a macro to one core edge, in microns
proc edge_gap {inst side} {
  set box [$inst getBBox]
  switch $side {
    north { return [um [expr {[$::core yMax] - [$box yMax]}]] }
    south { return [um [expr {[$box yMin] - [$::core yMin]}]] }
    east { return [um [expr {[$::core xMax] - [$box xMax]}]] }
    west { return [um [expr {[$box xMin] - [$::core xMin]}]] }
  }
}

set flush_limit 5.0
set plan {
  u_snapshot_buffer.u_snap0.u_ram R0 south north
  u_snapshot_buffer.u_snap1.u_ram R0 south north
  u_grid_accum.u_grid0.u_ram MX north south
  u_grid_accum.u_grid1.u_ram MX north south
  u_psum_buffer.u_psum0.u_ram {} {} east
  u_psum_buffer.u_psum1.u_ram {} {} east
}
puts [format "  %-34s %-6s %-6s %10s" macro orient pins "edge gap"]
foreach {name orientation facing edge} $plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  set actual_facing [pins_face $inst]
  set gap [edge_gap $inst $edge]
  puts [format "  %-34s %-6s %-6s %7.1f um from the %s edge" $name [$inst getOrient] $actual_facing $gap $edge]
  if {$orientation ne "" && [$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], the plan places it $orientation"
  }
  if {$facing ne "" && $actual_facing ne $facing} {
    fail "$name has its pins facing $actual_facing, the plan has them facing $facing"
  }
  if {$gap > $flush_limit} {
    fail [format "%s is %.1f um from the %s core edge, the plan places it flush" $name $gap $edge]
  }
}

# The psum macros face each other across one channel, each pin edge towards the other
set psum0 [$block findInst u_psum_buffer.u_psum0.u_ram]
set psum1 [$block findInst u_psum_buffer.u_psum1.u_ram]
if {$psum0 ne "NULL" && $psum1 ne "NULL"} {
  lassign [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [list $psum0 $psum1]] upper lower
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set overlap [expr {min([$upper_box xMax], [$lower_box xMax]) - max([$upper_box xMin], [$lower_box xMin])}]
  set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  puts [format "  psum channel %.1f um, %s above %s" $channel [$upper getName] [$lower getName]]
  if {[pins_face $upper] ne "south" || [pins_face $lower] ne "north" || $overlap <= 0 || $channel <= 0} {
    fail "the psum macros do not face each other: [$upper getName] pins [pins_face $upper], [$lower getName] pins [pins_face $lower]"
  }
}

# VERDICT
if {$failures} {
  puts "LAYERS_PINS FAIL: $failures problems found"
  exit 1
}
puts "LAYERS_PINS PASS: signal nets on Metal1-Metal5, clocks up to TopMetal1, pads and macros as planned"
