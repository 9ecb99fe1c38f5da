# Checks from the routed geometry that a net's wire joins all of its pins:
# path vertices on one layer join where they meet or where a vertex lies on
# another path's segment, vias join their two layers at a point, and a pin
# joins every Metal1 point inside its box. Nets: every spare tie net, and the
# nets named in NETS. Fails on a net that is missing, unrouted or split.
# ODB: the routed database.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {$odb_file eq "" || ![file exists $odb_file]} {
  puts "WIRE CONNECTIVITY FAIL: input missing: '$odb_file'"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

set names [expr {[info exists ::env(NETS)] ? $::env(NETS) : ""}]
foreach net [$block getNets] {
  if {[string match spare_*_lo_* [$net getName]]} {
    lappend names [$net getName]
  }
}
if {[llength $names] == 0} {
  puts "WIRE CONNECTIVITY FAIL: no net to check"
  exit 1
}

proc find {node} {
  while {[dict get $::parent $node] ne $node} {
    set node [dict get $::parent $node]
  }
  return $node
}

proc join_nodes {a b} {
  foreach node [list $a $b] {
    if {![dict exists $::parent $node]} {
      dict set ::parent $node $node
    }
  }
  dict set ::parent [find $a] [find $b]
}

# Every node and segment of one net's wire, joined along each path.
proc wire_graph {wire} {
  set ::parent [dict create]
  set ::segments {}
  set ::points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set node "$layer $x $y"
      join_nodes $node $node
      lappend ::points [list $layer $x $y]
      if {$last ne ""} {
        join_nodes $last $node
        lappend ::segments [list $layer {*}[lrange $last 1 2] $x $y]
      }
      set last $node
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign [lrange $last 1 2] x y
      set bottom "[[$via getBottomLayer] getName] $x $y"
      set top "[[$via getTopLayer] getName] $x $y"
      join_nodes $bottom $top
      lappend ::points [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]
      set layer [[$via getTopLayer] getName]
      set last $top
    }
  }
  # T-junctions: a vertex on another path's segment.
  foreach point $::points {
    lassign $point layer x y
    foreach segment $::segments {
      lassign $segment slayer x1 y1 x2 y2
      if {$slayer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        join_nodes "$layer $x $y" "$slayer $x1 $y1"
      }
    }
  }
}

set failures 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL: no net $name"
    incr failures
    continue
  }
  set pins [lmap iterm [$net getITerms] {expr {[$iterm getInst] ne "NULL" ? $iterm : [continue]}}]
  if {[llength $pins] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "FAIL: $name has [llength $pins] pins and no wire"
    incr failures
    continue
  }
  wire_graph [$net getWire]
  set roots {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    set root ""
    foreach point $::points {
      lassign $point layer x y
      if {$layer eq "Metal1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        if {$root eq ""} {
          set root "$layer $x $y"
        } else {
          join_nodes $root "$layer $x $y"
        }
      }
    }
    if {$root eq ""} {
      puts "FAIL: $name reaches no Metal1 point inside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr failures
      continue
    }
    lappend roots $root
  }
  set groups [lsort -unique [lmap root $roots {find $root}]]
  if {[llength $groups] > 1} {
    puts "FAIL: $name is split into [llength $groups] parts"
    incr failures
  }
}
puts "wire connectivity: [llength $names] nets checked on [file tail $odb_file]"
if {$failures} {
  puts "WIRE CONNECTIVITY FAIL: $failures findings"
  exit 1
}
puts "WIRE CONNECTIVITY PASS"
