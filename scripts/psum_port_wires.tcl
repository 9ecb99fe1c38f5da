# Driver-to-pin lengths of the nets into the psum SRAMs' write data and
# bit-mask pins at global route: each guide box counts its long side, so a
# layer change adds a gcell or so to the net.
# Environment: ODB, and OUT for the table (tab-separated).
source flow/setup.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "net\tpins\tdriver\tdriver_x\tdriver_y\tfarthest_pin_um\tguide_um"

proc manhattan {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set nets [dict create]
foreach sram [macro_insts $psum_master] {
  foreach iterm [$sram getITerms] {
    if {[regexp {^A_(DIN|BM)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
}
if {[dict size $nets] == 0} {
  puts "PSUM PORT WIRES FAIL: no nets at the psum write data and bit-mask pins"
  exit 1
}

set total 0.0
set count 0
foreach name [lsort [dict keys $nets]] {
  set net [$block findNet $name]
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set point [list [microns $x] [microns $y]]
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set driver_point $point
    } else {
      lappend pins $point
    }
  }
  if {$driver eq ""} {
    puts "PSUM PORT WIRES FAIL: $name has no driver"
    exit 1
  }
  set farthest 0.0
  foreach point $pins {
    set farthest [expr {max($farthest, [manhattan $driver_point $point])}]
  }
  set length 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + [microns [expr {max([$box dx], [$box dy])}]]}]
  }
  if {$length == 0.0} {
    puts "PSUM PORT WIRES FAIL: $name has no global-route guides"
    exit 1
  }
  puts $out [format "%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name [llength $pins] $driver {*}$driver_point $farthest $length]
  set total [expr {$total + $length}]
  incr count
}
close $out
puts [format "PSUM PORT WIRES: %d nets, %.0f um in all, %.1f um a net" $count $total [expr {$total / $count}]]
