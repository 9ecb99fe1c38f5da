proc fail {message} {
  puts "SRAM_CLOCK_MERGE FAIL: $message"
  exit 1
}

# DATA FILES
# One file a mode and corner from scripts/sram_clock_table.tcl, each complete
# only with its end line.
foreach name {IN TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input missing: $name is not set"
  }
}
set in_dir $::env(IN)
set table_file $::env(TABLE)
set modes {func scan_capture}
set corners {slow fast}

foreach mode $modes {
  foreach corner $corners {
    set data_file [file join $in_dir sram_clock_${mode}_$corner.tsv]
    if {![file isfile $data_file]} {
      fail "input missing: $data_file"
    }
    set channel [open $data_file]
    set complete 0
    set columns {}
    set rows {}
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        input {dict lappend inputs($corner) [lindex $fields 1] [lindex $fields 2]}
        setting {set setting([lindex $fields 1]) [lindex $fields 2]}
        columns {set columns [lrange $fields 1 end]}
        row {lappend rows [lrange $fields 1 end]}
        end {set complete [expr {[lindex $fields 1] == [llength $rows]}]}
        default {fail "$data_file: unparsed line: $line"}
      }
    }
    close $channel
    if {!$complete || ![llength $rows]} {
      fail "$data_file is incomplete (the session failed or was cut off)"
    }
    foreach row $rows {
      set entry {}
      foreach column $columns value $row {
        dict set entry $column $value
      }
      dict set data $mode $corner [dict get $entry pin] $entry
    }
  }
}

set pins [lsort [dict keys [dict get $data func slow]]]
foreach mode $modes {
  foreach corner $corners {
    if {[lsort [dict keys [dict get $data $mode $corner]]] ne $pins} {
      fail "the SRAM clock pins of $mode $corner differ from those of func slow"
    }
  }
}
set odb_file [lindex [dict get $inputs(slow) odb] 0]
foreach corner $corners {
  foreach value [dict get $inputs($corner) odb] {
    if {$value ne $odb_file} {
      fail "the data files come from different databases ($odb_file, $value)"
    }
  }
}

proc field {mode corner pin column} {
  return [dict get $::data $mode $corner $pin $column]
}

# Extreme of a column over every pin of some modes at one corner, as {value pin}
proc extreme {function modes corner column} {
  set found {}
  foreach mode $modes {
    foreach pin $::pins {
      set value [field $mode $corner $pin $column]
      if {$value eq "-"} {
        continue
      }
      if {![llength $found] || [tcl::mathfunc::$function $value [lindex $found 0]] != [lindex $found 0]} {
        set found [list $value $pin]
      }
    }
  }
  return $found
}

# Lead of an SRAM clock pin over the mean clock arrival at its launching flops
proc lead {mode corner pin} {
  return [format %.3f [expr {[field $mode $corner $pin launch_mean] - [field $mode $corner $pin arrival]}]]
}

proc lead_range {mode corner} {
  set leads [lmap pin $::pins {lead $mode $corner $pin}]
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

proc simple_table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format %%-%ds $width}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# FIGURES FOR THE TEXT
foreach corner $corners {
  lassign [extreme max $modes $corner data_hold_time] data_hold($corner) data_hold_pin($corner)
  lassign [extreme min $modes $corner launch_hold] input_hold($corner) input_hold_pin($corner)
  lassign [extreme min $modes $corner launch_setup] input_setup($corner) input_setup_pin($corner)
  lassign [extreme min $modes $corner read_setup] read_setup($corner) read_setup_pin($corner)
  lassign [extreme min $modes $corner read_hold] read_hold($corner) read_hold_pin($corner)
  lassign [lead_range func $corner] lead_min($corner) lead_max($corner)
}
set offset $setting(sram_clock_offset)
set spef_slow [file tail [lindex [dict get $inputs(slow) spef] 0]]
set spef_fast [file tail [lindex [dict get $inputs(fast) spef] 0]]
set scan_clocks {}
foreach pin $pins {
  if {[field func slow $pin clock] ne [field scan_capture slow $pin clock]} {
    lappend scan_clocks $pin
  }
}

# DOCUMENT
proc paragraph {args} {
  set lines {}
  set line ""
  foreach word [split [join $args " "] " "] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n"
}

proc relative {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

set text {}
lappend text "SRAM clock arrivals" [string repeat = 19] ""
lappend text ".. Generated by scripts/sram_clock_table.tcl and scripts/sram_clock_merge.tcl." ""
lappend text [paragraph \
  "The six SRAMs have [llength $pins] clock pins, since each snapshot buffer has a write port (A) on adc_clk" \
  "and a read port (B) on core_clk. This table is generated by scripts/sram_clock_table.tcl, which times" \
  "one mode at one corner a session with that corner's libraries and the mode's constraints, 5% derates" \
  "included, and by scripts/sram_clock_merge.tcl. It was generated from the database" \
  "[relative $odb_file] with the parasitics [relative [lindex [dict get $inputs(slow) spef] 0]] and" \
  "[relative [lindex [dict get $inputs(fast) spef] 0]]. Times are in ns. An arrival is the latest arrival of" \
  "the clock's active edge at a pin, measured from the clock's edge at its pad."]

lappend text "Early SRAM branches" [string repeat - 19] ""
lappend text [paragraph \
  "Each SRAM clock pin hangs on a branch of its own, which is scheduled ${offset} ns ahead of the mean flop" \
  "arrival of its clock at the slow corner (sram_clock_offset in flow/setup.tcl). The offset is sized from" \
  "the data and bit-mask hold time of the SRAMs, which is larger than their address hold time. The flops" \
  "that launch those pins change their outputs a clock-to-output delay after their own clock edge, so the SRAM" \
  "must sample earlier by about its hold time less that delay. In this layout the largest data and bit-mask" \
  "hold time is $data_hold(slow) ns at slow (at $data_hold_pin(slow)) and $data_hold(fast) ns at fast."]
lappend text [paragraph \
  "In func mode the SRAM clock pins lead the mean arrival at their own launching flops by $lead_min(slow)" \
  "to $lead_max(slow) ns at slow and by $lead_min(fast) to $lead_max(fast) ns at fast, where every delay of" \
  "the tree shrinks. Over both modes the worst hold slack into an SRAM input is $input_hold(slow) ns at slow" \
  "($input_hold_pin(slow)) and $input_hold(fast) ns at fast ($input_hold_pin(fast)). The early clock is" \
  "paid for in read time. The worst setup slack of the read data is $read_setup(slow) ns at slow" \
  "($read_setup_pin(slow)), against $input_setup(slow) ns for the worst path into an SRAM input. The worst" \
  "hold slack of the read data is $read_hold(fast) ns at fast."]
if {[llength $scan_clocks]} {
  lappend text [paragraph \
    "In scan_capture mode the test clock muxes put [join $scan_clocks { and }] on core_clk, so those rows have" \
    "core_clk arrivals and core_clk launching flops. Every other pin has the same clock in both modes."]
}
lappend text [paragraph \
  "Note that the kit ships the fast SRAM models only at 1.32 V and -55 C, while the standard cells and the" \
  "pads are timed at 1.32 V and -40 C. The fast figures of the SRAMs (read delay, setup and hold times)" \
  "are therefore taken 15 degrees colder than the rest of the corner."]

lappend text "Clock pins" [string repeat - 10] ""
set rows {}
foreach pin $pins {
  set row [list $pin [field func slow $pin clock] [field scan_capture slow $pin clock]]
  foreach mode $modes {
    foreach corner $corners {
      lappend row [field $mode $corner $pin arrival]
    }
  }
  lappend rows $row
}
lappend text [simple_table {{SRAM clock pin} {func clock} {scan clock} {func slow} {func fast} {scan slow} {scan fast}} $rows] ""

lappend text "Launching and capturing flops" [string repeat - 29] ""
lappend text [paragraph \
  "Launch counts the flops on the pin's clock whose outputs reach its address, data, bit-mask and enable" \
  "pins, and capture those that its read data reaches. SRAM is the arrival at the SRAM clock pin. A write-only port has no capture set. Earliest and latest" \
  "are the extremes of the flops' clock arrivals, and lead is their mean less the SRAM arrival. Input" \
  "slacks are the worst of the paths into the SRAM pins, read slacks the worst of the paths from its" \
  "clock pin through the read data. Data hold is the largest hold time of the data and bit-mask pins."]
set header {{SRAM clock pin} SRAM Launch Earliest Latest Lead Capture Earliest Latest {In setup} {In hold} {Read setup} {Read hold} {Data hold}}
foreach mode $modes {
  foreach corner $corners {
    set title "$mode, $corner"
    lappend text $title [string repeat ~ [string length $title]] ""
    set rows {}
    foreach pin $pins {
      set row [list $pin [field $mode $corner $pin arrival]]
      foreach column {launch launch_earliest launch_latest} {
        lappend row [field $mode $corner $pin $column]
      }
      lappend row [lead $mode $corner $pin]
      foreach column {capture capture_earliest capture_latest launch_setup launch_hold read_setup read_hold data_hold_time} {
        lappend row [field $mode $corner $pin $column]
      }
      lappend rows $row
    }
    lappend text [simple_table $header $rows] ""
  }
}

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts -nonewline $channel [join $text \n]
close $channel
puts "SRAM_CLOCK_MERGE PASS: [llength $pins] SRAM clock pins, [llength $modes] modes, [llength $corners] corners, written to $table_file"
