source [file join [file dirname [info script]] setup.tcl]

# SCAN FLOPS
# Every flop is swapped for its scan twin here so that placement and timing
# see the final cells. On this kit scan_replace fails once the power grid
# exists, so it runs before the grid. The chains are stitched by location
# after placement.
set_dft_config -max_chains $scan_chain_count -clock_mixing clock_mix
scan_replace
