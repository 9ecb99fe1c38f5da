# ECO CHECK
# One mode's slew and capacitance after an ECO route, on parasitics extracted
# from the routed wires at both sign-off corners' RC. The wires that the ECO
# route lays add coupling to nets that no repair changed (in the second
# closure run of run 08 a hold delay cell's net to a snapshot SRAM data pin
# kept its 391 um of wire, but its capacitance grew from 0.04 to 0.07 pF and
# its slew from 0.42 to 0.62 ns against 0.595), so the stage judges its own
# result and another round of repair follows while any
# pin is over its limit or any setup or hold slack is negative. Pins of pad
# cells face the board and are left out, as the repair leaves them. Prints ECO CHECK <mode> <count>, then
# ECO CHECK DONE <mode>. Environment: as flow/eco_session.tcl.
source [file join [file dirname [info script]] eco_session.tcl]

set over 0
foreach kind {slew capacitance} {
  foreach entry [check_listing $kind 1] {
    lassign $entry pin limit value
    set iterm [listed_iterm $pin]
    if {$iterm ne {} && [[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    puts "ECO CHECK over $kind $pin $value against $limit"
    incr over
  }
}
# Timing too: the router's new wires may lengthen a hold path. The slack
# comes in seconds and is printed in ns.
foreach min_max {max min} {
  set slack [sta::worst_slack_cmd $min_max]
  puts "ECO CHECK worst $min_max slack [sta::format_time $slack 4] ns"
  if {$slack < 0} {
    puts "ECO CHECK over timing $min_max slack [sta::format_time $slack 4] ns"
    incr over
  }
}
puts "ECO CHECK $mode $over"
puts "ECO CHECK DONE $mode"
