# Releases the psum channel's placement region (flow/macros.tcl) once global
# placement has put the psum port logic in the channel. The detailed placer
# takes a region as a fence that no other cell may enter, which would keep
# repair buffers, tree buffers and ECO cells out of the channel; from here on
# the cells stay where global placement put them, legalized in place.
set block [ord::get_db_block]
set group [$block findGroup psum_port]
if {$group eq "NULL"} {
  error "The psum port group is missing."
}
set region [$group getRegion]
set members [$group getInsts]
set inside 0
set boxes [$region getBoundaries]
foreach inst $members {
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      incr inside
      break
    }
  }
  $group removeInst $inst
}
puts "psum port group: $inside of [llength $members] cells inside the channel after global placement, region released"
if {$inside < [llength $members]} {
  error "Global placement left psum port cells outside the channel."
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
