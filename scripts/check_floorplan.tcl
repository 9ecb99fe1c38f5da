source flow/setup.tcl

set odb_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/results/ihp-sg13g2/omegna_acq/base/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc result {ok item message} {
  if {$ok} {
    puts "PASS: $item: $message"
    incr ::passed
  } else {
    puts "FAIL: $item: $message"
    incr ::failed
  }
}

# Side of the die (or of a macro) that a box lies nearest to.
proc nearest_side {box outline} {
  set distance [dict create \
    west [expr {[$box xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

# Edge of a macro that its signal pins sit on, after orientation.
proc pin_side {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set x [expr {round($x / $count)}]
  set y [expr {round($y / $count)}]
  set centre [odb::Rect]
  $centre init $x $y $x $y
  return [nearest_side $centre [$inst getBBox]]
}

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set figures [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
  [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]
if {$routed} {
  result [expr {abs($utilization - $target_utilization) <= 1.0}] utilization "routed $figures, target $target_utilization%"
} else {
  result [expr {$utilization >= $placed_utilization_floor && $utilization <= $target_utilization}] utilization \
    "placed $figures, expected $placed_utilization_floor% to $target_utilization% before the tree"
}

# PAD RING
set expected_side [dict create]
foreach side {west north east south} {
  foreach name $pad_order($side) {
    dict set expected_side $name $side
  }
}
set pads_by_side [dict create west {} north {} east {} south {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![string match u_pad_* [$inst getName]]} {
    continue
  }
  set name [string range [$inst getName] 6 end]
  set side [nearest_side [$inst getBBox] $die]
  set box [$inst getBBox]
  set along [expr {$side in {west east} ? -[$box yMin] : [$box xMin]}]
  dict lappend pads_by_side $side [list $along $name]
  if {![dict exists $expected_side $name]} {
    result 0 "pad $name" "is not in the pinout"
  } elseif {[dict get $expected_side $name] ne $side} {
    result 0 "pad $name" "on the $side side, expected [dict get $expected_side $name]"
  }
}
foreach side {west north east south} {
  set order [lmap entry [lsort -integer -index 0 [dict get $pads_by_side $side]] {lindex $entry 1}]
  result [expr {$order eq $pad_order($side)}] "pads $side" [expr {$order eq $pad_order($side) ? "[llength $order] pads in pinout order" : "found $order"}]
}

# Interface sides follow the floorplan rules, independent of the pad list.
set interface_sides {
  {adc_clk west} {adc_valid west} {adc_i* west} {adc_q* north} {core_* north}
  {spi_* east} {status_* east} {scan_* south} {test_mode south}
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr ports
  set pad_name [string map {\[ "" \] ""} $port]
  set found ""
  dict for {side entries} $pads_by_side {
    if {[lsearch -exact -index 1 $entries $pad_name] >= 0} {
      set found $side
    }
  }
  foreach rule $interface_sides {
    lassign $rule pattern wanted
    if {[string match $pattern $port]} {
      if {$found ne $wanted} {
        lappend misplaced "$port ($found, not $wanted)"
      }
      break
    }
  }
}
result [expr {[llength $misplaced] == 0}] "interface sides" \
  [expr {[llength $misplaced] ? "misplaced: $misplaced" : "$ports signal ports on the sides of their interfaces"}]
foreach side {west north east south} {
  set names [lmap entry [dict get $pads_by_side $side] {lindex $entry 1}]
  set vdd [llength [lsearch -all -regexp $names {^vdd_}]]
  set vss [llength [lsearch -all -regexp $names {^vss_}]]
  result [expr {$vdd == 2 && $vss == 2}] "supplies $side" "$vdd VDD and $vss VSS pads"
}
set first_west [lindex [lsort -integer -index 0 [dict get $pads_by_side west]] 0 1]
set first_north [lindex [lsort -integer -index 0 [dict get $pads_by_side north]] 0 1]
result [expr {$first_west eq "adc_clk" && $first_north eq "core_clk"}] "clock pads" \
  "adc_clk at the north end of the west side, core_clk at the west end of the north side"

# CLOCK TRUNK
# Three repeaters of the trunk master, fixed: the first at the top of the
# spine, the second on the spine level with the core centre, the third at the
# core centre. No TopMetal1 power strap may lie in the channel along the spine
# between the first two.
set repeaters [lmap name {clktrunk_pad clktrunk_spine clktrunk_centre} {$block findInst $name}]
if {"NULL" in $repeaters} {
  result 0 "clock trunk" "trunk repeaters missing ([join [lmap name {clktrunk_pad clktrunk_spine clktrunk_centre} {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}] {, }])"
} else {
  lassign $repeaters top foot root
  set spine_x [dbu [trunk_spine_x]]
  set tolerance [dbu 5.0]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set problems {}
  foreach inst $repeaters {
    if {[[$inst getMaster] getName] ne $trunk_master || [$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "[$inst getName] is [[$inst getMaster] getName], [$inst getPlacementStatus]"
    }
  }
  foreach inst [list $top $foot] {
    if {abs([[$inst getBBox] xMin] - $spine_x) > $tolerance} {
      lappend problems [format "%s at x = %.1f um, off the spine at %.1f um" [$inst getName] [microns [[$inst getBBox] xMin]] [microns $spine_x]]
    }
  }
  foreach inst [list $foot $root] {
    if {abs([[$inst getBBox] yMin] - $centre_y) > [dbu 10.0]} {
      lappend problems [format "%s at y = %.1f um, not level with the core centre" [$inst getName] [microns [[$inst getBBox] yMin]]]
    }
  }
  if {abs([[$root getBBox] xMin] - $centre_x) > [dbu 50.0]} {
    lappend problems [format "%s at x = %.1f um, not at the core centre" [$root getName] [microns [[$root getBBox] xMin]]]
  }
  set channel_low [expr {$spine_x - [dbu [expr {$trunk_channel_width / 2.0}]]}]
  set channel_high [expr {$spine_x + [dbu [expr {$trunk_channel_width / 2.0}]]}]
  set crossing 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"
            && [$wire xMax] > $channel_low && [$wire xMin] < $channel_high
            && [$wire yMax] > [[$foot getBBox] yMin] && [$wire yMin] < [[$top getBBox] yMax]} {
          incr crossing
        }
      }
    }
  }
  if {$crossing} {
    lappend problems "$crossing TopMetal1 straps in the spine channel"
  }
  result [expr {[llength $problems] == 0}] "clock trunk" \
    [expr {[llength $problems] ? [join $problems {; }] : [format "spine at x = %.1f um from y = %.1f to %.1f um, root at (%.1f, %.1f) um" \
      [microns $spine_x] [microns [[$top getBBox] yMin]] [microns [[$foot getBBox] yMin]] [microns [[$root getBBox] xMin]] [microns [[$root getBBox] yMin]]]}]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {master edge facing orientation} [list \
  $snapshot_master north south R0 \
  $grid_master south north MX] {
  foreach inst [macro_insts $master] {
    set box [$inst getBBox]
    set flush [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set pins [pin_side $inst]
    result [expr {$flush && $pins eq $facing && [$inst getOrient] eq $orientation}] "macro [$inst getName]" \
      "[$inst getOrient], pins facing $pins, [expr {$flush ? "flush with" : "off"}] the $edge core edge (expected $orientation, pins facing $facing)"
  }
}
foreach inst [macro_insts $snapshot_master] {
  set clearance [microns [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
  result [expr {$clearance >= 300.0}] "macro [$inst getName]" [format "%.0f um east of the west core edge, leaving the ADC corner free" $clearance]
}
lassign [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [macro_insts $psum_master]] upper lower
set upper_box [$upper getBBox]
set lower_box [$lower getBBox]
set channel [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
set flush [expr {[$upper_box xMax] == [$core xMax] && [$lower_box xMax] == [$core xMax]}]
result [expr {$flush && [pin_side $upper] eq "south" && [pin_side $lower] eq "north" && $channel >= 2 * $macro_halo}] "macros psum" \
  [format "%s pins facing %s above %s pins facing %s, %.0f um channel, %s the east core edge" \
    [$upper getName] [pin_side $upper] [$lower getName] [pin_side $lower] $channel [expr {$flush ? "flush with" : "off"}]]

# KEEP-OUTS
set halo [dbu $macro_halo]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set overlap_x [expr {min([$row_box xMax], [$box xMax] + $halo) - max([$row_box xMin], [$box xMin] - $halo)}]
    set overlap_y [expr {min([$row_box yMax], [$box yMax] + $halo) - max([$row_box yMin], [$box yMin] - $halo)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      lappend intruders [$row getName]
    }
  }
  result [expr {[llength $intruders] == 0}] "halo [$inst getName]" \
    [expr {[llength $intruders] ? "rows [lrange $intruders 0 2] reach into the $macro_halo um halo" : "no row within $macro_halo um"}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [string compare [$inst getName] [$other getName]] > 0} {
      continue
    }
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [microns [expr {max($gap_x, $gap_y)}]]
    if {$gap < 200.0} {
      result [expr {$gap >= $macro_gap}] "spacing [$inst getName] [$other getName]" [format "%.1f um apart, at least %.0f" $gap $macro_gap]
    }
  }
}
set soft 0
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  }
}
result [expr {$soft >= 2 && $partial == 0}] "channel blockages" "$soft soft blockages between side-by-side macros, $partial partial"

# PSUM PORT LOGIC
# Every standard cell that drives a psum SRAM input or takes its read data,
# tie cells too, must stand in the channel between the two pin edges.
set outside {}
set port_cells 0
foreach sram [list $upper $lower] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram || [[$inst getMaster] isBlock]} {
        continue
      }
      if {!([$iterm isInputSignal] && [$other isOutputSignal]) && !([$iterm isOutputSignal] && [$other isInputSignal])} {
        continue
      }
      incr port_cells
      set box [$inst getBBox]
      if {[$box yMin] < [$lower_box yMax] || [$box yMax] > [$upper_box yMin] || [$box xMin] < [$upper_box xMin] - $halo} {
        lappend outside [$inst getName]
      }
    }
  }
}
result [expr {$port_cells > 0 && [llength $outside] == 0}] "psum port logic" \
  [format "%d of %d pin connections from cells outside the psum channel%s" [llength $outside] $port_cells \
    [expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]]

# ROUTING LAYERS
set signal_range ""
set clock_range ""
interp create settings
settings eval {proc set_global_routing_layer_adjustment {args} {}}
interp alias settings set_routing_layers {} apply {{args} {
  foreach {flag value} $args {
    if {$flag eq "-signal"} { set ::signal_range $value }
    if {$flag eq "-clock"} { set ::clock_range $value }
  }
}}
settings eval source flow/fastroute.tcl
interp delete settings
lassign [split $signal_range -] signal_low signal_high
result [expr {$signal_low in $signal_layers && $signal_high in $signal_layers}] "signal layers" "routing set to $signal_range, allowed [lindex $signal_layers 0]-[lindex $signal_layers end]"
if {$clock_range eq ""} {
  result 1 "clock layers" "clock nets follow the signal layers"
} else {
  lassign [split $clock_range -] clock_low clock_high
  result [expr {$clock_low in [concat $signal_layers $clock_trunk_layers] && $clock_high in [concat $signal_layers $clock_trunk_layers]}] \
    "clock layers" "routing set to $clock_range"
}
set grid_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        if {$layer ni $grid_layers} {
          lappend grid_layers $layer
        }
      }
    }
  }
}
set stray [lmap layer $grid_layers {expr {$layer in $power_layers ? [continue] : $layer}}]
result [expr {[llength $stray] == 0 && "TopMetal1" in $grid_layers && "TopMetal2" in $grid_layers}] "power layers" \
  "grid on [lsort $grid_layers]"
if {$routed} {
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set allowed [expr {[$net getSigType] eq "CLOCK" ? [concat $signal_layers $clock_trunk_layers] : $signal_layers}]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != 13} {
      if {$opcode in {0 1 2 3}} {
        set layer [[$decoder getLayer] getName]
        if {$layer ni $allowed} {
          lappend high [$net getName]
          break
        }
      }
    }
  }
  result [expr {[llength $high] == 0}] "routed layers" "[llength $high] nets above their allowed layers [lrange $high 0 4]"
} else {
  puts "N/A: routed layers: not routed yet"
}

# SCAN
set scan_flops 0
set stitched {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SCD]
  if {$si eq "NULL"} {
    continue
  }
  incr scan_flops
  set net [$si getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    lappend stitched [[lindex [$net getBTerms] 0] getName]
  }
}
if {[llength $stitched] == 0} {
  puts "N/A: scan chains: $scan_flops scan flops, no chain stitched to scan_in yet"
} else {
  result [expr {[llength [lsort -unique $stitched]] == $scan_chain_count}] "scan chains" \
    "[llength [lsort -unique $stitched]] chains start at scan_in, expected $scan_chain_count"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
