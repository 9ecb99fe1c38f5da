# ECO REPAIR
# One mode's repair on the routed design, timed with parasitics extracted from
# its wires at the RC of each sign-off corner (flow/eco_extract.tcl): max at
# slow, min at fast. Each mode repairs slew, capacitance and hold; the
# functional mode first buffers the SRAM pins that placement and global-route
# estimates left over their limits. New cells are
# legalized among the placed ones, and every net that gained or lost a pin, or
# whose cells moved, loses its wires and is listed for the ECO route
# (flow/eco_route.tcl). Environment: ECO_IN and ECO_OUT (databases), ECO_MODE
# (func, scan_capture or scan_shift), ECO_SPEF_SLOW and ECO_SPEF_FAST (its
# parasitics) and ECO_NETS (the list of nets to route, appended to).
source [file join [file dirname [info script]] setup.tcl]

foreach name {ECO_IN ECO_OUT ECO_MODE ECO_NETS ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![info exists ::env($name)]} {
    error "ECO: $name is not set."
  }
}
set mode $::env(ECO_MODE)
# MARGINS
# The extraction equals sign-off's, so the margins cover only what still
# differs: every net that the repair changes loses its wires and is routed
# again after it, so its wire is judged here from placement, and a routed wire
# is longer than that estimate wherever it bends round a macro or a blockage.
# The 10% for slew and capacitance and the 0.03 ns for hold are allowances for
# that, not measured figures; the run record compares the stage's last report
# with sign-off.
set hold_margin 0.03
set slew_margin 10
set cap_margin 10
set sram_masters [list $snapshot_master $psum_master $grid_master]

define_corners slow fast
foreach corner {slow fast} {
  foreach library [corner_libraries $corner $sram_masters] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# From flow/eco_extract.tcl on the same database, one file a corner. Nets that
# an earlier mode's repair left without wires are extracted as their pins
# alone.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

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
proc violators {kind} {
  sta::redirect_string_begin
  report_check_types -max_$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> pin limit value slack]} {
      lappend pins [list $pin $limit $value]
    }
  }
  return $pins
}

proc add_pin_buffer {iterm master_name take_loads} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set name eco_pin_[[$iterm getInst] getId]_[[$iterm getMTerm] getId]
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
  set block [ord::get_db_block]
  set margin [expr {1.0 - $::cap_margin / 100.0}]
  set drivers 0
  set sinks 0
  foreach entry [violators capacitance] {
    lassign $entry pin limit value
    lassign [split $pin /] inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isPad]} {
      continue
    }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && $value > $limit * $margin} {
      add_pin_buffer $iterm sg13g2_buf_8 1
      incr drivers
    }
  }
  set margin [expr {1.0 - $::slew_margin / 100.0}]
  foreach entry [violators slew] {
    lassign $entry pin limit value
    lassign [split $pin /] inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && $value > $limit * $margin} {
      add_pin_buffer $iterm sg13g2_buf_4 0
      incr sinks
    }
  }
  puts "ECO func: $drivers driver pins and $sinks SRAM input pins buffered beside the pin"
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
detailed_placement
check_placement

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
