source [file join [file dirname [info script]] setup.tcl]

# TIE CELLS
# Each SRAM input held at a constant has a tie cell of its own, made by the
# flow's tie fanout repair before the macros are placed and left at the
# SRAM's origin corner. For the psum and grid SRAMs that corner is on the side
# away from the pins, so 339 tie nets crossed their SRAM, where only Metal5
# and TopMetal1 are free, and the router took two of them up to TopMetal1.
# Each such tie cell now starts beside its pin, just outside the halo, and
# placement legalizes it there.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $loads 0]
  set macro [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set clearance [dbu [expr {$macro_halo + 2.0}]]
  set gaps [dict create \
    west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
  switch [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] {
    west {set x [expr {[$macro xMin] - $clearance - [[$inst getMaster] getWidth]}]}
    east {set x [expr {[$macro xMax] + $clearance}]}
    south {set y [expr {[$macro yMin] - $clearance - [[$inst getMaster] getHeight]}]}
    north {set y [expr {[$macro yMax] + $clearance}]}
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Tie cells: $moved moved beside their SRAM pins"
