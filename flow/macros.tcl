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
# The gaps between side-by-side macros carry no logic. The psum channel holds
# the psum port logic, so it is only thinned out to keep its mouth routable.
set snap_gap [odb::dbBlockage_create $block [dbu [expr {$snap0_x + $snap_width}]] [dbu $snap_y] \
  [dbu $snap1_x] [dbu $core_top]]
$snap_gap setSoft
set grid_gap [odb::dbBlockage_create $block [dbu [expr {$grid0_x + $grid_width}]] [dbu $core_bottom] \
  [dbu $grid1_x] [dbu [expr {$core_bottom + $grid_height}]]]
$grid_gap setSoft
create_blockage -region [list $psum_x $channel_bottom $core_right $channel_top] -max_density 50
