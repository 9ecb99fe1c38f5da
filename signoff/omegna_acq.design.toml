# The design's configuration: the implementation's part and the power window
# of the workload.
include = "signoff/omegna_acq.implementation.toml"

# POWER WINDOW
# The workload power is that of the sustained search (specification, Power):
# from the core_clk edge that accepts START to the rise of status_irq
# (SEARCH_DONE), 66,949 core_clk cycles. The locked bench prints no times, so
# scripts/power_window.sh derived these two from a traced run of the same
# bench and workload (+test=workload, seed 1); it fails when they are not
# inside the search.
[power]
from_ns = 323525
to_ns = 993015

# POWER GOAL
# Release 1.1 recovers power: at least 15% below the 51.848 mW that the
# release 1.0 layout draws over the same search window (run record Power over
# the search, release 1.0 layout).
[[goal]]
figure = "power_mw"
max = 44.07

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/peak_sort_ahead_equal.patch"
fails = "bench"
