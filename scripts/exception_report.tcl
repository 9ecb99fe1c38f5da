source flow/setup.tcl

set results build/flow/results/ihp-sg13g2/omegna_acq/base_eco
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/exceptions/$mode.$corner.rpt"}]
set report_script [file normalize [info script]]
set failures 0

file mkdir [file dirname $out_file]
set out [open $out_file w]

proc say {line} {
  puts $line
  puts $::out $line
}

proc fail {line} {
  say "EXCEPTIONS FAIL: $line"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    say "exception_report: FAIL ($::failures)"
  } else {
    say "exception_report: PASS"
  }
  close $::out
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
if {[catch {corner_libraries $corner [list $snapshot_master $psum_master $grid_master]} libraries]} {
  fail "corner '$corner': $libraries"
  finish
}
set inputs [concat [list $odb_file $sdc_file] $libraries]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "input missing: $input"
  }
}
if {$failures} {
  finish
}
say "MODE $mode CORNER $corner"
say "ODB $odb_file"
say "SDC $sdc_file"
say "SPEF [expr {$spef_file ne "" ? $spef_file : "none (placement estimate not used, wires ideal)"}]"

foreach library $libraries {
  read_liberty $library
}
read_db $odb_file
if {$spef_file ne ""} {
  # A flat layout keeps slashes in its names, so the SPEF may name another divider
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
}

# SDC WITH EXCEPTIONS HELD BACK
# Path exceptions are recorded with their file and line and applied only after
# each one's reach has been measured on the unexcepted design. Case analysis
# and disabled arcs take effect at once and are measured by removing them one
# at a time.
set statements {}

proc sdc_site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    set file [dict get $frame file]
    if {[file normalize $file] eq $::report_script} continue
    # build is a link, so its files are named from the link
    set build [file dirname [file normalize build/x]]
    if {[string first $build/ $file] == 0} {
      set file build/[string range $file [string length $build/] end]
    }
    set root [pwd]/
    if {[string first $root $file] == 0} {
      set file [string range $file [string length $root] end]
    }
    return [list $file:[dict get $frame line] [regsub -all {\s+} [string trim [dict get $frame cmd]] { }]]
  }
  return [list "(no file)" ""]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_case_analysis set_disable_timing} {
  rename $command sdc_real_$command
  proc $command {args} [string map [list COMMAND $command] {
    lassign [sdc_site] site text
    lappend ::statements [dict create kind COMMAND site $site text $text args $args]
    if {"COMMAND" in {set_case_analysis set_disable_timing}} {
      uplevel 1 [list sdc_real_COMMAND {*}$args]
    }
  }]
}

set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fail "reading $sdc_file: $message"
  finish
}
set_propagated_clock [all_clocks]

# REGISTERS BY CLOCK
set register_clocks {}
set clock_names {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_names $name
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend register_clocks [get_full_name [$pin instance]] $name
  }
}

proc object_name {object} {
  if {$object in {NULL {}}} {
    return ""
  }
  return [get_full_name $object]
}

proc endpoint_clock {pin} {
  if {![$pin is_top_level_port]} {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $::register_clocks $instance]} {
      return [join [lsort -unique [dict get $::register_clocks $instance]] +]
    }
  }
  return none
}

# PATH ENDS
# One path per endpoint and side, unconstrained ones included, so that an
# endpoint counts wherever a path of the pattern reaches it.
proc path_ends {side pattern} {
  sta::find_timing_paths {*}$pattern -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unconstrained
}

# {endpoints {launch>capture count} {pin count}} over the path ends
proc tally {ends} {
  set pins {}
  set pairs {}
  set kinds {}
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    set launch [object_name [sta::get_property $end startpoint_clock]]
    if {$launch eq ""} {
      set launch none
    }
    set capture [object_name [$end target_clk]]
    if {$capture eq ""} {
      set capture [endpoint_clock $pin]
    }
    if {![dict exists $pins $name]} {
      dict set pins $name 1
      dict incr pairs $launch>$capture
      dict incr kinds [expr {[$pin is_top_level_port] ? "port" : [$pin port_name]}]
    }
  }
  return [list [dict keys $pins] $pairs $kinds]
}

proc timed_endpoints {} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
    dict set found [get_full_name [$end pin]] 1
  }
  return $found
}

proc side_of {statement} {
  set args [dict get $statement args]
  switch [dict get $statement kind] {
    set_max_delay { return max }
    set_min_delay { return min }
  }
  if {"-setup" in $args} {
    return max
  }
  if {"-hold" in $args} {
    return min
  }
  return min_max
}

# The -from, -through and -to words of an exception, as report_checks takes them
proc pattern_of {statement} {
  set args [dict get $statement args]
  set pattern {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}} {
      lappend pattern $word [lindex $args [incr i]]
    }
  }
  return $pattern
}

proc clock_pair_text {pairs} {
  set words {}
  foreach pair [lsort [dict keys $pairs]] {
    lappend words "$pair [dict get $pairs $pair]"
  }
  return [expr {[llength $words] ? [join $words {, }] : "-"}]
}

# BASELINE
set baseline [timed_endpoints]
say "TIMED endpoints without path exceptions: [dict size $baseline]"

# PATH EXCEPTIONS
set excepted {}
set excepted_setup {}
set excepted_hold {}
set exception_sum 0
set path_kinds {set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach statement $statements {
  set kind [dict get $statement kind]
  if {$kind eq "set_clock_groups"} {
    fail "[dict get $statement site]: set_clock_groups is not counted by this report: [dict get $statement text]"
    continue
  }
  if {$kind ni $path_kinds} continue
  set side [side_of $statement]
  if {[catch {tally [path_ends $side [pattern_of $statement]]} result]} {
    fail "[dict get $statement site]: paths of the pattern not found: $result"
    continue
  }
  lassign $result pins pairs kinds
  incr exception_sum [llength $pins]
  foreach pin $pins {
    dict set excepted $pin 1
    if {$side in {max min_max}} {
      dict set excepted_setup $pin 1
    }
    if {$side in {min min_max}} {
      dict set excepted_hold $pin 1
    }
  }
  say [format "EXCEPTION %-34s %-20s %-8s endpoints %6d  clocks %s  pins %s  | %s" \
    [dict get $statement site] $kind $side [llength $pins] [clock_pair_text $pairs] [clock_pair_text $kinds] [dict get $statement text]]
}

# CASE ANALYSIS AND DISABLED ARCS
# Each one is taken away in turn. It disables the endpoints that are timed
# only without it, the graph arcs it holds constant or cuts, and the register
# clock pins that a clock reaches only without it.
proc disabled_arcs {} {
  set count 0
  foreach edge [sta::disabled_edges_sorted] {
    incr count
  }
  return $count
}

proc clocked_registers {} {
  set found {}
  foreach clock [all_clocks] {
    dict set found [get_name $clock] [llength [all_registers -clock $clock -clock_pins]]
  }
  return $found
}

set base_arcs [disabled_arcs]
set base_registers [clocked_registers]
foreach statement $statements {
  set kind [dict get $statement kind]
  if {$kind ni {set_case_analysis set_disable_timing}} continue
  set args [dict get $statement args]
  if {$kind eq "set_case_analysis"} {
    set objects [lindex $args end]
    unset_case_analysis $objects
  } else {
    unset_disable_timing {*}$args
  }
  set without [timed_endpoints]
  set arcs [expr {$base_arcs - [disabled_arcs]}]
  set clock_words {}
  dict for {name count} [clocked_registers] {
    set before [expr {[dict exists $base_registers $name] ? [dict get $base_registers $name] : 0}]
    if {$count != $before} {
      lappend clock_words "$name [expr {$count - $before}] clock pins"
    }
  }
  if {$kind eq "set_case_analysis"} {
    sdc_real_set_case_analysis {*}$args
  } else {
    sdc_real_set_disable_timing {*}$args
  }
  set lost 0
  dict for {pin value} $without {
    if {![dict exists $baseline $pin]} {
      incr lost
      dict set excepted $pin 1
    }
  }
  say [format "EXCEPTION %-34s %-20s %-8s endpoints %6d  clocks %s  arcs %d  | %s" \
    [dict get $statement site] $kind - $lost [expr {[llength $clock_words] ? [join $clock_words {, }] : "-"}] $arcs [dict get $statement text]]
}

# CORE_CLK REGISTER PATHS
# In the functional mode no exception may reach a path that core_clk both
# launches and captures between two registers. The pattern of each exception
# is cut down to core_clk register clock and data pins, so a worse path from
# elsewhere to the same endpoint cannot hide one.
proc core_pins {objects role} {
  set found {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock {
        if {[get_name $object] eq "core_clk"} {
          set found [concat $found [dict keys [set ::core_${role}_names]]]
        }
      }
      Instance {
        foreach pin [get_pins -of_objects $object] {
          if {[dict exists [set ::core_${role}_names] [get_full_name $pin]]} {
            lappend found [get_full_name $pin]
          }
        }
      }
      Pin {
        set name [get_full_name $object]
        if {[dict exists [set ::core_${role}_names] $name]} {
          lappend found $name
        } elseif {$role eq "clock"} {
          foreach pin [get_pins -of_objects [$object instance]] {
            if {[dict exists $::core_clock_names [get_full_name $pin]]} {
              lappend found [get_full_name $pin]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

if {$mode eq "func"} {
  if {"core_clk" ni $clock_names} {
    fail "no clock core_clk in $sdc_file"
    finish
  }
  set core_clock [all_registers -clock core_clk -clock_pins]
  set core_data [all_registers -clock core_clk -data_pins]
  set core_clock_names {}
  foreach pin $core_clock {
    dict set core_clock_names [get_full_name $pin] $pin
  }
  set core_data_names {}
  foreach pin $core_data {
    dict set core_data_names [get_full_name $pin] $pin
  }
  say "CORE_CLK registers: [llength $core_clock] clock pins, [llength $core_data] data pins"
  set reached 0
  set reached_paths {}
  foreach statement $statements {
    if {[dict get $statement kind] ni $path_kinds} continue
    set pattern [pattern_of $statement]
    set froms {}
    set tos {}
    set throughs {}
    foreach {word value} $pattern {
      switch -glob -- $word {
        *from { set froms [concat $froms $value] }
        *to { set tos [concat $tos $value] }
        default { lappend throughs $word $value }
      }
    }
    set from_pins [expr {[llength $froms] ? [core_pins $froms clock] : [dict keys $core_clock_names]}]
    set to_pins [expr {[llength $tos] ? [core_pins $tos data] : [dict keys $core_data_names]}]
    if {![llength $from_pins] || ![llength $to_pins]} continue
    set from_objects [lmap name $from_pins { dict get $core_clock_names $name }]
    set to_objects [lmap name $to_pins { dict get $core_data_names $name }]
    set ends [path_ends [side_of $statement] [concat [list -from $from_objects] $throughs [list -to $to_objects]]]
    foreach end $ends {
      set launch [object_name [sta::get_property $end startpoint_clock]]
      set start [sta::get_property $end startpoint]
      if {$launch ne "core_clk" || [$start is_top_level_port]} continue
      # A setup and a hold end of one path count once
      set path "[dict get $statement site] [get_full_name $start] [get_full_name [$end pin]]"
      if {[dict exists $reached_paths $path]} continue
      dict set reached_paths $path 1
      incr reached
      if {$reached <= 20} {
        fail "[dict get $statement site] reaches the core_clk register path [get_full_name $start] -> [get_full_name [$end pin]]: [dict get $statement text]"
      }
    }
  }
  if {$reached > 20} {
    fail "[expr {$reached - 20}] more core_clk register paths under exceptions"
  }
  say "CORE_CLK register paths under an exception: $reached"
}

# APPLIED
foreach statement $statements {
  if {[dict get $statement kind] in $path_kinds} {
    sdc_real_[dict get $statement kind] {*}[dict get $statement args]
  }
}
set applied [timed_endpoints]
say "TIMED endpoints with every exception: [dict size $applied]"
say "EXCEPTED endpoints (reached by any exception, or timed only without a case or disabled arc): [dict size $excepted]"
say "EXCEPTED by path exceptions: setup [dict size $excepted_setup], hold [dict size $excepted_hold], together [expr {[dict size $excepted_setup] + [dict size $excepted_hold]}]"
say "EXCEPTION endpoints summed over path exceptions: $exception_sum"

finish
