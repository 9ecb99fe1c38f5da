# ECO ROUTE
# Routes the nets that the ECO repairs changed (listed in ECO_NETS), and any
# signal net with wires above Metal5, and keeps every other wire. Antennas
# are checked and repaired as in the flow's own routing, and the filler cells
# go back in. Environment: ECO_IN, ECO_OUT, ECO_NETS.
source [file join [file dirname [info script]] setup.tcl]

foreach name {ECO_IN ECO_OUT ECO_NETS} {
  if {![info exists ::env($name)]} {
    error "ECO: $name is not set."
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] route.tcl]

set names [split [string trim [read [open $::env(ECO_NETS)]]] \n]

# SIGNALS ABOVE METAL5
# The detailed router of the routing stage may reach TopMetal1, which it needs
# for the trunk's spine. A signal net that it took up there loses its wires
# and is routed again here, where the router stops at Metal5.
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
set lifted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [lmap layer [wire_layers [$net getWire]] {expr {$layer in {TopMetal1 TopMetal2} ? $layer : [continue]}}]]} {
    odb::dbWire_destroy [$net getWire]
    lappend names [$net getName]
    incr lifted
  }
}
puts "ECO: $lifted signal nets above Metal5 routed again"
set names [lsort -unique $names]
# Global routing is redone for the whole design, which takes seconds; the
# detailed router keeps the wires of every net that has them and routes the
# rest along the new guides.
global_route -congestion_iterations 30 -congestion_report_file [file rootname $::env(ECO_OUT)]_congestion.rpt
set unwired [llength [lmap name $names {
  set net [$block findNet $name]
  expr {$net ne "NULL" && [$net getWire] eq "NULL" ? 1 : [continue]}
}]]
puts "ECO: $unwired nets to route again"

# The trunk keeps its wires. Its guides go, since the detailed router stops
# at Metal5 here and refuses a guide above its range; no other net may have
# one.
foreach name {clktrunk_pad_net clktrunk_spine_net} {
  foreach guide [[$block findNet $name] getGuides] {
    odb::dbGuide_destroy $guide
  }
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {TopMetal1 TopMetal2}} {
      error "ECO: net [$net getName] has a guide on [[$guide getLayer] getName]."
    }
  }
}

# The trunk is routed already, so the detailed router stops at Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  write_db [file rootname $::env(ECO_OUT)]-failed.odb
  error "ECO: the design has unrouted nets: [llength $unrouted] without wires ([lrange $unrouted 0 9])."
}
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUT)
puts "ECO ROUTE DONE"
