# Sources, layout and start of the early-start change, shared by rfe_start_early.toml and rfe_start_early_extra.toml

include = "signoff/rfe_common.toml"
design = "$change/source/design.json"

# The change's build, or with -D change=... a variant of it
[vars]
change = "build/rfe-start-early"

[files]
synth = "$change/synth/rfe_synth.v"
def = "$change/rfe.def"
gds = "$change/rfe.gds"

# Metal only on the routed release 2.1 layout
[frozen]
start = "build/rfe/final/rfe.def"
keep = ["base_layers", "pins", "pin_order", "ports", "outline"]
reason = "the early-start event and ID version 2 are wired from spare cells on the signal layers alone, and the clock gates of the three clusters that hold its flip-flops are opened for good"

# Keep every cell of the start as it is
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
