source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "SRAM_CLOCK_TABLE FAIL: $message"
  exit 1
}

# INPUTS
# One mode and one corner a session, because with several corners loaded the
# timer mixes the corners' latencies of the generated clocks.
foreach name {ODB SPEF MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input missing: $name is not set"
  }
}
set odb_file $::env(ODB)
set spef_file $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
if {$mode ni {func scan_capture}} {
  fail "unknown mode '$mode' (func or scan_capture)"
}
if {$corner ni {slow fast}} {
  fail "unknown corner '$corner' (slow or fast)"
}
set data_file [file join $out_dir sram_clock_${mode}_$corner.tsv]
file delete $data_file
set sdc_file constraints/$mode.sdc
set srams [list $snapshot_master $psum_master $grid_master]
set libraries [corner_libraries $corner $srams]
foreach input [concat [list $odb_file $spef_file $sdc_file] $libraries] {
  if {![file isfile $input]} {
    fail "input missing: $input"
  }
}

# DESIGN AND CONSTRAINTS
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  fail "input missing: [file tail $odb_file] has no clock tree (clock tree synthesis has not run)"
}

# A flat layout keeps slashes in its names, so the SPEF may name another divider
if {[catch {exec grep -m1 {^\*DIVIDER} $spef_file} divider]} {
  fail "[file tail $spef_file] has no *DIVIDER line"
}
sta::set_path_divider [lindex $divider 1]
read_spef $spef_file
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::worst_slack_cmd max

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Latest arrival of the clock's edge at a pin that rises there, in seconds,
# as {clock time}, or empty where no propagated clock arrives
proc clock_arrival {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock_name mark]} {
      continue
    }
    set edge [[sta::find_clock $clock_name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [expr {[$path arrival] - $edge}]
    if {![llength $found] || $time > [lindex $found 1]} {
      set found [list $clock_name $time]
    }
  }
  $paths finish
  return $found
}

# Clock pins of the standard-cell registers among the instances of some pins
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# Arrivals of one clock at register clock pins, and the count of those that
# another clock reaches
proc register_arrivals {clock_pins clock_name} {
  set times {}
  set other 0
  foreach pin $clock_pins {
    set found [clock_arrival $pin]
    if {[lindex $found 0] eq $clock_name} {
      lappend times [lindex $found 1]
    } else {
      incr other
    }
  }
  return [list $times $other]
}

# Worst slack of a search as {slack startpoint endpoint}, read at once
# because the next search frees the path ends of this one
proc worst_path {args} {
  set worst {- - -}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  if {[lindex $worst 0] ne "-"} {
    lset worst 0 [ns [lindex $worst 0]]
  }
  return $worst
}

# Largest hold time that a group of pins asks of its launch
proc largest_hold_time {pins} {
  set times {}
  foreach end [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] -endpoint_path_count 1] {
    lappend times [$end margin]
  }
  if {![llength $times]} {
    return -
  }
  return [ns [tcl::mathfunc::max {*}$times]]
}

# SRAM PORTS
set ports {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni $srams} {
    continue
  }
  foreach port {A B} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/${port}_CLK]
    if {[llength $clock_pin]} {
      lappend ports [list [get_full_name $clock_pin] $inst $port $clock_pin]
    }
  }
}
if {![llength $ports]} {
  fail "no clock pin of [join $srams {, }] in [file tail $odb_file]"
}

set columns {pin clock arrival slew launch launch_earliest launch_latest launch_mean other_launch
  capture capture_earliest capture_latest launch_setup launch_setup_from launch_setup_to
  launch_hold launch_hold_from launch_hold_to read_setup read_setup_to read_hold read_hold_to
  data_hold_time}
set rows {}
set failures {}
foreach entry [lsort -index 0 $ports] {
  lassign $entry name inst port clock_pin
  set arrival [clock_arrival $clock_pin]
  if {![llength $arrival]} {
    lappend failures "$name has no propagated clock in $mode at $corner"
    continue
  }
  lassign $arrival clock_name pin_time

  # Address, data, bit-mask and enable pins that are not tied, and whether the
  # port reads and writes at all in this mode
  set input_pins {}
  set data_pins {}
  set logic {}
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {![regexp "/${port}_(ADDR|DIN|BM|MEN|WEN|REN)(\\\[|$)" [get_full_name $pin] -> kind]} {
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    dict lappend logic $kind $value
    if {$value in {0 1}} {
      continue
    }
    lappend input_pins $pin
    if {$kind in {DIN BM}} {
      lappend data_pins $pin
    }
  }
  set reads [expr {[dict exists $logic REN] && [dict get $logic REN] ne "0"}]
  set read_pins {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[regexp "/${port}_DOUT\\\[" [get_full_name $pin]]} {
      lappend read_pins $pin
    }
  }

  # Launching and capturing registers
  set launch_pins {}
  if {[llength $input_pins]} {
    set launch_pins [register_clock_pins [get_fanin -to $input_pins -startpoints_only -flat -trace_arcs enabled]]
  }
  lassign [register_arrivals $launch_pins $clock_name] launch_times other_launch
  if {![llength $launch_times]} {
    lappend failures "no $clock_name register launches the inputs of $name in $mode at $corner"
    continue
  }
  set capture_times {}
  if {$reads} {
    set capture_pins [register_clock_pins [get_fanout -from $read_pins -endpoints_only -flat -trace_arcs enabled]]
    set capture_times [lindex [register_arrivals $capture_pins $clock_name] 0]
    if {![llength $capture_times]} {
      lappend failures "$name reads, but no $clock_name register captures its read data in $mode at $corner"
      continue
    }
  }

  # Worst paths into the port and out of its read data
  set launch_setup [worst_path -to $input_pins -path_delay max]
  set launch_hold [worst_path -to $input_pins -path_delay min]
  set read_fields {- - - -}
  if {$reads} {
    set read_fields [concat [lreplace [worst_path -from $clock_pin -path_delay max] 1 1] \
      [lreplace [worst_path -from $clock_pin -path_delay min] 1 1]]
  }
  set hold_time -
  if {[llength $data_pins]} {
    set hold_time [largest_hold_time $data_pins]
  }

  set launch_mean [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
  set capture_span {- -}
  if {[llength $capture_times]} {
    set capture_span [list [ns [tcl::mathfunc::min {*}$capture_times]] [ns [tcl::mathfunc::max {*}$capture_times]]]
  }
  lappend rows [list $name $clock_name [ns $pin_time] [format %.3f [get_property $clock_pin slew_max]] \
    [llength $launch_times] [ns [tcl::mathfunc::min {*}$launch_times]] [ns [tcl::mathfunc::max {*}$launch_times]] \
    [ns $launch_mean] $other_launch [expr {$reads ? [llength $capture_times] : "-"}] {*}$capture_span \
    {*}$launch_setup {*}$launch_hold {*}$read_fields $hold_time]
}

# DATA FILE
# The end line marks a complete file for the merge.
file mkdir $out_dir
set out [open $data_file w]
puts $out [join [list input odb $odb_file] \t]
puts $out [join [list input spef $spef_file] \t]
puts $out [join [list input sdc $sdc_file] \t]
foreach library $libraries {
  puts $out [join [list input liberty $library] \t]
}
puts $out [join [list setting mode $mode] \t]
puts $out [join [list setting corner $corner] \t]
puts $out [join [list setting sram_clock_offset $sram_clock_offset] \t]
puts $out [join [concat columns $columns] \t]
foreach row $rows {
  puts $out [join [concat row $row] \t]
}
if {![llength $failures]} {
  puts $out [join [list end [llength $rows]] \t]
}
close $out

puts "SRAM clock arrivals of [file tail $odb_file], mode $mode, corner $corner, [file tail $spef_file]"
puts [format "  %-40s %-8s %7s %6s %7s %7s %7s %7s %7s %7s" pin clock arrival launch earliest latest capture setup hold "data hold"]
foreach row $rows {
  lassign $row name clock_name arrival slew launch earliest latest mean other capture
  puts [format "  %-40s %-8s %7s %6s %7s %7s %7s %7s %7s %7s" $name $clock_name $arrival $launch $earliest $latest \
    $capture [lindex $row 12] [lindex $row 15] [lindex $row end]]
}
puts "  written to $data_file"

# VERDICT
foreach failure $failures {
  puts "  FAIL: $failure"
}
if {[llength $failures]} {
  fail "$mode $corner: [llength $failures] of [llength $ports] SRAM clock pins incomplete"
}
puts "SRAM_CLOCK_TABLE PASS: $mode $corner, [llength $rows] SRAM clock pins"
