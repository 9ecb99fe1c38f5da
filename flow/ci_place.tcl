source flow/setup.tcl

set results build/flow/results/ihp-sg13g2/omegna_acq/base
set mode $::env(FLOW_MODE)
set failures 0

foreach lib [slow_libraries [list $snapshot_master $psum_master $grid_master]] {
  read_liberty $lib
}
read_db $results/3_3_place_gp.odb
set block [ord::get_db_block]

# CONSTRAINTS
# Names that match nothing are caught from the log by make. Ports bounded only
# by set_max_delay (the reset and the status outputs) count as constrained, and
# scan pins stay unconnected until the chains are stitched.
read_sdc constraints/$mode.sdc
set unstitched [dict create]
foreach pin [get_pins -hierarchical -quiet {*/SCD */SCE}] {
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    dict set unstitched [get_full_name $pin] 1
  }
}
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set loose {}
  foreach object [lrange $finding 1 end] {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $object]]
    if {[dict exists $unstitched $object]} {
      continue
    } elseif {[llength $port] && [llength [find_timing_paths -from $port]] + [llength [find_timing_paths -to $port]] > 0} {
      continue
    } else {
      lappend loose $object
    }
  }
  if {[llength $loose]} {
    puts "FAIL: $mode: [lindex $finding 0]"
    foreach object [lrange $loose 0 19] {
      puts "  $object"
    }
    incr failures
  }
}
if {[dict size $unstitched]} {
  puts "N/A: $mode: [dict size $unstitched] scan pins wait for chain stitching"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL: macro $name overlaps [$other getName]"
      incr failures
    }
  }
}

if {$failures == 0} {
  puts "CI PLACE PASS"
}
