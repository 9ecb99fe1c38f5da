source flow/setup.tcl

set results build/flow/results/ihp-sg13g2/omegna_acq/base
set failures 0
read_db $results/2_4_floorplan_pdn.odb
set block [ord::get_db_block]

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}

# GRID
# Standard cells are not on their rows until detailed placement, so the grid is
# checked with the pads and SRAMs alone. The clock trunk's nets are kept from
# repair, which also bars removing their cells, so the mark is lifted first.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    odb::dbInst_destroy $inst
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "FAIL: power grid $net_name does not reach every pad and SRAM ($message)"
    incr failures
  }
}

if {$failures == 0} {
  puts "CI GRID PASS"
}
