set results build/flow/results/ihp-sg13g2/omegna_acq/base
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 3.5}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.6}]
set clock_name core_clk

# LIBERTY
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_corner slow_1p08V_125C
  }
  fast {
    set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "CLOCK_CHECKS FAIL: unknown corner '$corner' (slow or fast)"
    exit 1
  }
}
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

foreach input [concat [list $odb_file $sdc_file] $libraries [expr {$spef_file ne "" ? [list $spef_file] : {}}]] {
  if {![file exists $input]} {
    puts "CLOCK_CHECKS FAIL: input missing: $input"
    exit 1
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file

# CLOCK TREE PRESENT
# Clock tree synthesis names its buffers clkbuf_*. Placement may already have
# buffered the clock net, which is no tree to judge.
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  puts "CLOCK_CHECKS FAIL: input missing: [file tail $odb_file] has no clock tree (clock tree synthesis has not run)"
  exit 1
}

# CONSTRAINTS
# Transition limits on clock paths are recorded as the SDC sets them, since
# the timer keeps no query for them.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    lappend ::clock_path_limits [lindex $words 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef_file ne ""} {
  # A flat layout keeps slashes in its names, so the SPEF may name another divider
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
  set parasitics "extracted ([file tail $spef_file])"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
sta::worst_slack_cmd max

# Latest arrival of a rising edge at a pin, from the clock's own edge, in ns
proc latency {pin clock_name} {
  set clock [sta::find_clock $clock_name]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark] || $name ne $clock_name} {
      continue
    }
    set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return [expr {$found eq "" ? "" : [sta::time_sta_ui $found]}]
}

# SINKS
# Integrated clock gates pass the clock on and are not sinks. Lockup latches
# count for insertion, flops alone for skew.
if {[sta::find_clock $clock_name] eq "NULL"} {
  puts "CLOCK_CHECKS FAIL: $sdc_file creates no clock $clock_name"
  exit 1
}
set sinks [dict create flop {} latch {} sram {}]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell_name [get_property [$pin instance] ref_name]
  if {[regexp {^sg13g2_s?lgcp} $cell_name]} {
    continue
  }
  set kind [expr {[regexp {^RM_IHPSG13} $cell_name] ? "sram" : ([regexp {^sg13g2_dl} $cell_name] ? "latch" : "flop")}]
  set time [latency $pin $clock_name]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  dict lappend sinks $kind [list $time [get_full_name $pin]]
}

# INSERTION AND SKEW
# Both come from the late arrivals with the SDC's derates, so the skew is the
# spread of the flops' late arrivals at this corner.
puts "Clock checks of [file tail $odb_file], mode $mode, corner $corner, $clock_name"
puts "  parasitics $parasitics"
puts [format "  %-8s %6s %12s %12s" sinks count "min (ns)" "max (ns)"]
set all_sinks {}
foreach kind {flop latch sram} {
  set entries [lsort -real -index 0 [dict get $sinks $kind]]
  set all_sinks [concat $all_sinks $entries]
  if {[llength $entries]} {
    puts [format "  %-8s %6d %12.3f %12.3f" $kind [llength $entries] [lindex $entries 0 0] [lindex $entries end 0]]
  } else {
    puts [format "  %-8s %6d %12s %12s" $kind 0 - -]
  }
}
puts "  ($unclocked register clock pins not reached by $clock_name in this mode)"

set failures 0
set flops [lsort -real -index 0 [dict get $sinks flop]]
if {![llength $flops]} {
  puts "  FAIL: $clock_name reaches no flop"
  incr failures
} else {
  set all_sinks [lsort -real -index 0 $all_sinks]
  lassign [lindex $all_sinks end] insertion insertion_pin
  set skew [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]
  set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
  puts [format "  %-4s insertion %.3f ns at %s, limit %.2f ns" $verdict $insertion $insertion_pin $insertion_limit]
  if {$verdict ne "pass"} {
    incr failures
  }
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "  %-4s skew %.3f ns (spread of late arrivals) over %d flops, from %s to %s, limit %.2f ns" $verdict $skew [llength $flops] \
    [lindex $flops 0 1] [lindex $flops end 1] $skew_limit]
  if {$verdict ne "pass"} {
    incr failures
  }
}

# CLOCK SLEW
# Every pin on a clock net, from the pad through buffers, gates and muxes to
# the sink clock pins, against the tightest -clock_path limit of the SDC.
if {![llength $clock_path_limits]} {
  puts "  n/a  clock slew: the SDC sets no set_max_transition -clock_path"
} else {
  set slew_limit [tcl::mathfunc::min {*}$clock_path_limits]
  set checked 0
  set over {}
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  set verdict [expr {[llength $over] == 0 ? "pass" : "FAIL"}]
  puts [format "  %-4s clock slew %.3f ns at %s over %d clock pins, limit %.3f ns, %d over" $verdict $worst $worst_pin \
    $checked $slew_limit [llength $over]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "         %.3f ns  %s" {*}$entry]
  }
  if {$verdict ne "pass"} {
    incr failures
  }
}

# CLOCK GATES
# The enable of every integrated clock gate against the gate's own clock pin.
# In the test modes the test enable holds every gate open, so the enable may
# be untimed there.
set gates 0
foreach inst [get_cells -hierarchical *] {
  if {![regexp {^sg13g2_s?lgcp} [get_property $inst ref_name]]} {
    continue
  }
  incr gates
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
  }
  lassign $slacks setup hold
  if {$setup eq "" || $hold eq ""} {
    set verdict [expr {$mode eq "func" ? "FAIL" : "n/a"}]
    puts [format "  %-4s gate %s: enable not timed" $verdict [get_full_name $inst]]
  } else {
    set verdict [expr {$setup >= 0 && $hold >= 0 ? "pass" : "FAIL"}]
    puts [format "  %-4s gate %s: setup slack %.3f ns, hold slack %.3f ns" $verdict [get_full_name $inst] $setup $hold]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {$gates == 0} {
  puts "  FAIL: no clock gate found"
  incr failures
}

# VERDICT
if {$failures} {
  puts "CLOCK_CHECKS FAIL: $mode $corner, checks missed: $failures"
  exit 1
}
puts "CLOCK_CHECKS PASS: $mode $corner"
