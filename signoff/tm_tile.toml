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

# The tile reads each hit slot's x and valid bit only. Bits 16 to 28 are
# reserved, and bits 29 and 30 repeat the layer that word_layer gives for
# the whole word; the port keeps the hit format whole.
[[allow]]
what   = "unread_input"
names  = [
  "word_data[16]", "word_data[17]", "word_data[18]", "word_data[19]", "word_data[20]", "word_data[21]",
  "word_data[22]", "word_data[23]", "word_data[24]", "word_data[25]", "word_data[26]", "word_data[27]",
  "word_data[28]", "word_data[29]", "word_data[30]", "word_data[48]", "word_data[49]", "word_data[50]",
  "word_data[51]", "word_data[52]", "word_data[53]", "word_data[54]", "word_data[55]", "word_data[56]",
  "word_data[57]", "word_data[58]", "word_data[59]", "word_data[60]", "word_data[61]", "word_data[62]",
  "word_data[80]", "word_data[81]", "word_data[82]", "word_data[83]", "word_data[84]", "word_data[85]",
  "word_data[86]", "word_data[87]", "word_data[88]", "word_data[89]", "word_data[90]", "word_data[91]",
  "word_data[92]", "word_data[93]", "word_data[94]", "word_data[112]", "word_data[113]", "word_data[114]",
  "word_data[115]", "word_data[116]", "word_data[117]", "word_data[118]", "word_data[119]", "word_data[120]",
  "word_data[121]", "word_data[122]", "word_data[123]", "word_data[124]", "word_data[125]", "word_data[126]",
]
reason = "reserved bits and the per-slot layer of each hit word, which word_layer gives for the whole word"
