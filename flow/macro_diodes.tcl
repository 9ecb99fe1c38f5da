# SRAM PIN DIODES
# The SRAM abstracts give the router no metal of the macro's own, so its
# antenna check misses the SRAM's wire on an input pin, which takes up to 41%
# of the ratio, and the gates that an SRAM output reaches on lower metal
# before its driver joins. Each SRAM input gets a diode beside its pin and each
# gate that an SRAM output drives gets one beside that gate. A pin that already
# has a diode of its net within reach is left alone. Legalizing takes a diode
# out of the SRAM halo, up to about 50 um from its pin, so a call after a
# repair gives a reach beyond that. It returns the nets that gained a diode,
# and the caller legalizes.
proc macro_diodes {{reach_um 12.0}} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [dbu $reach_um]

  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $diode_master} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} {
        lassign [$inst getLocation] x y
        dict lappend placed [$net getName] [list $x $y]
      }
    }
  }

  # DIODES
  set targets [macro_diode_targets $diode_master]
  set added {}
  set count 0
  set half_width [expr {[$diode_master getWidth] / 2}]
  foreach target $targets {
    lassign $target net iterm
    lassign [$iterm getAvgXY] found x y
    set covered 0
    set locations {}
    if {[dict exists $placed [$net getName]]} {
      set locations [dict get $placed [$net getName]]
    }
    foreach location $locations {
      lassign $location dx dy
      if {abs($dx + $half_width - $x) + abs($dy - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set name macro_diode_$count
    while {[$block findInst $name] ne "NULL"} {
      set name macro_diode_[incr count]
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation [expr {$x - $half_width}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict lappend placed [$net getName] [list [expr {$x - $half_width}] $y]
    lappend added [$net getName]
  }
  global_connect
  puts "SRAM pin diodes: [llength $added] added for [llength $targets] pins"
  return [lsort -unique $added]
}

# SRAM input pins, and the gates that SRAM outputs drive, each with its net.
proc macro_diode_targets {diode_master} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $net $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {$load ne $iterm && [$load isInputSignal] && ![$master isBlock] && $master ne $diode_master} {
            lappend targets [list $net $load]
          }
        }
      }
    }
  }
  return $targets
}

# Distance from each SRAM pin or driven gate to the nearest diode of its net,
# after legalization.
proc report_macro_diodes {} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set worst 0
  set missing 0
  foreach target [macro_diode_targets $diode_master] {
    lassign $target net pin
    lassign [$pin getAvgXY] found x y
    set nearest {}
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq $diode_master} {
        lassign [$other getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest eq {}} {
      incr missing
    } elseif {$nearest > $worst} {
      set worst $nearest
    }
  }
  puts [format "SRAM pin diodes: %d pins without a diode, farthest diode %.1f um" $missing [microns $worst]]
  return $missing
}
