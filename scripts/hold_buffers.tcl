set results build/flow/results/ihp-sg13g2/omegna_acq/base
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 8.0}]

# The resizer names every buffer that repair_timing -hold inserts "hold"
# followed by a serial number, and no other step of the flow uses that prefix.
set hold_pattern {^hold[0-9]+$}

if {![file exists $odb_file]} {
  puts "HOLD_BUFFERS FAIL: input missing: $odb_file (the flow has not written it yet)"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Hold repair runs after clock tree synthesis, so an earlier database cannot
# be judged.
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers == 0} {
  puts "HOLD_BUFFERS FAIL: input missing: [file tail $odb_file] has no clock tree, so hold repair has not run"
  exit 1
}

# AREAS
set cell_area 0.0
set hold_area 0.0
set hold_count 0
array set by_master {}
set not_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    lappend by_master([$master getName]) $area
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      lappend not_buffers [$inst getName]
    }
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]

# REPORT
puts "Hold buffers of [file tail $odb_file], instances named hold<number> (the resizer's names for repair_timing -hold)"
puts [format "  %-24s %8s %12s" master count "area (um2)"]
foreach name [lsort [array names by_master]] {
  puts [format "  %-24s %8d %12.1f" $name [llength $by_master($name)] [tcl::mathop::+ {*}$by_master($name)]]
}
puts [format "  %-24s %8d %12.1f" "hold buffers" $hold_count $hold_area]
puts [format "  %-24s %8s %12.1f" "standard cells" "" $cell_area]
if {[llength $not_buffers]} {
  puts "  warning: [llength $not_buffers] instances match the name but are no buffer or delay cell, e.g. [lrange $not_buffers 0 4]"
}

# VERDICT
if {$share < $limit} {
  puts [format "HOLD_BUFFERS PASS: %.2f%% of the standard-cell area, limit %.1f%%" $share $limit]
} else {
  puts [format "HOLD_BUFFERS FAIL: %.2f%% of the standard-cell area, limit %.1f%%" $share $limit]
  exit 1
}
