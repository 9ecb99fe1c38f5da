# TRUNK GUIDES
# The global router routes the whole design on Metal2 to Metal5. Given a
# clock range up to TopMetal1, it also put signal nets on TopMetal1 where they
# crossed an SRAM, whatever their own range, so the trunk's two long nets get
# their guides here instead: the spine on TopMetal1 in its channel and the
# leg on Metal5, each with a stack of guides down to the repeater pins at both
# ends. The detailed router follows the guides (flow/detail_route.tcl). Last,
# no signal net may have a guide above Metal5.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set ::grid_x [$grid getGridX]
set ::grid_y [$grid getGridY]
set ::layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Index of the gcell that holds a coordinate.
proc gcell_index {lines value} {
  set index 0
  while {$index + 1 < [llength $lines] && [lindex $lines [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}

proc gcell_edge {lines index} {
  if {$index < [llength $lines]} {
    return [lindex $lines $index]
  }
  return [[[ord::get_db_block] getDieArea] xMax]
}

# A guide over the gcells from (column0, row0) to (column1, row1).
proc add_guide {net layer_name via_name column0 row0 column1 row1} {
  set tech [ord::get_db_tech]
  set box [odb::Rect]
  $box init [gcell_edge $::grid_x [expr {min($column0, $column1)}]] [gcell_edge $::grid_y [expr {min($row0, $row1)}]] \
    [gcell_edge $::grid_x [expr {max($column0, $column1) + 1}]] [gcell_edge $::grid_y [expr {max($row0, $row1) + 1}]]
  odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $via_name] $box 0
}

proc pin_gcell {inst_name mterm_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found x y
  return [list [gcell_index $::grid_x $x] [gcell_index $::grid_y $y]]
}

# A stack of guides from Metal1 up to the layer below `top` in one gcell.
proc add_stack {net column row top} {
  set index 0
  while {[lindex $::layer_order $index] ne $top} {
    add_guide $net [lindex $::layer_order $index] [lindex $::layer_order [expr {$index + 1}]] $column $row $column $row
    incr index
  }
}

proc guide_trunk_net {net_name driver receiver layer} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [pin_gcell {*}$driver] column0 row0
  lassign [pin_gcell {*}$receiver] column1 row1
  add_stack $net $column0 $row0 $layer
  add_guide $net $layer $layer $column0 $row0 $column1 $row1
  add_stack $net $column1 $row1 $layer
  puts [format "Trunk guides: %s on %s over gcells (%d, %d) to (%d, %d)" $net_name $layer $column0 $row0 $column1 $row1]
}

guide_trunk_net clktrunk_pad_net {clktrunk_pad X} {clktrunk_spine A} TopMetal1
guide_trunk_net clktrunk_spine_net {clktrunk_spine X} {clktrunk_centre A} Metal5

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {TopMetal1 TopMetal2}} {
      error "Signal net [$net getName] has a guide on [[$guide getLayer] getName]."
    }
  }
}
