set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/flow/results/ihp-sg13g2/omegna_acq/base_eco/6_final.odb"}]
set pads_file [expr {[info exists ::env(PADS)] ? $::env(PADS) : "$root/doc/pads.rst"}]
set design_file $root/design.json
set interface_file $root/doc/interface.rst
set specification_file $root/doc/specification.rst
set failures 0

proc fail {message} {
  puts "  FAIL: $message"
  incr ::failures
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach input [list $odb_file $design_file $interface_file $specification_file $root/flow/setup.tcl] {
  if {![file exists $input]} {
    puts "PAD_LIST FAIL: input missing: $input"
    exit 1
  }
}

# PLAN
# The flow's pad order is the project's copy of the pinout. Package pins are
# numbered counterclockwise seen from the top, from pin 1 at the north end of
# the west side (specification, Floorplan), so the east and north sides count
# against their listing.
source $root/flow/setup.tcl
set sides {west south east north}
set plan_pins {}
set pin 0
foreach side $sides {
  set names $pad_order($side)
  if {$side in {east north}} {
    set names [lreverse $names]
  }
  foreach name $names {
    incr pin
    if {[dict exists $plan_pins $name]} {
      fail "the pinout lists $name twice"
    }
    dict set plan_pins $name [list $pin $side]
  }
}
if {$pin != 64} {
  fail "the pinout lists $pin pads, the package has 64"
}

# RTL PORTS
# The top module named in design.json, from its ANSI port list.
set design [read_file $design_file]
if {![regexp {"top":\s*"([^"]+)"} $design -> top] || ![regexp {"files":\s*\[([^\]]*)\]} $design -> file_list]} {
  puts "PAD_LIST FAIL: no top or file list in $design_file"
  exit 1
}
set header ""
foreach {match path} [regexp -all -inline {"([^"]+)"} $file_list] {
  set text [read_file $root/$path]
  if {[regexp -indices "(?w)^\\s*module\\s+$top\\M" $text start]} {
    set header_start [expr {[lindex $start 1] + 1}]
    set header [string range $text $header_start [string first "\n);" $text $header_start]]
    set rtl_file $path
    break
  }
}
if {$header eq ""} {
  puts "PAD_LIST FAIL: no port list of module $top in the RTL of $design_file"
  exit 1
}
set rtl_ports {}
set direction ""
set range ""
foreach line [split $header \n] {
  regsub {//.*} $line "" line
  if {[regexp {^\s*(input|output|inout)\M\s*(?:wire|logic|reg|tri)?\s*(?:signed\s*)?(\[\s*\d+\s*:\s*\d+\s*\])?(.*)$} $line -> direction range rest]} {
    set line $rest
  } elseif {[regexp {parameter|^\s*#?\(?\s*$|^\s*\)\s*\(\s*$} $line]} {
    continue
  }
  foreach name [split $line ,] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] || $direction eq ""} {
      puts "PAD_LIST FAIL: port line of $rtl_file not understood: [string trim $line]"
      exit 1
    }
    if {[regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $range -> msb lsb]} {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set rtl_ports "$name\[$bit\]" $direction
      }
    } else {
      dict set rtl_ports $name $direction
    }
  }
}

# DATABASE
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_side {box outline} {
  set distance [list \
    west [expr {[$box xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Pad cells, ordered counterclockwise round the die as the package pins are
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set box [$inst getBBox]
  set side [nearest_side $box $die]
  lassign [centre $box] x y
  set along [dict get {west 0 south 1 east 2 north 3} $side]
  set position [dict get [list west [expr {-$y}] south $x east $y north [expr {-$x}]] $side]
  lappend placed [list $along $position $inst $side]
}
set placed [lsort -integer -index 1 $placed]
set placed [lsort -integer -index 0 $placed]

set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
set rows {}
set db_ports {}
set pin 0
foreach entry $placed {
  lassign $entry along position inst side
  incr pin
  set master [[$inst getMaster] getName]
  set inst_name [$inst getName]
  if {![regsub {^u_pad_} $inst_name "" name]} {
    fail "pad cell $inst_name does not follow the u_pad_NAME naming"
  }

  # Signal pads carry their port on the pad pin, supply pads their rail
  if {[dict exists $supply_pins $master]} {
    set signal [iterm_net $inst [dict get $supply_pins $master]]
    set direction supply
    set domain [expr {$signal in {VDD VSS} ? "core $signal" : "I/O $signal"}]
  } else {
    set signal [iterm_net $inst pad]
    set bterm [$block findBTerm $signal]
    if {$bterm eq "NULL"} {
      fail "pad $inst_name has no port on its pad pin (net '$signal')"
      set direction -
    } else {
      set direction [string tolower [$bterm getIoType]]
      dict set db_ports $signal [list $direction $name $master]
    }
    set domain "I/O [iterm_net $inst iovdd]/[iterm_net $inst iovss]"
    set core_side [iterm_net $inst vdd]/[iterm_net $inst vss]
    if {$domain ne "I/O IOVDD/IOVSS" || $core_side ne "VDD/VSS"} {
      fail "pad $inst_name is supplied from $domain and $core_side"
    }
  }

  # Bond pad beside the cell, wired to the same net and holding the port's pin
  set bond [$block findInst IO_BOND_$inst_name]
  set bond_x -
  set bond_y -
  if {$bond eq "NULL"} {
    fail "pad $inst_name has no bond pad IO_BOND_$inst_name"
  } else {
    lassign [centre [$bond getBBox]] x y
    set bond_x [format %.3f [um $x]]
    set bond_y [format %.3f [um $y]]
    set cell [$inst getBBox]
    set bond_box [$bond getBBox]
    set outboard [dict get [list \
      west [expr {[$bond_box xMax] <= [$cell xMin] && $y > [$cell yMin] && $y < [$cell yMax]}] \
      east [expr {[$bond_box xMin] >= [$cell xMax] && $y > [$cell yMin] && $y < [$cell yMax]}] \
      south [expr {[$bond_box yMax] <= [$cell yMin] && $x > [$cell xMin] && $x < [$cell xMax]}] \
      north [expr {[$bond_box yMin] >= [$cell yMax] && $x > [$cell xMin] && $x < [$cell xMax]}]] $side]
    if {!$outboard} {
      fail "bond pad of $inst_name at ($bond_x, $bond_y) is not in front of its pad cell"
    }
    set bond_net [iterm_net $bond pad]
    if {$bond_net ne $signal} {
      fail "bond pad of $inst_name is on net '$bond_net', its pad on '$signal'"
    }
    set bterm [$block findBTerm $signal]
    set pinned 0
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[centre $box] eq [list $x $y]} {
            set pinned 1
          }
        }
      }
    }
    if {!$pinned} {
      fail "port '$signal' has no pin at the bond pad of $inst_name ($bond_x, $bond_y)"
    }
  }

  lappend rows [list $pin $side $name $signal $direction $master $bond_x $bond_y $domain]
  if {![dict exists $plan_pins $name]} {
    fail "pad $inst_name is not in the pinout"
    continue
  }
  lassign [dict get $plan_pins $name] plan_pin plan_side
  if {$plan_side ne $side || $plan_pin != $pin} {
    fail "$name is pin $pin on the $side side, the pinout has it as pin $plan_pin on the $plan_side side"
  }
  if {$direction ne "supply" && [string map {\[ "" \] ""} $signal] ne $name} {
    fail "pad $inst_name carries port $signal"
  }
  if {$direction eq "supply" && ![regexp "^[string tolower $signal]_" $name]} {
    fail "pad $inst_name feeds $signal"
  }
}
dict for {name value} $plan_pins {
  if {[$block findInst u_pad_$name] eq "NULL"} {
    fail "pad u_pad_$name of the pinout is not in the database"
  }
}
if {$pin != 64} {
  fail "the database has $pin pads, the package has 64"
}

# RTL AGAINST DATABASE
dict for {port direction} $rtl_ports {
  if {![dict exists $db_ports $port]} {
    fail "RTL port $port has no pad in the database"
  } elseif {[lindex [dict get $db_ports $port] 0] ne $direction} {
    fail "RTL port $port is $direction, its pad [lindex [dict get $db_ports $port] 0]"
  }
}
dict for {port value} $db_ports {
  if {![dict exists $rtl_ports $port]} {
    fail "pad port $port is not a port of $top in the RTL"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $db_ports [$bterm getName]]} {
    fail "database port [$bterm getName] reaches no pad"
  }
}

# INTERFACE SPECIFICATION
# The ports table gives each port's direction, side and pad cell, and the
# text the pad and supply counts.
set interface [read_file $interface_file]
set ports_section ""
if {![regexp -indices {\nPorts\n-+\n} $interface heading]} {
  fail "no Ports section in $interface_file"
} else {
  set ports_section [string range $interface [lindex $heading 1] end]
  if {[regexp -indices {\n[^\n]+\n[~=-]{3,}\n} $ports_section next]} {
    set ports_section [string range $ports_section 0 [lindex $next 0]]
  }
}
set documented {}
foreach {match cells} [regexp -all -inline {\n   \* - ([^\n]*(?:\n     - [^\n]*)+)} $ports_section] {
  set fields [lmap {match field} [regexp -all -inline {(?:^|\n     - )([^\n]*)} $cells] {string trim $field}]
  lassign $fields port direction side cell
  if {$port eq "Port"} {
    continue
  }
  if {![regexp {^([a-z_0-9]+)(?:\[(\d+):(\d+)\])?$} $port -> base msb lsb]} {
    fail "port '$port' of the interface specification not understood"
    continue
  }
  set names [list $base]
  if {$msb ne ""} {
    set names {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend names "$base\[$bit\]"
    }
  }
  regexp {^(\w+)(?:\s+\((\w+) end\))?} $side -> side_name end
  set side_name [string tolower $side_name]
  foreach name $names {
    dict set documented $name 1
    set pad_name [string map {\[ "" \] ""} $name]
    if {![dict exists $db_ports $name]} {
      fail "port $name of the interface specification has no pad"
      continue
    }
    lassign [dict get $db_ports $name] db_direction db_pad db_master
    lassign [dict get $plan_pins $pad_name] plan_pin plan_side
    if {[dict get {in input out output inout inout} $direction] ne $db_direction} {
      fail "the interface specification has $name as '$direction', the database as $db_direction"
    }
    if {$side_name ne $plan_side} {
      fail "the interface specification puts $name on the $side_name side, the pinout on the $plan_side side"
    }
    if {$cell ne $db_master} {
      fail "the interface specification gives $name the pad cell $cell, the database $db_master"
    }
    if {$end ne ""} {
      set signals {}
      foreach entry $pad_order($plan_side) {
        if {![regexp {^(vdd|vss|iovdd|iovss)_} $entry]} {
          lappend signals $entry
        }
      }
      set first [expr {$end in {north west} ? [lindex $signals 0] : [lindex $signals end]}]
      if {$first ne $pad_name} {
        fail "the interface specification puts $name at the $end end of the $plan_side side, the pinout has $first there"
      }
    }
  }
}
dict for {port direction} $rtl_ports {
  if {![dict exists $documented $port]} {
    fail "RTL port $port is not in the interface specification"
  }
}
set count(signal) [dict size $db_ports]
foreach kind {VDD VSS IOVDD IOVSS} {
  set count($kind) [llength [lsearch -all -index 3 -exact [lsearch -all -inline -index 4 -exact $rows supply] $kind]]
}
set count(supply) [expr {$count(VDD) + $count(VSS) + $count(IOVDD) + $count(IOVSS)}]
set stated [list \
  {(\d+)\s+signal\s+pads\s+and\s+(\d+)\s+supply\s+pads} {signal supply} \
  {(\d+)\s+VDD\s+and\s+(\d+)\s+VSS\s+pads} {VDD VSS} \
  {(\d+)\s+VDDIO\s+and\s+(\d+)\s+VSSIO\s+pads} {IOVDD IOVSS}]
foreach {pattern kinds} $stated {
  if {![regexp $pattern $interface -> first second]} {
    fail "the interface specification states no '$pattern'"
    continue
  }
  foreach kind $kinds value [list $first $second] {
    if {$count($kind) != $value} {
      fail "the interface specification states $value $kind pads, the database has $count($kind)"
    }
  }
}

# SPECIFICATION
# Its floorplan gives the pads on each side and their width.
set specification [read_file $specification_file]
if {![regexp {(\d+)\s+pads\s+of\s+(\d+)\s+um\s+a\s+side} $specification -> per_side width]} {
  fail "the specification's floorplan states no pads per side"
} else {
  foreach side $sides {
    set on_side [llength [lsearch -all -index 1 -exact $rows $side]]
    if {$on_side != $per_side} {
      fail "the $side side has $on_side pads, the specification $per_side"
    }
  }
  foreach entry $placed {
    set inst [lindex $entry 2]
    set master [$inst getMaster]
    if {[um [expr {min([$master getWidth], [$master getHeight])}]] != $width} {
      fail "pad [$inst getName] is [um [$master getWidth]] um wide, the specification $width um"
    }
  }
}

# VERDICT
# The database is named from the project root, through the build link
set variant [file tail [file dirname $odb_file]]
set source [file join [pwd] $odb_file]
foreach {prefix replacement} [list $root/ "" [file normalize $root/build]/ build/] {
  if {[string first $prefix $source] == 0} {
    set source $replacement[string range $source [string length $prefix] end]
  }
}
puts [format "Pads of %s: %d signal, %d supply, RTL %s has %d ports" $source $count(signal) $count(supply) $rtl_file [dict size $rtl_ports]]
if {$failures} {
  puts "PAD_LIST FAIL: $failures mismatches between the database, the RTL and the pinout; [file tail $pads_file] not written"
  exit 1
}
puts "PAD_LIST PASS: 64 pads in the order of the pinout, ports as in the RTL and the interface specification"

# LIST
set header {Pin Side Pad Signal Direction Cell {Bond x} {Bond y} Supply}
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
proc table_line {widths fields} {
  return [string trimright [join [lmap width $widths field $fields {format "%-${width}s" $field}] " "]]
}

file mkdir [file dirname $pads_file]
set out [open $pads_file w]
puts $out ".. Generated by scripts/pad_list.tcl from $source. Do not edit."
puts $out ""
puts $out "Omegna-ACQ pad list"
puts $out "==================="
puts $out ""
puts $out [format "The die is %.0f um square and carries the QFN-64 pad ring with %d pads a side." [um [$die dx]] [expr {$pin / 4}]]
puts $out "There are $count(signal) signal pads, $count(VDD) VDD and $count(VSS) VSS pads for the 1.2 V core, and"
puts $out "$count(IOVDD) IOVDD and $count(IOVSS) IOVSS pads for the 3.3 V pad ring. Every signal pad is"
puts $out "supplied from IOVDD and IOVSS on its pad side and from VDD and VSS on its core"
puts $out "side."
puts $out ""
puts $out "Package pins are numbered counterclockwise seen from the top, from pin 1 at"
puts $out "the north end of the west side. Bond pad centres are given in um from the lower"
puts $out "left corner of the die."
puts $out ""
puts $out "This list is generated by scripts/pad_list.tcl from the routed database of"
puts $out "flow variant ``$variant``"
puts $out "(``$source``)."
puts $out "It is written only after the database has been checked against the RTL port"
puts $out "list of $top and the pinout."
puts $out ""
puts $out $rule
puts $out [table_line $widths $header]
puts $out $rule
foreach row $rows {
  puts $out [table_line $widths $row]
}
puts $out $rule
close $out
puts "PAD_LIST DONE: $pads_file"
