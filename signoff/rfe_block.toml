# Sources of the rfe block's release, shared by rfe.toml, rfe_extra.toml and rfe_spare_trial.toml

include = "signoff/rfe_common.toml"
design = "design.json"

[files]
synth = "build/rfe/synth/rfe_synth.v"
