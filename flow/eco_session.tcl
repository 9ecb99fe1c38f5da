# ECO SESSION
# What the ECO repair (flow/eco_repair.tcl) and the ECO check
# (flow/eco_check.tcl) share: one mode's timing of a routed database at both
# sign-off corners, on parasitics that flow/eco_extract.tcl wrote at each
# corner's RC, and the listing of the slew and capacitance checks.
# Environment: ECO_IN (database), ECO_MODE (func, scan_capture or
# scan_shift), ECO_SPEF_SLOW and ECO_SPEF_FAST.
source [file join [file dirname [info script]] setup.tcl]

foreach name {ECO_IN ECO_MODE ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![info exists ::env($name)]} {
    error "ECO: $name is not set."
  }
}
set mode $::env(ECO_MODE)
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
# Nets that an earlier mode's repair left without wires are extracted as their
# pins alone.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# CHECK LISTING
# Every pin of one kind of check (slew or capacitance) as {pin limit value},
# worst first, so that a margin can be applied to pins that still meet their
# limit. With violators_only, the pins over it alone. The listing prints two
# decimals whatever the unit digits are set to. A line of the listing that
# names a pin but does not parse stops the session.
proc check_listing {kind {violators_only 0}} {
  sta::redirect_string_begin
  if {$violators_only} {
    report_check_types -max_$kind -violators
  } else {
    report_check_types -max_$kind -max_count 10000000
  }
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      lappend pins [list $pin $limit $value]
    } elseif {[string match {*(VIOLATED)*} $line] || [string match {*(MET)*} $line]} {
      error "ECO: unparsed $kind line: $line"
    }
  }
  return $pins
}

# Splits a listed pin into its instance and terminal, or gives {} for a
# top-level port.
proc listed_iterm {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return {}
  }
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance for the listed pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: no terminal for the listed pin $pin"
  }
  return $iterm
}
