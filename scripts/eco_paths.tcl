set results build/flow/results/ihp-sg13g2/omegna_acq/rev2
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set report_file [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "$results/metal_eco.txt"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc_file constraints/$mode.sdc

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
    puts "ECO PATHS FAIL: unknown corner '$corner' (slow or fast)"
    exit 1
  }
}
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach input [concat [list $odb_file $sdc_file $report_file $spef_file] $libraries] {
  if {$input eq "" || ![file exists $input]} {
    puts "ECO PATHS FAIL: input missing: '$input' (a SPEF is required)"
    exit 1
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

# CHANGED PATHS
# Every spare that the metal ECO used, from its report: the worst setup and
# hold slack of the paths through its output.
set spares {}
set f [open $report_file]
foreach line [split [read $f] \n] {
  if {$line eq "" || [string match #* $line] || [string match net\t* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    puts "ECO PATHS FAIL: unparsed line in [file tail $report_file]: $line"
    exit 1
  }
  lappend spares $fields
}
close $f
if {[llength $spares] == 0} {
  puts "ECO PATHS FAIL: no spare listed in $report_file"
  exit 1
}

set failures 0
set worst_setup Inf
set worst_hold Inf
foreach entry $spares {
  lassign $entry name kind function distance
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "ECO PATHS FAIL: $name is not in the database"
    incr failures
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $name/[[$iterm getMTerm] getName]
    }
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $output] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      # A path that only an exception leaves untimed (the crossing's false
      # hold path) is reported as such; one with no path at all fails.
      set open [find_timing_paths -through [get_pins $output] -path_delay $delay -group_path_count 1 -unconstrained]
      lappend slacks [expr {[llength $open] ? "excepted" : "untimed"}]
      continue
    }
    lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
  }
  lassign $slacks setup hold
  puts [format "ECO PATH %-22s %-6s setup %8s hold %8s  %s" $name $kind $setup $hold $function]
  foreach slack [list $setup $hold] {
    if {$slack eq "excepted"} {
      continue
    } elseif {$slack eq "untimed"} {
      puts "FAIL: no timed path through $output"
      incr failures
    } elseif {$slack < 0} {
      puts "FAIL: $output has negative slack $slack"
      incr failures
    }
  }
  if {[string is double -strict $setup] && $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {[string is double -strict $hold] && $hold < $worst_hold} {
    set worst_hold $hold
  }
}
puts "ECO PATHS $mode $corner: [llength $spares] spares, worst setup $worst_setup ns, worst hold $worst_hold ns"
if {$failures} {
  puts "ECO PATHS FAIL: $failures findings"
  exit 1
}
puts "ECO PATHS PASS"
