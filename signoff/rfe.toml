# Sign-off configuration of the rfe block

include = "signoff/rfe_block.toml"

[files]
def = "build/rfe/final/rfe.def"
gds = "build/rfe/final/rfe.gds"

# Kit DRC deck
# The kit's extra rules take over an hour on this die, and a release of a block over 10,000 cells
# leaves them out, so every run here leaves them out too. signoff/rfe_extra.toml runs the same
# configuration with them.
[decks]
extra_rules = false
