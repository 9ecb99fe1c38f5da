include = "signoff/omegna_acq.design.toml"
name = "omegna_acq"

# DECKS
# The kit's extra rules and the fill rules on the whole die, run once on the
# final layout with --only drc. They take about an hour here.
[decks]
extra_rules = true
