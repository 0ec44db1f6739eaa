# ============================================================================
# tm_tile.toml - sign-off configuration of the matching tile
# ============================================================================

include = "signoff/tm_tile.limits.toml"
design  = "signoff/designs/tm_tile.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/tm_tile/synth/tm_tile.v"
def   = "build/tm_tile/final/tm_tile.def"
gds   = "build/tm_tile/final/tm_tile.gds"

# The tile holds no SRAM, but the top's bench that tests it in place does
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The tile has no BIST logic and no test-mode input, so capture and bist
# time it as func does
[[mode]]
name = "func"
sdc  = ["constraints/tm_tile.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/tm_tile.sdc"]
vars = { TIMING_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/tm_tile.sdc"]
vars = { TIMING_MODE = "capture" }

[[mode]]
name = "bist"
sdc  = ["constraints/tm_tile.sdc"]
vars = { TIMING_MODE = "bist" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The last flop of each chain drives scan_out through a lockup latch that
# opens on the falling edge, so half the period is already spent inside
[[timing.port]]
name       = "scan_out*"
output_pct = [0, 30]

# Every port is registered at the tile edge. The top's spine register path
# takes 60 % of the period and the tile keeps 40 % (derived in the SDC).
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the RTL only declares the ports"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "DLLx1 lockup latches at each chain's tile exit hold the shifted bit for half a cycle across clock branches"
