# SPARE CELLS
# Inserted on the global placement, after the scan chains are stitched, so
# that no spare joins a chain. Each cluster holds the kinds of
# spare_cluster_kinds in flow/setup.tcl (specification, Spare cells); every
# input is tied low
# through the cluster's own tie cells, at most spare_tie_fanout inputs to a
# tie, and every spare, tie and tie net is dont_touch, so that repair leaves
# them alone. The spare flop's clock pin is tied low: it is on no clock tree.
#
# The sites come from the placed registers: flow/spare_sites.py covers every
# register (every sequential instance) with a Manhattan diamond of radius
# spare_cover_radius around a site, greedily, keeping out of the SRAMs and
# their halo. The radius stays below the specification's reach of
# spare_reach by the cluster's own extent and the detailed placer's moves;
# scripts/spare_spread.tcl measures the reach on the placed base.
#
# Names: spare_<cluster>_<kind>_<n> for the spares, spare_<cluster>_tie_<n>
# for the tie cells and spare_<cluster>_lo_<n> for their nets. The ECO stage
# finds free spares by these names and by their inputs being still tied.

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

set spare_grid_step 10.0
set spare_row_width 16.0                ;# microns of cells in one row of a cluster

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "Spare cells: no master $name"
  }
  return $master
}

# REGISTERS AND KEEP-OUT BOXES
set work [file join [pwd] build spares]
if {[info exists ::env(RESULTS_DIR)]} {
  set work [file join $::env(RESULTS_DIR) spares]
}
file mkdir $work
set regs_file [file join $work registers.txt]
set keepout_file [file join $work keepout.txt]
set sites_file [file join $work sites.txt]

set regs [open $regs_file w]
set keep [open $keepout_file w]
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $keep [format "%.2f %.2f %.2f %.2f" \
      [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    continue
  }
  if {[$master isSequential] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $regs [format "%.2f %.2f" \
      [microns [expr {$x + [$master getWidth] / 2}]] [microns [expr {$y + [$master getHeight] / 2}]]]
    incr register_count
  }
}
close $regs
close $keep
if {$register_count == 0} {
  error "Spare cells: no registers found on the placement."
}

set core [$block getCoreArea]
set python [expr {[info exists ::env(PYTHON3)] ? $::env(PYTHON3) : "python3"}]
puts [exec $python [file join [file dirname [info script]] spare_sites.py] \
  $regs_file $keepout_file $sites_file $spare_cover_radius $spare_grid_step \
  [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

set sites {}
set f [open $sites_file]
foreach line [split [string trim [read $f]] \n] {
  lappend sites $line
}
close $f

# CLUSTERS
# The cells of a cluster are laid in rows of about spare_row_width microns,
# centred on the site, and legalized by the detailed placement that follows.
set first_row [lindex [$block getRows] 0]
set row_height [[spare_master sg13g2_inv_1] getHeight]
set site_width [[$first_row getSite] getWidth]
lassign [$first_row getOrigin] row_x row_y
set tie [spare_master $spare_tie_master]
set cluster 0
set spare_count 0
set tie_count 0
foreach site $sites {
  lassign $site sx sy
  set prefix [format "spare_%03d" $cluster]
  set cells {}
  set inputs {}
  foreach {kind master_name count} $spare_cluster_kinds {
    set master [spare_master $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      lappend cells $inst
      incr spare_count
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set n 0} {$n < $ties} {incr n} {
    set inst [odb::dbInst_create $block $tie ${prefix}_tie_$n]
    set net [odb::dbNet_create $block ${prefix}_lo_$n]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$n * $spare_tie_fanout}] [expr {($n + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $inst
    incr tie_count
  }

  # Rows from the site's lower left, about spare_row_width wide.
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [expr {max(1, int(ceil([microns $width] / $spare_row_width)))}]
  set x0 [expr {[dbu $sx] - [dbu $spare_row_width] / 2}]
  set y [expr {[dbu $sy] - $rows * $row_height / 2}]
  set x $x0
  foreach inst $cells {
    set w [[$inst getMaster] getWidth]
    if {$x > $x0 && $x + $w > $x0 + [dbu $spare_row_width] + $site_width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation [expr {$row_x + ($x - $row_x) / $site_width * $site_width}] \
      [expr {$row_y + ($y - $row_y) / $row_height * $row_height}]
    $inst setPlacementStatus PLACED
    incr x $w
  }
  incr cluster
}

# Supplies are joined before the cells become dont_touch, which bars any
# later connection to them.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "Spare cells: $cluster clusters, $spare_count spares and $tie_count tie cells for $register_count registers"
