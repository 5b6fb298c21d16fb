# ============================================================================
# ulbf_top.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/ulbf_top.limits.toml"
design  = "design.json"

[files]
synth = "build/ulbf_top/synth.v"
odb   = "build/ulbf_top/final.odb"
gds   = "build/ulbf_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ulbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulbf_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["sysref"]
modes    = ["func"]
input_ns = [0.0, 0.350]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ulbf_beam"
lef  = "build/ulbf_beam/views/ulbf_beam.lef"
gds  = "build/ulbf_beam/views/ulbf_beam.gds"
lib  = { slow = "build/ulbf_beam/views/ulbf_beam_SS.lib", typical = "build/ulbf_beam/views/ulbf_beam_TT.lib", fast = "build/ulbf_beam/views/ulbf_beam_FF.lib" }

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

# In functional operation the chain ends carry the last flops' state and are
# timed against clk_fast with the budget that the partition gives its own.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.300]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the top's flops before placement and its own chains are stitched after it; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain of the top changes clock domain"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "the port takes every write as a full 32-bit write and has no protection levels"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axil_aresetn"]
reason = "asynchronous resets from outside pins, released through two-stage synchronizers"

[[crossing]]
scheme = "static"
from   = ["u_beam*.stat_agc_gain[12]", "u_beam*.stat_agc_gain[13]",
          "u_beam*.stat_agc_gain[14]", "u_beam*.stat_agc_gain[15]"]
to     = ["s_axil_rdata[*]_reg"]
reason = "the gain is 12 bits wide and the partition ties these status bits to 0, so its timing view gives them no arc"
