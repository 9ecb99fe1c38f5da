source [file join [file dirname [info script]] setup.tcl]

# PROPAGATED CLOCKS
# Port budgets count from the mean register arrival, which exists only once the
# tree is built, so every constraint is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
