foreach name {HANDOFF_ODB HANDOFF_SPEF_DIR} {
  if {![info exists ::env($name)]} {
    puts "HANDOFF EXTRACT FAIL: $name is not set"
    exit 1
  }
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set corner_capacitance {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# CUT RESISTANCES
# The platform's cut resistances are a tenth of the technology LEF's, and
# sign-off extracts with the LEF's, so they are taken from there.
source [file join [file dirname [info script]] setup.tcl]
set cuts [lef_cut_resistances $tech_lef]
if {[dict size $cuts] < 7} {
  puts "HANDOFF EXTRACT FAIL: only [dict size $cuts] cut resistances found in $tech_lef"
  exit 1
}

read_db $::env(HANDOFF_ODB)
dict for {layer ohms} $cuts {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    puts "HANDOFF EXTRACT FAIL: cut layer $layer of the LEF is not in the database"
    exit 1
  }
  $tech_layer setResistance $ohms
  puts "Extraction: $layer $ohms ohm a cut"
}

# EXTRACTION
# adjust_rc scales the values as extracted, not the last adjusted ones, so each
# corner takes its factor whole. No database is written, since the extractor
# reorders the wires of each net.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir $::env(HANDOFF_SPEF_DIR)
foreach {corner factor} $corner_capacitance {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(HANDOFF_SPEF_DIR)/omegna_acq_$corner.spef
  puts "Extraction: $corner, capacitance $factor times nominal"
}
puts "HANDOFF EXTRACT DONE"
