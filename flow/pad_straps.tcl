source [file join [file dirname [info script]] setup.tcl]

# PAD STRAPS
# The supply pads deliver the core supply on their own bus, which runs along
# the pad ring by abutment. Each VDD and VSS pad gets a strap from that bus to
# its ring, so that every pad feeds the core. A strap takes the layer on which
# it crosses no other net: TopMetal2 across the vertical ring sides and for
# VDD on the horizontal ones, TopMetal1 for VSS there, since the VSS ring lies
# inside the VDD ring.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set strap_width 24.0                   ;# metal wider than 30 um needs slits
set via_pitch 3.0

proc side_of {box} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set distance [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

# Ring side of a net that faces a pad, on the layer that runs along it.
proc ring_segment {net side} {
  set core [[ord::get_db_block] getCoreArea]
  set best NULL
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set outside [expr {
        $side eq "west" ? [$wire xMax] <= [$core xMin] :
        $side eq "east" ? [$wire xMin] >= [$core xMax] :
        $side eq "south" ? [$wire yMax] <= [$core yMin] : [$wire yMin] >= [$core yMax]}]
      set long [expr {$side in {west east} ? [$wire getDY] > [$core dy] : [$wire getDX] > [$core dx]}]
      if {$outside && $long} {
        set best $wire
      }
    }
  }
  return $best
}

# Wires on a layer that lie across a strap's span, as intervals along the
# pad. Wires of the strap's own net count too, so that the strap keeps clear
# of them rather than leave a notch, except the ring side it lands on.
proc crossing_wires {layer side span along ring} {
  set found {}
  lassign $span low high
  lassign $along pad_low pad_high
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || $wire eq $ring || [[$wire getTechLayer] getName] ne [$layer getName]} {
          continue
        }
        if {$side in {west east}} {
          set inside [expr {[$wire xMax] > $low && [$wire xMin] < $high}]
          set interval [list [$wire yMin] [$wire yMax]]
        } else {
          set inside [expr {[$wire yMax] > $low && [$wire yMin] < $high}]
          set interval [list [$wire xMin] [$wire xMax]]
        }
        if {$inside && [lindex $interval 1] > $pad_low && [lindex $interval 0] < $pad_high} {
          lappend found $interval
        }
      }
    }
  }
  return $found
}

# A pad that pdngen already joined to its ring has a wire of the net on the
# bus itself.
proc joined {net bus} {
  lassign $bus x0 y0 x1 y1
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
        return 1
      }
    }
  }
  return 0
}

# The widest stretch along the pad that is clear of other nets' wires. The
# clearance is TopMetal2's space beside a line wider than 5 um over a run of
# more than 50 um, which the straps and the pads' own joins to the ring are.
proc free_interval {layer side span along ring} {
  set clearance [dbu 5.0]
  lassign $along low high
  set low [expr {$low + [dbu 5.0]}]
  set high [expr {$high - [dbu 5.0]}]
  set cuts [lsort -integer -index 0 [crossing_wires $layer $side $span $along $ring]]
  set best [list $low $low]
  set start $low
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set end [expr {min($high, $cut_low - $clearance)}]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $cut_high + $clearance)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  return $best
}

# A via array over the overlap of strap and target, leaving out every place
# where pdngen already put a via of its own.
proc add_vias {swire via box pitch} {
  set step [dbu $pitch]
  set margin [dbu 1.5]
  set existing {}
  foreach other [[$swire getNet] getSWires] {
    foreach wire [$other getWires] {
      if {[$wire isVia] && [$wire xMax] > [$box xMin] - $step && [$wire xMin] < [$box xMax] + $step
          && [$wire yMax] > [$box yMin] - $step && [$wire yMin] < [$box yMax] + $step} {
        lappend existing [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  for {set x [expr {[$box xMin] + $margin}]} {$x <= [$box xMax] - $margin} {incr x $step} {
    for {set y [expr {[$box yMin] + $margin}]} {$y <= [$box yMax] - $margin} {incr y $step} {
      set clear 1
      foreach found $existing {
        lassign $found x0 y0 x1 y1
        if {$x > $x0 - $step && $x < $x1 + $step && $y > $y0 - $step && $y < $y1 + $step} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
  }
}

set straps 0
foreach {net_name master_name bus_pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set side [side_of [$inst getBBox]]
    set ring [ring_segment $net $side]
    if {$ring eq "NULL"} {
      error "No $net_name ring facing [$inst getName]."
    }

    # The bus is the pad's TopMetal1 pin shape nearest the core.
    set bus NULL
    set geometries [[$inst findITerm $bus_pin] getGeometries]
    foreach geometry $geometries {
      lassign $geometry layer rect
      if {[$layer getName] ne "TopMetal1"} {
        continue
      }
      set near [expr {$side eq "west" ? [$rect xMax] : $side eq "east" ? -[$rect xMin] : $side eq "south" ? [$rect yMax] : -[$rect yMin]}]
      if {$bus eq "NULL" || $near > $bus_near} {
        set bus [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        set bus_near $near
      }
    }
    lassign $bus bus_x0 bus_y0 bus_x1 bus_y1

    # The VDD pad's bus carries a TopMetal2 plate, joined by the pad's own
    # TopVia2 array. A strap on TopMetal2 lands on the plate with no vias,
    # since cuts of ours over that array would merge with the pad's.
    set plate NULL
    foreach geometry $geometries {
      lassign $geometry layer rect
      if {[$layer getName] eq "TopMetal2" && [$rect xMin] >= $bus_x0 && [$rect xMax] <= $bus_x1
          && [$rect yMin] >= $bus_y0 && [$rect yMax] <= $bus_y1} {
        set plate [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }

    set pad [$inst getBBox]
    if {$side in {west east}} {
      set x0 [expr {min($bus_x0, [$ring xMin])}]
      set x1 [expr {max($bus_x1, [$ring xMax])}]
      set span [list $x0 $x1]
      set layer $top_metal2
      set along [list [$pad yMin] [$pad yMax]]
    } else {
      set y0 [expr {min($bus_y0, [$ring yMin])}]
      set y1 [expr {max($bus_y1, [$ring yMax])}]
      set span [list $y0 $y1]
      set layer [expr {$net_name eq "VDD" ? $top_metal2 : $top_metal1}]
      set along [list [$pad xMin] [$pad xMax]]
    }
    set on_plate [expr {$plate ne "NULL" && $layer eq $top_metal2}]
    if {$on_plate} {
      lassign $plate px0 py0 px1 py1
      set along [expr {$side in {west east} ? [list $py0 $py1] : [list $px0 $px1]}]
    }
    if {[joined $net $bus]} {
      continue
    }
    lassign [free_interval $layer $side $span $along $ring] low high
    if {$high - $low < [dbu 10.0]} {
      error "No room for a strap at [$inst getName]."
    }
    set centre [expr {($low + $high) / 2}]
    set half [expr {min([dbu $strap_width], $high - $low) / 2}]
    if {$side in {west east}} {
      set strap [list $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]]
    } else {
      set strap [list [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1]
    }
    odb::dbSBox_create $swire $layer {*}$strap STRIPE

    # Vias where the strap meets bus and ring on the other layer.
    lassign $strap sx0 sy0 sx1 sy1
    foreach target [list $bus [list [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]] target_layer [list $top_metal1 [$ring getTechLayer]] {
      if {[$target_layer getName] eq [$layer getName] || ($on_plate && $target eq $bus)} {
        continue
      }
      lassign $target tx0 ty0 tx1 ty1
      set overlap [odb::Rect]
      $overlap init [expr {max($sx0, $tx0)}] [expr {max($sy0, $ty0)}] [expr {min($sx1, $tx1)}] [expr {min($sy1, $ty1)}]
      add_vias $swire $via $overlap $via_pitch
    }
    incr straps
  }
}
puts "Pad straps: $straps supply pads joined to the core ring"
