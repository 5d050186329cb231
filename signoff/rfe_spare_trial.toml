# Sign-off configuration of the trial change in spare cells

include = "signoff/rfe_common.toml"

# Patched copy of the RTL and the bench, which the trial layout must equal
design = "build/rfe-spare-trial/source/design.json"

# The trial layout, or with -D trial=... a variant of it
[vars]
trial = "build/rfe-spare-trial"

[files]
synth = "$trial/synth/rfe_synth.v"
def = "$trial/rfe.def"
gds = "$trial/rfe.gds"

# Metal only on the routed layout
[frozen]
start = "build/rfe/final/rfe.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the load flag is wired from spare cells on the signal layers alone"

# Kit DRC deck, without the extra rules as for the release layout
[decks]
extra_rules = false
