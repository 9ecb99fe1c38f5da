source flow/setup.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# SPARES AND REGISTERS
set clusters [dict create]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_(\d+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend registers $inst
  }
}
set first [lindex [lsort [dict keys $clusters]] 0]
lassign $spare_cluster_kinds first_kind first_master first_count

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The tie nets and the spares are dont_touch, which bars any change of
# connection, so the mark is lifted around the change and set again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch 1
  $inst setDoNotTouch 1
}

proc destroy_spare {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# The register within spare_reach of the fewest clusters, measured to the
# farthest cell of each cluster. Only the extremes of x+y and x-y over a
# cluster's cells matter for that distance.
proc loneliest_register {} {
  set extents {}
  dict for {cluster cells} $::clusters {
    set sums {}
    set differences {}
    foreach cell $cells {
      lassign [centre $cell] x y
      lappend sums [expr {$x + $y}]
      lappend differences [expr {$x - $y}]
    }
    lappend extents [list $cluster [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
  set best {}
  foreach register $::registers {
    lassign [centre $register] x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set near {}
    foreach extent $extents {
      lassign $extent cluster sum_min sum_max difference_min difference_max
      set far [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
      if {$far <= $::spare_reach} {
        lappend near $cluster
      }
    }
    if {[llength $near] && ($best eq "" || [llength $near] < [llength [lindex $best 1]])} {
      set best [list $register $near]
    }
  }
  return $best
}

switch $::env(FAULT) {
  missing_spare {
    destroy_spare [$block findInst spare_${first}_${first_kind}_0]
    puts "expected: FAIL: cluster $first is incomplete: $first_kind [expr {$first_count - 1}] of $first_count"
  }
  moved_cluster -
  destroyed_cluster {
    lassign [loneliest_register] register near
    lassign [centre $register] rx ry
    foreach cluster $near {
      set cells [dict get $clusters $cluster]
      if {$::env(FAULT) eq "destroyed_cluster"} {
        foreach inst $cells {
          destroy_spare $inst
        }
        continue
      }
      # 300 um along x, away from the register, so that its distance grows
      # by exactly that much.
      lassign [centre [lindex $cells 0]] cx cy
      set step [dbu [expr {$cx >= $rx ? 300.0 : -300.0}]]
      foreach inst $cells {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus PLACED
      }
    }
    puts "changed clusters: $near"
    puts "expected: FAIL: register [$register getName] is "
  }
  logic_input {
    set inst [$block findInst spare_${first}_${first_kind}_0]
    lassign [centre $inst] sx sy
    set nearest ""
    foreach register $registers {
      lassign [centre $register] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      set output [$register findITerm Q]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && ($nearest eq "" || $distance < $nearest_distance)} {
        set nearest [$output getNet]
        set nearest_distance $distance
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        reconnect $iterm $nearest
        break
      }
    }
    puts "[$inst getName]/[[$iterm getMTerm] getName] on [$nearest getName]"
    puts "expected: FAIL: [$inst getName] has an input that is not tied low in its cluster"
  }
  touchable_spare {
    set inst [$block findInst spare_${first}_${first_kind}_0]
    $inst setDoNotTouch 0
    puts "expected: FAIL: [$inst getName] is not dont_touch"
  }
  touchable_tie {
    set inst [$block findInst spare_${first}_tie_0]
    [[$inst findITerm L_LO] getNet] setDoNotTouch 0
    puts "expected: FAIL: the net of [$inst getName] is missing or not dont_touch"
  }
  clocked_flop {
    # The clock net of the most registers.
    set count [dict create]
    foreach register $registers {
      set clock [$register findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict incr count [$clock getNet]
      }
    }
    set clock_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set inst [$block findInst spare_${first}_dff_0]
    reconnect [$inst findITerm CLK] $clock_net
    puts "expected: FAIL: [$inst getName] is clocked by [$clock_net getName]"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(BROKEN_ODB)
