# ==============================================================================
# tical_ovr.toml
# Sign-off configuration of the overrange-flag change
# ==============================================================================

include = ["signoff/tical_ovr.limits.toml", "signoff/tical.sources.toml", "signoff/tical_shared.toml"]
design  = "build/eco/ovr_flags/design.json"

# The change's RTL and bench are the base's with the patches of eco/ovr_flags
# applied, and its layout is the base's routed database with the spares
# re-wired in metal (make ovr-layout)
[files]
synth = "build/eco/ovr_flags/synth/tical.v"
odb   = "build/eco/ovr_flags/final/tical.odb"
gds   = "build/eco/ovr_flags/final/tical.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start = "build/flow/final/tical.odb"
keep  = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
