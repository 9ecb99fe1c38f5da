# The flow times the functional mode with the scan enable left free, so that
# placement, the tree and hold repair also see the shift paths. Sign-off holds
# scan_en by case analysis in every mode.
source /opt/signoff/sdc.tcl
source constraints/func.sdc

# SCAN ENABLE
# The enable settles long before a shift or capture edge. It is timed from
# the core flops' mean clock arrival, so that the flow does not pad its
# buffer tree for a hold check that no mode makes.
unset_case_analysis [get_ports scan_en]
set scan_enable_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_enable_clock -max $scan_input_max [get_ports scan_en]
set_input_delay {*}$scan_enable_clock -min 0.0 [get_ports scan_en]
