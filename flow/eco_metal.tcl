# METAL REVISION
# Revision 2 on the base's routed database (specification, Revisions):
# the engine soft reset clears LOCK, and the ID reads revision 2. Registers
# and nets are found by name, each new gate takes the nearest free spare of
# its kind (flow/spares.tcl), and only the nets whose pins change lose their
# wires and are routed again. No cell is added, removed, moved or resized.
# Environment: ECO_IN (the base's 6_final.odb), ECO_OUT, ECO_REPORT.
source [file join [file dirname [info script]] setup.tcl]

foreach name {ECO_IN ECO_OUT ECO_REPORT} {
  if {![info exists ::env($name)]} {
    error "Metal ECO: $name is not set."
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] route.tcl]

# QUERIES
# A register goes by its RTL name; synthesis appends the flop's kind after a $.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first \$ $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    error "Metal ECO: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "Metal ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "Metal ECO: net [$net getName] has no driver"
}

# FANOUT
# A tapped net already at the kit's fanout limit is tapped after one of its
# buffers instead, which carries the same value.
set max_fanout 8

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# A literal of a net's value with room for one more load: {net 0} for the
# value itself, on the net or after one of its buffers, or {net 1} for its
# complement after one of its inverters.
proc literal {net} {
  if {[load_count $net] < $::max_fanout} {
    return [list $net 0]
  }
  foreach kind {buf inv} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![string match sg13g2_${kind}_* [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] < $::max_fanout} {
          puts "Metal ECO: [$net getName] is at [load_count $net] loads, tapped after [[$iterm getInst] getName]"
          return [list [$output getNet] [expr {$kind eq "inv"}]]
        }
      }
    }
  }
  error "Metal ECO: [$net getName] has [load_count $net] loads and no buffer or inverter with room"
}

proc tap {net} {
  lassign [literal $net] tapped inverted
  if {$inverted} {
    error "Metal ECO: [$net getName] can be tapped only inverted here"
  }
  return $tapped
}

# FREE SPARES
# A spare is free while every input sits on a tie net of its own cluster.
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || \
        ![string match spare_${cluster}_lo_* [[$iterm getNet] getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $kind $inst
  }
}
dict for {kind insts} $free_spares {
  puts "Metal ECO: [llength $insts] free $kind spares"
}

set touched {}
set used {}
set gate_index 0

# Moves a pin to another net, lifting the dont_touch marks on the way.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach candidate [list $old $net] {
    if {$candidate ne "NULL"} {
      $candidate setDoNotTouch 0
      lappend ::touched $candidate
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  foreach candidate [list $old $net] {
    if {$candidate ne "NULL" && [string match spare_*_lo_* [$candidate getName]]} {
      $candidate setDoNotTouch 1
    }
  }
}

# Puts a gate of KIND on the nearest free spare to the centre of the cells
# it joins (the drivers of its inputs and the registers in NEAR), connects
# its pins and returns its output net, a new one unless OUTPUT is given.
proc gate {kind function inputs near {output ""}} {
  global block free_spares used gate_index
  set tapped {}
  foreach {pin net} $inputs {
    lappend tapped $pin [tap $net]
  }
  set inputs $tapped
  set points {}
  foreach {pin net} $inputs {
    lappend points [centre [net_driver $net]]
  }
  foreach inst $near {
    lappend points [centre $inst]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  if {![dict exists $free_spares $kind] || [llength [dict get $free_spares $kind]] == 0} {
    error "Metal ECO: no free $kind spare left for $function"
  }
  set best ""
  set best_distance Inf
  foreach spare [dict get $free_spares $kind] {
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]

  if {$output eq ""} {
    set output [odb::dbNet_create $block eco_rev2_[incr gate_index]]
  }
  foreach {pin net} $inputs {
    move_pin [$best findITerm $pin] $net
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm $output
    }
  }
  lappend used [list [$best getName] $kind $function [format %.0f [microns $best_distance]]]
  return $output
}

global_route -start_incremental

# LOCK
# The next state of STATUS.LOCK is gated by the value CTRL.ENG_RST takes at
# the same edge, which is the D input of its flop: the flop sits behind the
# host-write clock gate, and its D already holds the old value unless a CTRL
# write arrives. Every load of the old next-state net moves, the status_irq
# register's logic among them.
set lock [register u_reg_file.status_sticky\[1\]]
set soft_reset [register u_reg_file.eng_soft_rst]
set lock_next [pin_net $lock D]
set soft_reset_next [pin_net $soft_reset D]
set loads [lmap iterm [$lock_next getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# The net must feed exactly the LOCK register and one gate of the status_irq
# register's next state, or the change needs more than this patch.
set interrupt_cone {}
set frontier [list [pin_net [register u_reg_file.status_irq] D]]
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach net $frontier {
    set driver [net_driver $net]
    lappend interrupt_cone [$driver getName]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
set load_names [lsort [lmap iterm $loads {[$iterm getInst] getName}]]
if {[llength $loads] != 2 || [lsearch -exact $load_names [$lock getName]] < 0} {
  error "Metal ECO: the LOCK next-state net [$lock_next getName] has the loads $load_names"
}
foreach name $load_names {
  if {$name ne [$lock getName] && [lsearch -exact $interrupt_cone $name] < 0} {
    error "Metal ECO: $name on the LOCK next-state net is not in the status_irq logic"
  }
}

set lock_gated [odb::dbNet_create $block eco_rev2_lock_next]
foreach iterm $loads {
  move_pin $iterm $lock_gated
}
set soft_reset_low [gate inv "NOT ENG_RST next" [list A $soft_reset_next] [list $lock]]
gate and2 "LOCK next AND NOT ENG_RST next" [list A $lock_next B $soft_reset_low] [list $lock] $lock_gated

# The lock-time request toggles where LOCK rises, and synthesis built that
# from the lock event, not from the net above, so the request holds its
# value at an edge that sets ENG_RST.
set lock_request [register u_reg_file.lock_req]
set lock_request_new [gate mux2 "lock-time request held while ENG_RST next" \
  [list A0 [pin_net $lock_request D] A1 [pin_net $lock_request Q] S $soft_reset_next] [list $lock_request]]
move_pin [$lock_request findITerm D] $lock_request_new
puts "Metal ECO: LOCK next state gated, [llength $loads] loads moved"

# ID REVISION
# READ0 = host_req AND NOT host_write AND address 0: a read of the ID. Bit 0
# of the read data's next state is cleared by it and bit 1 set, which turns
# revision 1 into revision 2 and leaves every other read alone.
set request [register u_spi_slave.host_req]
set write [register u_spi_slave.host_write]
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend address [pin_net [register u_spi_slave.host_addr\[$bit\]] Q]
}
set data0 [register u_reg_file.host_rdata\[0\]]
set data1 [register u_reg_file.host_rdata\[1\]]
set near [list $data0 $data1]
# Both of two signals low: a NOR of the two, or where a signal is taken
# inverted for fanout, a mux that passes the inverted one while the other is
# low (its second data input stays on its tie), or an AND of both inverted.
proc both_low {first second function near} {
  lassign [literal $first] first_net first_inverted
  lassign [literal $second] second_net second_inverted
  if {!$first_inverted && !$second_inverted} {
    return [gate nor2 $function [list A $first_net B $second_net] $near]
  } elseif {$first_inverted && $second_inverted} {
    return [gate and2 $function [list A $first_net B $second_net] $near]
  } elseif {$first_inverted} {
    return [gate mux2 $function [list A0 $first_net S $second_net] $near]
  }
  return [gate mux2 $function [list A0 $second_net S $first_net] $near]
}

set zero01 [both_low [lindex $address 0] [lindex $address 1] "address 1:0 zero" $near]
set zero23 [both_low [lindex $address 2] [lindex $address 3] "address 3:2 zero" $near]
set zero45 [both_low [lindex $address 4] [lindex $address 5] "address 5:4 zero" $near]
set zero6 [both_low [lindex $address 6] [pin_net $write Q] "address 6 zero, read" $near]
set low_any [gate nand2 "address 3:0 zero, inverted" [list A $zero01 B $zero23] $near]
set high_any [gate nand2 "address 6:4 zero and read, inverted" [list A $zero45 B $zero6] $near]
set zero [gate nor2 "address 0 read" [list A $low_any B $high_any] $near]
set request_q [pin_net $request Q]
set read0_low [gate nand2 "NOT READ0" [list A $zero B $request_q] $near]

set data0_old [pin_net $data0 D]
set data0_new [gate and2 "read data 0 next AND NOT READ0" [list A $data0_old B $read0_low] [list $data0]]
move_pin [$data0 findITerm D] $data0_new
set data1_old [pin_net $data1 D]
set data1_new [gate a21o "read data 1 next OR READ0" [list A1 $zero A2 $request_q B1 $data1_old] [list $data1]]
move_pin [$data1 findITerm D] $data1_new
puts "Metal ECO: ID revision 2 on the read data bits 0 and 1"

# ROUTING
# Global routing starts incrementally before the edits, so that only the
# changed nets get new guides. Every net whose pins changed loses its wires,
# the tie nets that freed the used spares' inputs among them; the rest keep
# theirs. The detailed router stays on Metal2 to Metal5, so TopMetal1,
# TopMetal2 and their vias are not touched.
set touched [lsort -unique [lmap net $touched {$net getName}]]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
foreach name {clktrunk_pad_net clktrunk_spine_net} {
  foreach guide [[$block findNet $name] getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -droute_end_iter 64 -verbose 1 -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt

# CHECKS
# A diode would be a new cell, so an antenna fault stops the stage.
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  write_db [file rootname $::env(ECO_OUT)]-failed.odb
  error "Metal ECO: [llength $unrouted] changed nets without wires: $unrouted"
}
if {[check_antennas]} {
  write_db [file rootname $::env(ECO_OUT)]-failed.odb
  error "Metal ECO: antenna faults on the rerouted nets"
}

# REPORT
set report [open $::env(ECO_REPORT) w]
puts $report "# spare kind function distance_um"
foreach entry $used {
  puts $report [join $entry "\t"]
}
puts $report "# nets routed again: [llength $touched]"
foreach name $touched {
  puts $report "net\t$name"
}
close $report
write_db $::env(ECO_OUT)
puts "Metal ECO: [llength $used] spares used, [llength $touched] nets routed again"
puts "METAL ECO DONE"
