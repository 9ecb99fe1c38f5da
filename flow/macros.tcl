source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

foreach master_name [list $snapshot_master $psum_master $grid_master] {
  set count [llength [macro_insts $master_name]]
  if {$count != 2} {
    error "Expected two instances of $master_name, found $count."
  }
}

# SNAPSHOT SRAMS
# Flush with the north edge at the east end, pins facing south towards the
# replay capture registers. The north-west corner stays free for the ADC
# front end and the clock entries.
lassign [master_size $snapshot_master] snap_width snap_height
lassign [macro_insts $snapshot_master] snap0 snap1
set snap_y [expr {$core_top - $snap_height}]
set snap1_x [expr {$core_right - $snap_width}]
set snap0_x [expr {$snap1_x - $macro_gap - $snap_width}]
place_sram $snap0 $snap0_x $snap_y R0
place_sram $snap1 $snap1_x $snap_y R0

# GRID SRAMS
# Flush with the south edge at the east end, mirrored so the pins face north
# towards the accumulator capture registers.
lassign [master_size $grid_master] grid_width grid_height
lassign [macro_insts $grid_master] grid0 grid1
set grid1_x [expr {$core_right - $grid_width}]
set grid0_x [expr {$grid1_x - $macro_gap - $grid_width}]
place_sram $grid0 $grid0_x $core_bottom MX
place_sram $grid1 $grid1_x $core_bottom MX

# PARTIAL-SUM SRAMS
# Flush with the east edge, centred between the snapshot and grid rows. psum0
# sits above with its pins facing south and psum1 below, mirrored, with its
# pins facing north, so both ports open onto one channel.
lassign [master_size $psum_master] psum_width psum_height
lassign [macro_insts $psum_master] psum0 psum1
set psum_x [expr {$core_right - $psum_width}]
set free_bottom [expr {$core_bottom + $grid_height}]
set free_top [expr {$core_top - $snap_height}]
set channel_centre [expr {round(($free_bottom + $free_top) / 2.0)}]
set channel_bottom [expr {$channel_centre - $psum_channel / 2.0}]
set channel_top [expr {$channel_centre + $psum_channel / 2.0}]
place_sram $psum0 $psum_x $channel_top R0
place_sram $psum1 $psum_x [expr {$channel_bottom - $psum_height}] MX

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The gaps between side-by-side macros carry no logic.
set snap_gap [odb::dbBlockage_create $block [dbu [expr {$snap0_x + $snap_width}]] [dbu $snap_y] \
  [dbu $snap1_x] [dbu $core_top]]
$snap_gap setSoft
set grid_gap [odb::dbBlockage_create $block [dbu [expr {$grid0_x + $grid_width}]] [dbu $core_bottom] \
  [dbu $grid1_x] [dbu [expr {$core_bottom + $grid_height}]]]
$grid_gap setSoft

# PSUM PORT LOGIC
# The psum channel holds the logic at the psum SRAM pins: the drivers of their
# address, enable, write data and bit-mask pins, the read multiplexers on their
# read data and the capture flops behind those. It is found by query on the
# netlist, not by name, since flat synthesis names only the flops. The tie
# cells of the SRAM pins, which flow/tie_cells.tcl puts beside their pins,
# join too, since the global placer keeps every other cell out of the region.
# The cells join a group whose region is the channel, so that global
# placement puts them between the two pin edges; the region is released before
# the resize step (flow/channel_release.tcl), so that repair, detailed
# placement and the tree may add their own cells in the channel. A partial
# placement blockage, tried in the runs up to the seventh, was taken as a
# full blockage by the detailed placer and left the channel empty. The region
# spans the whole channel, halos too: the global placer counts the halos as
# fixed area, and a region of the channel's rows alone has less free area
# than that (GPL-0302 and a diverged placement, GPL-0305).
proc psum_port_cells {srams} {
  set cells [dict create]
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [string match *CLK* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {$inst eq $sram || [$master isBlock]} {
          continue
        }
        if {[string match sg13g2_tie* [$master getName]]} {
          dict set cells [$inst getName] tie
        } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
          dict set cells [$inst getName] driver
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          dict set cells [$inst getName] read
        }
      }
    }
  }
  # The capture flops behind the read multiplexers.
  set block [ord::get_db_block]
  dict for {name role} $cells {
    if {$role ne "read"} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$inst getMaster] isSequential] && ![dict exists $cells [$inst getName]]} {
          dict set cells [$inst getName] capture
        }
      }
    }
  }
  return $cells
}

set port_cells [psum_port_cells [list $psum0 $psum1]]
set channel_region [odb::dbRegion_create $block psum_channel]
$channel_region setRegionType INCLUSIVE
odb::dbBox_create $channel_region [dbu $psum_x] [dbu $channel_bottom] [dbu $core_right] [dbu $channel_top]
set channel_group [odb::dbGroup_create $channel_region psum_port]
set roles [dict create driver 0 read 0 capture 0 tie 0]
dict for {name role} $port_cells {
  $channel_group addInst [$block findInst $name]
  dict incr roles $role
}
puts [format "psum port group: %d drivers, %d read cells, %d capture flops, %d tie cells in the channel (%.1f, %.1f) to (%.1f, %.1f)" \
  [dict get $roles driver] [dict get $roles read] [dict get $roles capture] [dict get $roles tie] \
  $psum_x $channel_bottom $core_right $channel_top]
if {[dict get $roles driver] == 0 || [dict get $roles read] == 0 || [dict get $roles capture] == 0} {
  error "The psum port group misses a part of the port logic."
}
