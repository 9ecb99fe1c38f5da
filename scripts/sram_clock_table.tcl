set results build/flow/results/ihp-sg13g2/omegna_acq/base
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set table_file [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "build/owncheck/sram_clock_table.rst"}]
set spef(slow) [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef(fast) [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]

# LIBERTY
# Both corners are loaded in one session so that every row holds both.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set libraries(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libraries(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $srams {
  lappend libraries(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend libraries(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

set inputs [concat [list $odb_file $sdc_file] $libraries(slow) $libraries(fast)]
foreach corner {slow fast} {
  if {$spef($corner) ne ""} {
    lappend inputs $spef($corner)
  }
}
foreach input $inputs {
  if {![file exists $input]} {
    puts "SRAM_CLOCK_TABLE FAIL: input missing: $input"
    exit 1
  }
}
if {($spef(slow) eq "") != ($spef(fast) eq "")} {
  puts "SRAM_CLOCK_TABLE FAIL: give SPEF_SLOW and SPEF_FAST together"
  exit 1
}

define_corners slow fast
foreach corner {slow fast} {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
read_db $odb_file
set block [ord::get_db_block]

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers == 0} {
  puts "SRAM_CLOCK_TABLE FAIL: input missing: [file tail $odb_file] has no clock tree (clock tree synthesis has not run)"
  exit 1
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef(slow) ne ""} {
  # A flat layout keeps slashes in its names, so the SPEF may name another divider
  foreach corner {slow fast} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef($corner)] 1]
    read_spef -corner $corner $spef($corner)
  }
  sta::set_path_divider /
  set parasitics "extracted ([file tail $spef(slow)], [file tail $spef(fast)])"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
sta::worst_slack_cmd max

# Latest clock arrival of a rising edge at a pin, from the clock's own edge,
# in ns, as {corner {clock time}}
proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock_name mark]} {
      continue
    }
    set edge [[sta::find_clock $clock_name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    if {![dict exists $found $corner] || $time > [lindex [dict get $found $corner] 1]} {
      dict set found $corner [list $clock_name $time]
    }
  }
  $paths finish
  return $found
}

# Clock pins of the registers among a list of pins, without the SRAMs themselves
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[regexp {^RM_IHPSG13} [get_property $inst ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# Arrivals of one clock at a list of pins, at one corner
proc times {pins corner clock_name} {
  set times {}
  foreach pin $pins {
    set found [arrivals $pin]
    if {[dict exists $found $corner] && [lindex [dict get $found $corner] 0] eq $clock_name} {
      lappend times [lindex [dict get $found $corner] 1]
    }
  }
  return $times
}

proc span {times} {
  if {![llength $times]} {
    return {- -}
  }
  return [list [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f [tcl::mathfunc::max {*}$times]]]
}

# SRAM PORTS
# Each clock pin with the input pins that it samples and the outputs it drives.
set ports {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master ni $srams} {
    continue
  }
  foreach port {A B} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/${port}_CLK]
    if {![llength $clock_pin]} {
      continue
    }
    set launch_pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {[regexp "/${port}_(ADDR|DIN|BM|MEN|WEN|REN)(\\\[|$)" [get_full_name $pin]]} {
        lappend launch_pins $pin
      }
    }
    set read_pins [get_pins -quiet -of_objects $inst -filter "direction==output"]
    set read_pins [lmap pin $read_pins {expr {[regexp "/${port}_DOUT" [get_full_name $pin]] ? $pin : [continue]}}]
    set launch [register_clock_pins [get_fanin -to $launch_pins -startpoints_only -flat]]
    set capture {}
    if {[llength $read_pins]} {
      set capture [register_clock_pins [get_fanout -from $read_pins -endpoints_only -flat]]
    }
    lappend ports [list [get_full_name $clock_pin] $clock_pin $launch $capture]
  }
}

# TABLE
set failures 0
set rows {}
foreach entry [lsort -index 0 $ports] {
  lassign $entry name clock_pin launch capture
  set found [arrivals $clock_pin]
  foreach corner {slow fast} {
    if {![dict exists $found $corner]} {
      puts "  FAIL: $name has no propagated clock at the $corner corner"
      incr failures
      lappend rows [list $name $corner - - - - - - - - -]
      continue
    }
    lassign [dict get $found $corner] clock_name time
    set launch_times [times $launch $corner $clock_name]
    set capture_times [times $capture $corner $clock_name]
    set flop_times [concat $launch_times $capture_times]
    set offset -
    if {[llength $flop_times]} {
      set offset [format %+.3f [expr {$time - [tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]]
    }
    lappend rows [list $name $corner $clock_name [format %.3f $time] $offset \
      [llength $launch_times] {*}[span $launch_times] [llength $capture_times] {*}[span $capture_times]]
    if {![llength $launch_times]} {
      puts "  FAIL: no $clock_name register launches the inputs of $name at the $corner corner"
      incr failures
    }
  }
}
if {![llength $ports]} {
  puts "  FAIL: no SRAM clock pin found"
  incr failures
}

set header {{SRAM clock pin} Corner Clock SRAM Offset Launch {Launch min} {Launch max} Capture {Capture min} {Capture max}}
set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
set format [join [lmap width $widths {format "%%-%ds" $width}] " "]

file mkdir [file dirname $table_file]
set out [open $table_file w]
puts $out "SRAM clock arrivals"
puts $out "==================="
puts $out ""
puts $out "Latest rising-edge arrival from the clock pad, in ns, in mode $mode, with parasitics $parasitics."
puts $out "Launch counts the registers on the same clock whose outputs reach the port's address, data, mask"
puts $out "and enable pins, Capture those that its read data reaches. Offset is the SRAM arrival less the mean"
puts $out "arrival at those registers, so a negative offset is an SRAM clocked early."
puts $out ""
puts $out $rule
puts $out [format $format {*}$header]
puts $out $rule
foreach row $rows {
  puts $out [string trimright [format $format {*}$row]]
}
puts $out $rule
close $out

puts "SRAM clock table of [file tail $odb_file], mode $mode, parasitics $parasitics"
puts [format "  $format" {*}$header]
foreach row $rows {
  puts [format "  $format" {*}$row]
}
puts "  written to $table_file"

# VERDICT
if {$failures} {
  puts "SRAM_CLOCK_TABLE FAIL: $failures rows incomplete"
  exit 1
}
puts "SRAM_CLOCK_TABLE PASS: [llength $ports] SRAM clock pins at both corners"
