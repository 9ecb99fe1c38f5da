source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set io_offset [expr {$bondpad_size + $sealring_offset}]

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO ROWS
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# PADS
# Sixteen equal slots per side between the corner cells, one pad centred in
# each, so the fill between neighbours is the same all round. place_pad takes
# the pad's lower edge along its row.
set span_start [expr {$io_offset + $io_length}]
set span [expr {$die_width - 2 * $span_start}]
set slot [expr {$span / 16.0}]
foreach side {north south west east} {
  set row IO_[string toupper $side]
  set index 0
  foreach name $pad_order($side) {
    set centre [expr {$slot * ($index + 0.5)}]
    if {$side in {west east}} {
      set location [expr {$die_height - $span_start - $centre - $pad_width / 2.0}]
    } else {
      set location [expr {$span_start + $centre - $pad_width / 2.0}]
    }
    place_pad -row $row -location $location u_pad_$name
    incr index
  }
}

# CORNERS AND FILL
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {NORTH SOUTH EAST WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]

remove_io_rows

# CORE ROWS
set core [$block getCoreArea]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f), %d rows" \
  $die_width $die_height [microns [$core dx]] [microns [$core dy]] \
  [microns [$core xMin]] [microns [$core yMin]] [llength [$block getRows]]]
