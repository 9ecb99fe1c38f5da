include = "signoff/omegna_acq.design.toml"
name = "omegna_acq-$variant"

# METAL REVISION
# Revision 2 (specification, Metal revision) is the base's routed database
# patched in metal on its spares: nothing of the base may move but the wires
# of the nets that the change rewires. files.synth is the revised RTL's
# synthesis, so equivalence proves the patched netlist against it. Run with
# -D variant=rev2.

[decks]
extra_rules = false

[frozen]
start = "build/flow/results/ihp-sg13g2/omegna_acq/rev2/base.odb"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
