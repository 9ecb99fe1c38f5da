# Power of a sign-off run by kind and by unit, with the clock tree split at
# its gates. Reads the final database and the run's power/instances.tsv.
#   ODB=... INSTANCES=... [TABLE=out.rst] [TITLE=...] openroad -exit scripts/power_table.tcl

proc fail {message} {
  puts "POWER TABLE FAIL: $message"
  exit 1
}

foreach name {ODB INSTANCES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "$name is not set or not found" }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# INSTANCE POWER
set file [open $::env(INSTANCES)]
if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { fail "unexpected header in $::env(INSTANCES)" }
set rows 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} { fail "unparsed line: $line" }
  lassign $fields inst cell internal switching leakage total
  foreach value [lrange $fields 2 5] {
    if {![string is double -strict $value]} { fail "unparsed power in line: $line" }
  }
  set power($inst) [list $internal $switching $leakage $total]
  incr rows
}
close $file
if {$rows == 0} { fail "no instance in $::env(INSTANCES)" }

# CLOCK NETWORK
# Walks each clock from its pad through buffers, inverters, the test clock
# muxes and the gates. A cell's domain is the gate above it, else its root.
proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

array set domain {}
array set flop_domain {}
proc walk {net label} {
  if {$net eq "NULL"} return
  set queue [list [list $net $label]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net label
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[info exists ::domain($name)]} continue
      if {[string match sg13g2_slgcp* $master]} {
        if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
        set ::domain($name) "gate"
        set gate [regsub {\.u_cell$} $name ""]
        if {[string match *engine_gate* $name] || [string match *clkgate* $name] || [string match *sram* $name]} {
          set gate engine
        }
        lappend queue [list [out_net $inst] $gate]
      } elseif {[string match sg13g2_mux2_2 $master] && [string match u_clock_ctrl.* $name]} {
        if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm S]} continue
        set ::domain($name) "mux"
        lappend queue [list [out_net $inst] [expr {[string match *adc* $name] ? "adc_clk" : "spi_sclk"}]]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
        set ::domain($name) $label
        lappend queue [list [out_net $inst] $label]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE_N}} {
        set ::flop_domain($name) $label
      }
    }
  }
}
foreach {pad label} {u_pad_core_clk core_clk u_pad_adc_clk adc_clk u_pad_spi_sclk spi_sclk} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} { fail "no pad $pad" }
  walk [[$inst findITerm p2c] getNet] $label
}
if {![llength [array names domain]]} { fail "no clock network found" }

# KINDS
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
  if {[string match scan_lockup* $name]} { return "scan lockup latches" }
  return "no unit"
}
array set sum {}
array set count {}
proc add {key values} {
  if {![info exists ::sum($key)]} { set ::sum($key) {0 0 0 0}; set ::count($key) 0 }
  set new {}
  foreach a $::sum($key) b $values { lappend new [expr {$a + $b}] }
  set ::sum($key) $new
  incr ::count($key)
}
set total {0 0 0 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set key [string map {\\ {}} $name]
  if {![info exists power($key)]} {
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[string match bondpad* $cell]} continue
    fail "no power for $name ($cell)"
  }
  set values $power($key)
  set new {}
  foreach a $total b $values { lappend new [expr {$a + $b}] }
  set total $new
  if {[string match RM_IHPSG13* $cell]} {
    add "kind|SRAMs" $values
  } elseif {[string match sg13g2_IOPad* $cell] || [string match bondpad* $cell]} {
    add "kind|Pads" $values
  } elseif {[info exists domain($name)]} {
    switch -- $domain($name) {
      gate { add "kind|Clock gates" $values }
      mux { add "kind|Test clock muxes" $values }
      core_clk { add "kind|Clock tree, core_clk above the gates" $values }
      engine { add "kind|Clock tree, below the engine gate" $values }
      adc_clk { add "kind|Clock tree, adc_clk" $values }
      spi_sclk { add "kind|Clock tree, spi_sclk" $values }
      default { add "kind|Clock tree, below $domain($name)" $values }
    }
  } elseif {[$master isSequential]} {
    add "kind|Flops and latches" $values
    set clock [expr {[info exists flop_domain($name)] ? $flop_domain($name) : "none"}]
    add "unit|[unit_of $key]|$clock" $values
  } elseif {[$master isFiller] || [string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell] || [string match sg13g2_Filler* $cell]} {
    add "kind|Fill and decap" $values
  } else {
    add "kind|Logic and repair buffers (datapath)" $values
  }
}

# TABLES
proc mw {watts} { format %.3f [expr {$watts * 1000.0}] }
set out [expr {[info exists ::env(TABLE)] ? [open $::env(TABLE) w] : "stdout"}]
set title [expr {[info exists ::env(TITLE)] ? $::env(TITLE) : "Power"}]
puts $out ".. Generated by scripts/power_table.tcl from [file tail $::env(INSTANCES)] and the final database.\n"
puts $out ".. list-table:: $title by kind (mW)\n   :header-rows: 1\n"
puts $out "   * - Kind\n     - Cells\n     - Internal\n     - Switching\n     - Leakage\n     - Total\n     - Share"
set kinds [lsort [lmap key [array names sum kind|*] {string range $key 5 end}]]
foreach kind $kinds {
  lassign $sum(kind|$kind) internal switching leakage all
  puts $out "   * - $kind\n     - $count(kind|$kind)\n     - [mw $internal]\n     - [mw $switching]\n     - [mw $leakage]\n     - [mw $all]\n     - [format %.1f%% [expr {100.0 * $all / [lindex $total 3]}]]"
}
lassign $total internal switching leakage all
puts $out "   * - All\n     - \n     - [mw $internal]\n     - [mw $switching]\n     - [mw $leakage]\n     - [mw $all]\n     - 100%\n"
puts $out ".. list-table:: $title of the flops and latches by unit and clock (mW)\n   :header-rows: 1\n"
puts $out "   * - Unit\n     - Clock\n     - Flops\n     - Total\n     - Per flop (uW)"
foreach key [lsort [array names sum unit|*]] {
  lassign [split $key |] - unit clock
  set all [lindex $sum($key) 3]
  puts $out "   * - $unit\n     - $clock\n     - $count($key)\n     - [mw $all]\n     - [format %.2f [expr {1e6 * $all / $count($key)}]]"
}
if {$out ne "stdout"} { close $out }
puts "POWER TABLE PASS: [llength [array names domain]] clock cells, total [mw [lindex $total 3]] mW"
