source flow/setup.tcl

set results $::env(PLACE_RESULTS)
set reports $::env(PLACE_REPORTS)
set stage $::env(PLACE_STAGE)
set odb_file [dict get {global 3_3_place_gp.odb detailed 3_place.odb} $stage]
file mkdir $reports

foreach lib [slow_libraries [list $snapshot_master $psum_master $grid_master]] {
  read_liberty $lib
}
read_db $results/$odb_file
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_place_worst_paths.rpt

set summary [open $reports/${stage}_place_summary.rpt w]
puts $summary "stage $stage placement, slow corner, func mode"
puts $summary [format "wns %.3f ns" [sta::worst_slack -max]]
puts $summary [format "tns %.3f ns" [sta::total_negative_slack -max]]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller]} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts $summary [format "standard cells %d, %.0f um2" $cells $area]
close $summary
puts [read [open $reports/${stage}_place_summary.rpt]]
