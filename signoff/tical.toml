# ==============================================================================
# tical.toml
# Sign-off configuration of the flat block
# ==============================================================================

include = "signoff/tical.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/tical.v"
odb   = "build/flow/final/tical.odb"
gds   = "build/flow/final/tical.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_a"
sdc  = ["sdc/tical_func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["sdc/tical_func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/tical_shift.sdc"]

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
