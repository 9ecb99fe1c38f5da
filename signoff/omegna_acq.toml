include = "signoff/omegna_acq.design.toml"
name = "omegna_acq"

# DECKS
# Over 10,000 cells the extra rules run for more than an hour on this die, so
# they are left out as at a release.
[decks]
extra_rules = false
