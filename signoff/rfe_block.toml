# Sources of the rfe block's release, shared by rfe.toml and rfe_extra.toml

include = "signoff/rfe_common.toml"
design = "design.json"

[files]
synth = "build/rfe/synth/rfe_synth.v"
