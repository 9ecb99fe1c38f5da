set results build/flow/results/ihp-sg13g2/omegna_acq/base
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set target [expr {[info exists ::env(TARGET_PCT)] ? $::env(TARGET_PCT) : 53.0}]
set tolerance [expr {[info exists ::env(TOLERANCE_PCT)] ? $::env(TOLERANCE_PCT) : 1.0}]

if {![file exists $odb_file]} {
  puts "UTILIZATION FAIL: input missing: $odb_file (the flow has not written it yet)"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# AREA BY CLASS
# Fill and decap are both CORE SPACER on this kit. Pads, corner cells, bond
# pads and I/O fill lie outside the core and are not counted.
set area [dict create cells 0.0 macros 0.0 spacers 0.0 taps 0.0]
set count [dict create cells 0 macros 0 spacers 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macros
  } elseif {$type eq "CORE_SPACER"} {
    set class spacers
  } elseif {$type eq "CORE_WELLTAP"} {
    set class taps
  } elseif {[string match CORE* $type]} {
    set class cells
  } else {
    continue
  }
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  dict incr count $class
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set used [expr {[dict get $area cells] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set deviation [expr {$utilization - $target}]

# REPORT
puts "Utilization of [file tail $odb_file]"
puts [format "  %-34s %8s %14s" class count "area (um2)"]
puts [format "  %-34s %8d %14.0f" "standard cells" [dict get $count cells] [dict get $area cells]]
puts [format "  %-34s %8d %14.0f" "macros" [dict get $count macros] [dict get $area macros]]
puts [format "  %-34s %8d %14.0f" "fill and decap (not counted)" [dict get $count spacers] [dict get $area spacers]]
puts [format "  %-34s %8d %14.0f" "taps (not counted)" [dict get $count taps] [dict get $area taps]]
puts [format "  %-34s %8s %14.0f" "core" "" $core_area]
puts [format "  %-34s %8s %13.2f%%" "utilization (cells + macros)" "" $utilization]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "note: [file tail $odb_file] is not routed, and the target applies to the routed design"
}

# VERDICT
# The core is sized to reach the target, so a figure far below it is a miss
# just as one above it.
set verdict [expr {abs($deviation) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: %.2f%% against the target of %.1f%%, off by %+.2f points (allowed %.1f either way)" \
  $verdict $utilization $target $deviation $tolerance]
if {$verdict ne "PASS"} {
  exit 1
}
