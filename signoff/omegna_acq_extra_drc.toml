include = "signoff/omegna_acq.design.toml"
name = "omegna_acq"

# Each rule group of the DRC runs under a time-out of three hours on a die of
# this size. The latch-up group (LU.c) and the group of the remaining extra
# rules took 4 h 13 min and 4 h 24 min on the closure layout, so the time-outs
# are doubled here; a group that still does not end fails the run.
patience = 2

# DECKS
# The kit's extra rules and the fill rules on the whole die, run once on the
# final layout with --only drc. Their longest groups take hours on this die.
[decks]
extra_rules = true
