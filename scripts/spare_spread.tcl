# Measures the spare cells on a placed database (specification, Spare cells):
# the clusters and their cells by kind, whether each cluster holds every kind
# of spare_cluster_kinds (flow/setup.tcl), and for every register the
# Manhattan distance to the farthest cell of the nearest complete cluster.
# Fails when there is no cluster, a cluster lacks a kind, a spare is not
# dont_touch, a spare input is not tied low through a tie cell of its own
# cluster, a spare flop sits in a scan chain or on a clock, or a register lies
# farther than spare_reach from every complete cluster.
#
# ODB: the database (default: the detailed placement of the base variant).
# A spare that the ECO stage has put to use is counted as used, and its inputs
# are not checked. USED_OK=1 allows used spares (the revision); without it, a
# used spare fails (the base).
source flow/setup.tcl

set results build/flow/results/ihp-sg13g2/omegna_acq/base
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/3_place.odb"}]
set used_ok [expr {[info exists ::env(USED_OK)] && $::env(USED_OK)}]
if {![file exists $odb_file]} {
  puts "SPARE SPREAD FAIL: input missing: $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# KINDS
set master_kind [dict create]
set needed [dict create]
foreach {kind master count} $spare_cluster_kinds {
  dict set master_kind $master $kind
  dict set needed $kind $count
}

# CLUSTERS
# Cells named spare_<cluster>_<kind>_<n>; tie cells spare_<cluster>_tie_<n>.
set clusters [dict create]
set kinds_total [dict create]
set used 0
set spare_total 0
set tie_total 0
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind n]} {
    # Integrated clock gates hold no state of the design.
    if {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lassign [$inst getLocation] x y
      lappend registers [list $name [expr {[microns $x] + [microns [$master getWidth]] / 2}] \
        [expr {[microns $y] + [microns [$master getHeight]] / 2}]]
    }
    continue
  }
  lassign [$inst getLocation] x y
  set cx [expr {[microns $x] + [microns [$master getWidth]] / 2}]
  set cy [expr {[microns $y] + [microns [$master getHeight]] / 2}]
  dict lappend clusters $cluster [list $kind $cx $cy]
  if {![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
  if {$kind eq "tie"} {
    incr tie_total
    if {[$master getName] ne $spare_tie_master} {
      fail "$name is a [$master getName], not a $spare_tie_master"
    }
    set tie_net [[$inst findITerm L_LO] getNet]
    if {$tie_net eq "NULL" || ![$tie_net isDoNotTouch]} {
      fail "the net of $name is missing or not dont_touch"
    }
    continue
  }
  incr spare_total
  if {![dict exists $master_kind [$master getName]] || [dict get $master_kind [$master getName]] ne $kind} {
    fail "$name is a [$master getName], which is not the kind $kind"
  }
  dict incr kinds_total $kind
  # A free spare has every input on a tie net of its own cluster.
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_${cluster}_lo_* [$net getName]]} {
      set tied 0
    }
  }
  if {!$tied} {
    incr used
    if {!$used_ok} {
      fail "$name has an input that is not tied low in its cluster"
    }
  }
  if {$kind eq "dff"} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [$clock_net getSigType] eq "CLOCK"} {
      fail "$name is clocked by [$clock_net getName]"
    }
    set scan [$inst findITerm SCE]
    if {$scan ne "NULL"} {
      fail "$name is a scan flop"
    }
  }
}
if {[dict size $clusters] == 0} {
  puts "SPARE SPREAD FAIL: no spare clusters on $odb_file"
  exit 1
}
if {[llength $registers] == 0} {
  puts "SPARE SPREAD FAIL: no registers on $odb_file"
  exit 1
}

# COMPLETENESS AND EXTENT
# For the farthest cell, only the extremes of x+y and x-y matter.
set complete {}
dict for {cluster cells} $clusters {
  set have [dict create]
  set s {}
  set d {}
  foreach cell $cells {
    lassign $cell kind x y
    dict incr have $kind
    lappend s [expr {$x + $y}]
    lappend d [expr {$x - $y}]
  }
  set missing {}
  dict for {kind count} $needed {
    set got [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
    if {$got < $count} {
      lappend missing "$kind $got of $count"
    }
  }
  if {![dict exists $have tie]} {
    lappend missing "tie 0"
  }
  if {[llength $missing]} {
    fail "cluster $cluster is incomplete: [join $missing {, }]"
    continue
  }
  lappend complete [list $cluster [tcl::mathfunc::min {*}$s] [tcl::mathfunc::max {*}$s] \
    [tcl::mathfunc::min {*}$d] [tcl::mathfunc::max {*}$d]]
}

# REACH
set worst 0.0
set worst_register ""
set worst_cluster ""
foreach register $registers {
  lassign $register name x y
  set rs [expr {$x + $y}]
  set rd [expr {$x - $y}]
  set best Inf
  set best_cluster ""
  foreach box $complete {
    lassign $box cluster smin smax dmin dmax
    set far [tcl::mathfunc::max [expr {$rs - $smin}] [expr {$smax - $rs}] [expr {$rd - $dmin}] [expr {$dmax - $rd}]]
    if {$far < $best} {
      set best $far
      set best_cluster $cluster
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_register $name
    set worst_cluster $best_cluster
  }
  if {$best > $spare_reach} {
    fail "register $name is [format %.1f $best] um from the farthest cell of its nearest complete cluster"
  }
}

set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ne "CORE_SPACER" && $type ne "CORE_WELLTAP"} {
    incr cells
  }
}
set by_kind {}
dict for {kind count} $kinds_total {
  lappend by_kind "$kind $count"
}
puts "spare clusters: [dict size $clusters], complete: [llength $complete]"
puts "spare cells by kind: [join $by_kind {, }]; tie cells: $tie_total"
puts [format "spares: %d of %d standard cells (%.2f%%), with ties %.2f%%; used by the ECO: %d" \
  $spare_total $cells [expr {100.0 * $spare_total / $cells}] [expr {100.0 * ($spare_total + $tie_total) / $cells}] $used]
puts [format "worst register-to-cluster distance: %.1f um (%s to cluster %s), limit %.1f um, over %d registers" \
  $worst $worst_register $worst_cluster $spare_reach [llength $registers]]
if {[llength $failures]} {
  puts "SPARE SPREAD FAIL: [llength $failures] findings"
  exit 1
}
puts "SPARE SPREAD PASS"
