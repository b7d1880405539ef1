# ============================================================================
# icic.toml
# Sign-off configuration of the flat level icic
# ============================================================================

include = "signoff/icic.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/icic_synth.v"
def   = "build/flow/results/ihp-sg13g2/icic/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/icic/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/icic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/icic_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power and decks
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

[decks]
extra_rules = false
