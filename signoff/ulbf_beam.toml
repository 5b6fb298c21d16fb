# ============================================================================
# ulbf_beam.toml -- sign-off configuration of the beam partition
# ============================================================================

include = "signoff/ulbf_beam.limits.toml"
design  = "designs/ulbf_beam.json"

# The three clocks come from one root at the top and keep a fixed phase
related_clocks = [["clk_fast", "clk_half", "clk_smp"]]

[files]
synth = "build/ulbf_beam/synth.v"
odb   = "build/ulbf_beam/final.odb"
gds   = "build/ulbf_beam/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ulbf_beam.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulbf_beam.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"
