# Sign-off configuration of the early-start change with the kit's extra DRC rules
#
# The configuration of signoff/rfe_start_early.toml, with the kit's extra rule set turned on. As for the
# release layout, it is run on its own:
#   signoff run signoff/rfe_start_early_extra.toml --only drc --out build/signoff/rfe_start_early_extra

include = "signoff/rfe_start_early_block.toml"

[decks]
extra_rules = true
