# The idle power: the same workload run, over the longest stretch in which the
# engine clock gate stays closed, before START: the engine idle between
# searches while the front end captures the snapshot and the host writes the
# registers (specification, Power). Run with --only power,ir.
include = "signoff/omegna_acq.implementation.toml"
name = "omegna_acq_idle"

[decks]
extra_rules = false

# POWER WINDOW
# 32,321 core_clk cycles, derived by scripts/power_window.sh from a traced run
# of the workload; it fails when they are not inside that stretch.
[power]
from_ns = 315
to_ns = 323525
