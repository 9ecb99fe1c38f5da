# ECO REPAIR
# One mode's repair on the routed design, timed with parasitics extracted from
# its wires at the RC of each sign-off corner (flow/eco_extract.tcl): max at
# slow, min at fast. Each mode repairs slew, capacitance and hold; the
# functional mode first buffers the SRAM pins that placement and global-route
# estimates left over their limits. SRAM pins and the gates that SRAM outputs
# drive get their diodes (flow/macro_diodes.tcl). New cells are
# legalized among the placed ones, and every net that gained or lost a pin, or
# whose cells moved, loses its wires and is listed for the ECO route
# (flow/eco_route.tcl). Environment: ECO_IN and ECO_OUT (databases), ECO_MODE
# (func, scan_capture or scan_shift), ECO_SPEF_SLOW and ECO_SPEF_FAST (its
# parasitics) and ECO_NETS (the list of nets to route, appended to).
source [file join [file dirname [info script]] eco_session.tcl]

foreach name {ECO_OUT ECO_NETS} {
  if {![info exists ::env($name)]} {
    error "ECO: $name is not set."
  }
}
# MARGINS
# The extraction equals sign-off's, so the margins cover only what still
# differs: every net that the repair changes loses its wires and is routed
# again after it, so its wire is judged here from placement, and a routed wire
# is longer than that estimate wherever it bends round a macro or a blockage.
# The 10% for slew and capacitance and the 0.03 ns for hold are allowances for
# that, not measured figures; the run record compares the stage's last report
# with sign-off. What the router does to nets that no repair changed is
# judged by flow/eco_check.tcl after the route.
set hold_margin 0.03
set slew_margin 10
set cap_margin 10

puts "ECO $mode: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# What each net connects and where each cell stands, to find what changed.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
# A resized cell keeps its place but not its pin shapes, so its master counts
# as a change too.
proc cell_locations {} {
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $locations
}
set pins_before [net_pins]
set locations_before [cell_locations]

# PIN BUFFERS
# Repair sizes its buffers on straight estimates of the wires, but a wire from
# an SRAM pin to logic on the far side of the SRAM runs around it. In pass7
# repair left psum0 A_DOUT[18] at 125 fF against 64 fF, its wire going round
# psum0 to a buffer 216 um away in a straight line, and the shared write data
# wire of both psum SRAMs at 1.42 ns of slew against 0.60 ns. So, from the
# extracted figures: each driver pin over its capacitance limit less the
# margin gets a buffer beside it that takes over all its loads, and each SRAM
# input pin over its slew limit less the margin gets a buffer beside it that
# drives it alone. Pad pins face the board and are left out.
proc add_pin_buffer {iterm master_name take_loads} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  # A pin buffered in an earlier round keeps that buffer's name.
  set name eco_pin_[[$iterm getInst] getId]_[[$iterm getMTerm] getId]
  set base $name
  for {set round 2} {[$block findInst $name] ne "NULL"} {incr round} {
    set name ${base}_$round
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$take_loads} {
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        $load disconnect
        $load connect $new_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  } else {
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  }
}

proc pin_buffers {} {
  set drivers 0
  set sinks 0
  # The listing gives two decimals, so each figure is taken at the end of
  # its rounding that buffers more: the value 0.005 higher and the limit
  # 0.005 lower (the SRAM inputs' 0.5952 ns reads 0.60).
  set margin [expr {1.0 - $::cap_margin / 100.0}]
  foreach entry [check_listing capacitance] {
    lassign $entry pin limit value
    if {$value + 0.005 <= ($limit - 0.005) * $margin} {
      continue
    }
    set iterm [listed_iterm $pin]
    if {$iterm eq {} || [[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      add_pin_buffer $iterm sg13g2_buf_8 1
      incr drivers
    }
  }
  set margin [expr {1.0 - $::slew_margin / 100.0}]
  foreach entry [check_listing slew] {
    lassign $entry pin limit value
    if {$value + 0.005 <= ($limit - 0.005) * $margin} {
      continue
    }
    set iterm [listed_iterm $pin]
    if {$iterm eq {} || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      puts "ECO $::mode: SRAM pin $pin at $value against $limit buffered"
      add_pin_buffer $iterm sg13g2_buf_4 0
      incr sinks
    }
  }
  puts "ECO $::mode: $drivers driver pins and $sinks SRAM input pins buffered beside the pin"
}

# REPAIR
# Slew and capacitance are repaired in every mode: nets that a mode holds
# constant, such as the scan output gates in func, are judged in the others.
remove_fillers
if {$mode eq "func"} {
  pin_buffers
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -verbose

# A buffer that the repair put after an SRAM output, or before an SRAM input,
# needs its own diode.
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes 60.0
detailed_placement
check_placement
report_macro_diodes

# CHANGED NETS
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
dict for {name location} [cell_locations] {
  if {![dict exists $locations_before $name] || [dict get $locations_before $name] ne $location} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
set touched [lsort -unique $touched]
set list [open $::env(ECO_NETS) a]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
puts "ECO $mode: [llength $touched] nets to route again"

# The changed nets have no wires yet, so this report estimates every net from
# placement and is only a guide; the ECO route's design is timed by sign-off.
estimate_parasitics -placement
puts "ECO $mode: after repair, every net estimated from placement"
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
puts "ECO REPAIR DONE $mode"
