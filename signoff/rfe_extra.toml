# Sign-off configuration of the rfe block with the kit's extra DRC rules
#
# The configuration of signoff/rfe.toml, with the kit's extra rule set turned on. The sign-off
# runs them partly in tiles and takes over an hour on this die, so it is run on its own:
#   signoff run signoff/rfe_extra.toml --only drc --out build/signoff/rfe_extra
# The markers by rule and the reason for each are in the run records (extra DRC rules).

include = "signoff/rfe_block.toml"

[files]
def = "build/rfe/final/rfe.def"
gds = "build/rfe/final/rfe.gds"

[decks]
extra_rules = true
