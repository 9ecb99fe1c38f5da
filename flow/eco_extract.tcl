# ECO EXTRACTION
# Parasitics of a routed design for the ECO repair of one mode, at the RC of
# each sign-off corner, written as SPEF in a session of its own: the extractor
# reorders each net's wires in the database, and the detailed router then
# refuses some of them (DRT-1010, a non-orthogonal wire at an SRAM pin), so no
# database is written here.
#
# Sign-off extracts with the kit's OpenRCX rules and the cut resistances of the
# kit's technology LEF, then takes the capacitance at 1.12 times nominal at the
# slow corner and 0.88 times at the fast one, with nominal resistance (the
# *C_UNIT and *R_UNIT lines of the SPEF that sign-off wrote in run 07). The
# same is done here, so that the ECO repair sees the figures that sign-off
# judges. The flow's own cut resistances (the platform's layer file) are a
# tenth of the LEF's and are replaced for the extraction.
# Environment: ECO_IN (database), ECO_SPEF_SLOW and ECO_SPEF_FAST.
source [file join [file dirname [info script]] setup.tcl]

foreach name {ECO_IN ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![info exists ::env($name)]} {
    error "ECO: $name is not set."
  }
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set corner_capacitance {slow 1.12 fast 0.88}

read_db $::env(ECO_IN)
set cuts [lef_cut_resistances $tech_lef]
if {[dict size $cuts] < 7} {
  error "ECO: only [dict size $cuts] cut resistances found in $tech_lef."
}
dict for {layer ohms} $cuts {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer ne "NULL"} {
    $tech_layer setResistance $ohms
    puts "ECO extraction: $layer $ohms ohm a cut"
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
# adjust_rc scales the capacitance as extracted, not as last adjusted.
foreach {corner factor} $corner_capacitance {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(ECO_SPEF_[string toupper $corner])
  puts "ECO extraction: $corner corner, capacitance $factor times nominal"
}
puts "ECO EXTRACT DONE"
