# Sign-off configuration of the early-start change

include = "signoff/rfe_start_early_block.toml"

# Kit DRC deck, without the extra rules as for the release layout
[decks]
extra_rules = false
