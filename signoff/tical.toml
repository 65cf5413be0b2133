# ==============================================================================
# tical.toml
# Sign-off configuration of the flat block
# ==============================================================================

include = ["signoff/tical.limits.toml", "signoff/tical.sources.toml", "signoff/tical_shared.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/tical.v"
odb   = "build/flow/final/tical.odb"
gds   = "build/flow/final/tical.gds"
