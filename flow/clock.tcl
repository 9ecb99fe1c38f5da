source [file join [file dirname [info script]] setup.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set balance_buffer sg13g2_buf_8
set balance_tolerance 0.05
set balance_limit 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The trunk's nets are kept from repair (flow/clock_cells.tcl), so a branch
# that taps one lifts the mark while its pin moves.
proc connect_pin {iterm net} {
  set kept {}
  foreach candidate [list $net [$iterm getNet]] {
    if {$candidate ne "NULL" && [$candidate isDoNotTouch]} {
      $candidate setDoNotTouch 0
      lappend kept $candidate
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach candidate $kept {
    $candidate setDoNotTouch 1
  }
}

# Nets of the tree below a root net, with the leaf pins they drive.
proc tree_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]
          && ![string match clkbranch_* [[$iterm getInst] getName]]} {
        set output [[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The chain of nets from the tree net nearest to a point up to the root.
proc branch_candidates {root x y} {
  set best NULL
  set best_distance inf
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkbranch_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$found && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set chain {}
  for {set net $best} {$net ne "NULL"} {} {
    lappend chain $net
    if {$net eq $root} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  if {[lindex $chain end] ne $root} {
    return [list $root]
  }
  return $chain
}

# BALANCE ACROSS THE ENGINE GATE
# The tree builder balances the gated and the ungated core flops by levels
# only, and the ungated ones came out about 1.1 ns early. Buffers are added
# one at a time at the root of the ungated flops' subtree until their mean
# arrival meets that of the engine flops, at most balance_limit of them.
proc flop_pins {root} {
  set pins {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] eq "CORE"
          && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# The deepest net that every ungated flop's clock passes through.
proc common_root {root pins} {
  set common {}
  foreach pin $pins {
    set chain {}
    set net [[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set chain [linsert $chain 0 $net]
      if {$net eq $root} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$common eq ""} {
      set common $chain
    } else {
      set length 0
      while {$length < min([llength $common], [llength $chain]) && [lindex $common $length] eq [lindex $chain $length]} {
        incr length
      }
      set common [lrange $common 0 [expr {$length - 1}]]
    }
  }
  return [lindex $common end]
}

set engine_gate [$block findInst u_clock_ctrl.u_engine_gate.u_cell]
set ungated_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set engine_pins [flop_pins [[$engine_gate findITerm GCLK] getNet]]
set ungated_pins [flop_pins $ungated_root]
set subtree [common_root $ungated_root $ungated_pins]
set engine_mean [mean_arrival $engine_pins]
set delay_master [[ord::get_db] findMaster $balance_buffer]
set added 0
puts [format "Clock: engine flops %.3f ns, ungated flops %.3f ns before balancing" $engine_mean [mean_arrival $ungated_pins]]
if {![llength $ungated_pins] || ![llength $engine_pins]} {
  error "No flops found on the ungated or the engine tree."
}
if {[string match clktrunk_* [[[net_driver $subtree] getInst] getName]]} {
  error "The ungated flops share no net below the clock trunk, so balancing would delay the engine flops too."
}
while {$subtree ne $ungated_root && [mean_arrival $ungated_pins] < $engine_mean - $balance_tolerance && $added < $balance_limit} {
  # The subtree's first buffer is fed through one more buffer beside it.
  set feed [net_driver $subtree]
  set parent [[[$feed getInst] findITerm A] getNet]
  set delay [odb::dbInst_create $block $delay_master clkdelay_$added]
  lassign [[[$feed getInst] findITerm A] getAvgXY] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block clkdelay_${added}_net]
  $net setSigType CLOCK
  [[$feed getInst] findITerm A] connect $net
  [$delay findITerm X] connect $net
  [$delay findITerm A] connect $parent
  estimate_parasitics -placement
  incr added
}
puts [format "Clock: %d balancing buffers, engine flops %.3f ns, ungated flops %.3f ns" \
  $added [mean_arrival $engine_pins] [mean_arrival $ungated_pins]]

# LOAD GROUPS
# Loads are split by location into groups of at most `limit`: the set is cut
# at the median across its longer side until every part is small enough.
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

# Hangs each group of loads on a buffer of its own at the group's centre, level
# by level, until the net's driver sees at most `limit` loads. Returns the
# number of buffers added.
proc buffer_by_location {net master_name prefix limit sig_type} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  set loads [input_loads $net]
  while {[llength $loads] > $limit} {
    set next {}
    foreach group [load_groups $loads $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
      set buffer [odb::dbInst_create $block $master ${prefix}_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block ${prefix}_${added}_net]
      $group_net setSigType $sig_type
      foreach load $group {
        [lindex $load 2] connect $group_net
      }
      [$buffer findITerm X] connect $group_net
      [$buffer findITerm A] connect $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr added
    }
    set loads $next
  }
  return $added
}

# TEST CLOCK MUX OUTPUTS
# A mux cell is weak, and the tree builder puts the root buffer of its tree at
# the middle of the domain's flops, so the mux drove a long wire. A strong
# buffer beside each mux now drives the tree instead.
foreach mux {u_clock_ctrl.u_adc_clk_mux.u_cell u_clock_ctrl.u_spi_clk_mux.u_cell} {
  set output [[$block findInst $mux] findITerm X]
  set net [$output getNet]
  set name clkmux_[lindex [split $mux .] 1]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  lassign [$output getAvgXY] found x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType CLOCK
  foreach load [input_loads $net] {
    [lindex $load 2] connect $driven
  }
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $driven
}
estimate_parasitics -placement

# FALLING-EDGE FLOPS
# The MISO flops capture on the falling SPI clock, each behind an inverter at
# a leaf of the SPI tree. In the scan modes they see core_clk's falling edge,
# which the core_clk pad passes about 0.65 ns later than the rising one at the
# slow corner, so behind a full-depth leaf they arrive last of all the core_clk
# flops. Their inverters leave the leaves and hang on a branch of their own
# from the test clock mux output instead: one level of buffers, each placed
# among up to eight inverters, driven by the mux output itself. On the
# routed layout of run 13 a root buffer of that branch beside the mux cost
# 0.19 ns at slow, and these flops, the last of the scan modes, arrived
# 0.49 ns after the SPI domain's median.
set spi_root [[[$block findInst u_clock_ctrl.u_spi_clk_mux.u_cell] findITerm X] getNet]
set inverters {}
foreach net [tree_nets $spi_root] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend inverters $iterm
  }
}
set negedge_net [odb::dbNet_create $block clkneg_root_net]
$negedge_net setSigType CLOCK
foreach iterm $inverters {
  $iterm disconnect
  $iterm connect $negedge_net
}
set negedge_buffers [buffer_by_location $negedge_net $balance_buffer clkneg 8 CLOCK]
foreach load [input_loads $negedge_net] {
  [lindex $load 2] disconnect
  [lindex $load 2] connect $spi_root
}
odb::dbNet_destroy $negedge_net
if {[llength [input_loads $spi_root]] > 8} {
  error "The SPI test clock mux would drive [llength [input_loads $spi_root]] loads, over the fanout limit of 8."
}
estimate_parasitics -placement
puts [format "Clock: %d falling-edge inverters on their own branch, %d buffers" [llength $inverters] $negedge_buffers]

# EARLY BRANCHES
# Each branch is one buffer beside the driver of the tap it hangs on, so the
# tap sees a single pin and the buffer drives the wire to the sink. Taps are
# tried from the leaf nearest the sink towards the root, starting where the
# driver is early enough by about the branch's own delay, and the search
# stops once the arrival moves away from the target.
# Hook scripts run inside a procedure, so the settings are global by name.
set ::branch_master [[ord::get_db] findMaster $branch_buffer]
set ::branch_delay 0.3
# A padded branch stops within 30 ps of its target: with the smaller tree
# buffers the ADC domain's scan branch stopped 95 ps early at 0.1 ns.
set ::branch_tolerance 0.03
set ::padding_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::padding_limit 12
proc hang_branch {pin_name root_name scheduled clock target report} {
  set master $::branch_master
  set branch_delay $::branch_delay
  set branch_tolerance $::branch_tolerance
  set padding_master $::padding_master
  set padding_limit $::padding_limit
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]

  # Escaped bus brackets in a gate's name would leave backslashes that
  # break the SPEF of the ECO stage.
  set name clkbranch_[string map {. _ / _ [ _ ] _ \\ {}} $pin_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_net]
  $branch_net setSigType CLOCK
  [$buffer findITerm X] connect $branch_net
  $iterm connect $branch_net

  set root_net [$block findNet $root_name]
  lassign [$iterm getAvgXY] found x y
  set candidates [branch_candidates $root_net $x $y]
  set driver_arrivals [lmap net $candidates {
    set driver [net_driver $net]
    expr {$driver eq "NULL" ? 0.0 : [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]}
  }]
  set index 0
  while {$index < [llength $candidates] - 1 && [lindex $driver_arrivals $index] + $branch_delay > $target} {
    incr index
  }
  set tried [dict create]
  set best_net $root_net
  set best_error inf
  while {$index >= 0 && $index < [llength $candidates] && ![dict exists $tried $index]} {
    set net [lindex $candidates $index]
    set driver [net_driver $net]
    lassign [expr {$driver eq "NULL" ? [list 1 $x $y] : [$driver getAvgXY]}] found tap_x tap_y
    $buffer setLocation $tap_x $tap_y
    connect_pin [$buffer findITerm A] $net
    estimate_parasitics -placement
    set arrival [pin_arrival $scheduled]
    dict set tried $index $arrival
    set error [expr {abs($arrival - $target)}]
    if {$error >= $best_error} {
      break
    }
    set best_net $net
    set best_location [list $tap_x $tap_y]
    set best_error $error
    incr index [expr {$arrival > $target ? 1 : -1}]
  }
  $buffer setLocation {*}$best_location
  connect_pin [$buffer findITerm A] $best_net
  estimate_parasitics -placement

  # A sink that is still early even on the latest tap, such as a mux input
  # at the far corner from the tree's leaves, is padded with buffers.
  set padding 0
  while {[pin_arrival $scheduled] < $target - $branch_tolerance && $padding < $padding_limit} {
    set pad [odb::dbInst_create $block $padding_master ${name}_pad$padding]
    $pad setLocation {*}$best_location
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block ${name}_pad${padding}_net]
    $pad_net setSigType CLOCK
    set feed [[$buffer findITerm A] getNet]
    connect_pin [$buffer findITerm A] $pad_net
    [$pad findITerm X] connect $pad_net
    connect_pin [$pad findITerm A] $feed
    estimate_parasitics -placement
    incr padding
  }
  puts $report [format "%-44s %-8s %8.3f %8.3f  %s" $scheduled $clock $target [pin_arrival $scheduled] [$best_net getName]]
  puts [format "Clock: %s target %.3f ns, %d tries, %d padding buffers" $scheduled $target [dict size $tried] $padding]
}

# GATED BRANCHES
# The tree builder hangs each bank's clock gate at a leaf of its parent tree,
# so the flops behind a gate below the engine gate came out about 1 ns late,
# and those behind a gate on the ungated tree early. Each gate's clock pin is
# hung again on a tap of its parent tree chosen so that the middle of its
# flops' arrival range meets the middle of the range of the flops that no
# bank gate holds: the earliest flop behind the gate is scheduled half the
# gate's own spread ahead of that middle. Centring the range rather than the
# median keeps a gate with a wide spread inside the others' range; the
# group-0 dump gate, whose lanes straddle the partial-sum channel, spread
# 0.25 ns, and with its median on the mean its earliest flop was the
# earliest of the scan modes (0.645 ns of skew at slow, run 13).
set report [open [file join $::env(REPORTS_DIR) clock_gates.rpt] w]
puts $report [format "%-44s %-8s %8s %8s  %s" pin clock target arrival tap]
set held [lsort -real [lmap pin [concat $engine_pins $ungated_pins] {pin_arrival $pin}]]
set gate_centre [expr {([lindex $held 0] + [lindex $held end]) / 2.0}]
puts $report [format "flops outside the bank gates: %.3f to %.3f ns, middle %.3f ns" \
  [lindex $held 0] [lindex $held end] $gate_centre]
# The engine gate's own output feeds only its driver (flow/clock_detach.tcl),
# so branches tap the driver's tree.
set engine_net [[[$block findInst clkroot_engine] findITerm X] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [[$engine_gate getMaster] getName] || $inst eq $engine_gate
      || [string match clkgate_* [$inst getName]]} {
    continue
  }
  set gated_pins [lsort -real -index 0 [lmap pin [flop_pins [[$inst findITerm GCLK] getNet]] {
    list [pin_arrival $pin] $pin
  }]]
  if {![llength $gated_pins]} {
    error "No flops found behind the clock gate [$inst getName]."
  }
  set scheduled [lindex $gated_pins 0 1]
  set spread [expr {[lindex $gated_pins end 0] - [lindex $gated_pins 0 0]}]
  puts $report [format "%s: %d flops, spread %.3f ns" [$inst getName] [llength $gated_pins] $spread]
  set clock_iterm [$inst findITerm CLK]
  set parent [expr {[lsearch -exact [tree_nets $engine_net] [$clock_iterm getNet]] >= 0 ? $engine_net : $ungated_root}]
  $clock_iterm disconnect
  hang_branch [$inst getName]/CLK [$parent getName] $scheduled core_clk [expr {$gate_centre - $spread / 2.0}] $report
}
close $report

# TARGETS
# An SRAM clock pin comes sram_clock_offset ahead of its clock's mean flop
# arrival. The core_clk input of a test clock mux comes ahead of the core
# flops by the delay of the mux and its local tree, so that scan-mode
# arrivals in its domain match the core flops.
set mean [dict create]
foreach clock {core_clk adc_clk spi_sclk} {
  dict set mean $clock [mean_clock_arrival $clock slow]
}
puts [format "Clock: mean flop arrival core_clk %.3f, adc_clk %.3f, spi_sclk %.3f ns" \
  [dict get $mean core_clk] [dict get $mean adc_clk] [dict get $mean spi_sclk]]
set report [open [file join $::env(REPORTS_DIR) clock_branches.rpt] w]
puts $report [format "%-44s %-8s %8s %8s  %s" pin clock target arrival tap]
puts $report [format "mean flop arrival: core_clk %.3f ns, adc_clk %.3f ns, spi_sclk %.3f ns" \
  [dict get $mean core_clk] [dict get $mean adc_clk] [dict get $mean spi_sclk]]

dict for {pin_name entry} $::clock_detached {
  lassign $entry root_name scheduled
  set inst_name [lindex [split $pin_name /] 0]
  set clock [expr {$root_name eq "adc_clk_int" ? "adc_clk" : "core_clk"}]
  if {[string match *_clk_mux* $inst_name]} {
    set domain [expr {[string match *adc* $inst_name] ? "adc_clk" : "spi_sclk"}]
    set local_delay [expr {[dict get $mean $domain] - [pin_arrival $inst_name/A0]}]
    set target [expr {[dict get $mean $clock] - $local_delay}]
  } else {
    set target [expr {[dict get $mean $clock] - $sram_clock_offset}]
  }
  hang_branch $pin_name $root_name $scheduled $clock $target $report
}

close $report
puts [read [open [file join $::env(REPORTS_DIR) clock_branches.rpt]]]

# FANOUT
# The kit's fanout limit of 8 holds on clock nets too, and the tree builder
# left a few roots over it (the SPI tree's root drove 16). Their loads are
# split by location into groups of 8, each behind a buffer of its own.
set split 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" && ($driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]])} {
    continue
  }
  if {[llength [input_loads $net]] > 8} {
    incr split [buffer_by_location $net $balance_buffer clksplit_[$net getId] 8 [$net getSigType]]
  }
}
puts "Clock: $split buffers split clock nets over a fanout of 8"

# TEST MODE
# test_mode is constant in every mode, so timing repair leaves its net alone,
# yet it reaches the clock muxes, the engine gate and its SRAM copies, the
# reset muxes and the scan output gates all over the core. Its pad drives one
# buffer, which feeds a tree of buffers grouped by location.
set test_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set test_loads [llength [input_loads $test_net]]
set test_buffers [buffer_by_location $test_net sg13g2_buf_4 testmode 8 SIGNAL]
if {[llength [input_loads $test_net]] > 1} {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] testmode_root]
  lassign [[[$block findInst u_pad_test_mode] findITerm p2c] getAvgXY] found x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block testmode_root_net]
  foreach load [input_loads $test_net] {
    [lindex $load 2] connect $root_net
  }
  [$root findITerm X] connect $root_net
  [$root findITerm A] connect $test_net
  incr test_buffers
}
puts "Clock: test_mode reaches $test_loads pins through $test_buffers buffers"

# PROPAGATED CLOCKS
# Port budgets count from the mean register arrival, which exists only once the
# tree is built, so every constraint is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPARE FLOPS
# Marked dont_touch again (flow/clock_detach.tcl), before any repair.
foreach name $::spare_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[[$inst findITerm CLK] getNet] getSigType] eq "CLOCK"} {
    error "Spare flop $name is missing or on a clock net after the tree."
  }
  $inst setDoNotTouch 1
}

# REPAIR
# Setup and hold in the flow's constraints. Hold in the scan modes, where the
# test clock muxes put the SPI and ADC flops on core_clk, is repaired by the
# ECO stage on the routed design (flow/eco_repair.tcl).
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
