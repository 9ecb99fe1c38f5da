foreach name {HANDOFF_ODB HANDOFF_LEF HANDOFF_VERILOG HANDOFF_VERILOG_PWR} {
  if {![info exists ::env($name)]} {
    puts "HANDOFF ABSTRACT FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(HANDOFF_ODB)

# LEF ABSTRACT
file mkdir [file dirname $::env(HANDOFF_LEF)]
write_abstract_lef $::env(HANDOFF_LEF)
puts "Abstract: $::env(HANDOFF_LEF)"

# NETLISTS
# Fillers, pad ring spacers and bond pads are layout only and have no model,
# so both netlists leave them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(HANDOFF_VERILOG)]
write_verilog -remove_cells $physical $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_VERILOG_PWR)
puts "Netlists: $::env(HANDOFF_VERILOG), $::env(HANDOFF_VERILOG_PWR), without [llength $physical] layout-only masters"
puts "HANDOFF ABSTRACT DONE"
