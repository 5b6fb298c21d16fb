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
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name = ["rst_fast_n", "rst_half_n", "rst_smp_n", "run", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["wt_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what   = "constant_output"
names  = ["stat_agc_gain[12]", "stat_agc_gain[13]", "stat_agc_gain[14]", "stat_agc_gain[15]"]
reason = "the status word is {4'b0, G} with a 12-bit gain, as the interface gives it"
