# Prints the [power] feed points for the sign-off configuration: one on each
# supply pad's strap, where it lands on the pad's own supply bus.
source flow/setup.tcl

read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/ihp-sg13g2/omegna_acq/base/6_final.odb"}]
set block [ord::get_db_block]

foreach {net_name master_name bus_pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set net [$block findNet $net_name]
  set points {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    # The bus is the pad's widest TopMetal1 pin shape.
    set bus NULL
    set bus_area 0
    foreach geometry [[$inst findITerm $bus_pin] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "TopMetal1" && [$rect area] > $bus_area} {
        set bus $rect
        set bus_area [$rect area]
      }
    }
    set found ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || $found ne ""} {
          continue
        }
        set x0 [expr {max([$wire xMin], [$bus xMin])}]
        set y0 [expr {max([$wire yMin], [$bus yMin])}]
        set x1 [expr {min([$wire xMax], [$bus xMax])}]
        set y1 [expr {min([$wire yMax], [$bus yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
          set found [format {["%s", %.1f, %.1f]} [[$wire getTechLayer] getName] [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
        }
      }
    }
    if {$found eq ""} {
      error "No strap on the $net_name bus of [$inst getName]."
    }
    lappend points $found
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
