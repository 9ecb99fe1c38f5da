# ECO EXTRACTION
# Parasitics of a routed design for the ECO repair of one mode, written as
# SPEF in a session of its own: the extractor reorders each net's wires in
# the database, and the detailed router then refuses some of them (DRT-1010,
# a non-orthogonal wire at an SRAM pin), so no database is written here.
# Environment: ECO_IN (database) and ECO_SPEF.
source [file join [file dirname [info script]] setup.tcl]

foreach name {ECO_IN ECO_SPEF} {
  if {![info exists ::env($name)]} {
    error "ECO: $name is not set."
  }
}
read_db $::env(ECO_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "ECO EXTRACT DONE"
