# ============================================================================
# tm_core.toml - sign-off configuration of the track matcher core
# ============================================================================

include = ["signoff/tm_core.limits.toml", "signoff/tm_core.bumps.toml"]
design  = "signoff/designs/tm_core.json"

# The top holds about 150,000 cells and eight blocks, so every tool gets
# three times its usual time
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/tm_core/synth/tm_core.v"
def   = "build/tm_core/final/tm_core.def"
gds   = "build/tm_core/final/tm_core.gds"

[[macro]]
name = "fakeram_256x128"

# The tile is judged by its own run on the same GDS
[[macro]]
name = "tm_tile"
lef  = "build/tm_tile/views/tm_tile.lef"
gds  = "build/tm_tile/final/tm_tile.gds"
lib  = { slow = "build/tm_tile/views/tm_tile_SS.lib", typical = "build/tm_tile/views/tm_tile_TT.lib", fast = "build/tm_tile/views/tm_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tm_core.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/tm_core.sdc"]
vars = { TIMING_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/tm_core.sdc"]
vars = { TIMING_MODE = "capture" }

[[mode]]
name = "bist"
sdc  = ["constraints/tm_core.sdc"]
vars = { TIMING_MODE = "bist" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The ready of each input link and the ready of the result link share the
# budget of their own interface
[[timing.port]]
name      = ["seed_ready", "hit_ready"]
output_ns = [0.0, 0.270]

[[timing.port]]
name     = "result_ready"
input_ns = [0.0, 0.300]

# The test modes keep the functional budgets of the data ports
[[timing.port]]
name     = ["seed_*", "hit_*"]
modes    = ["shift", "capture", "bist"]
input_ns = [0.0, 0.270]

[[timing.port]]
name      = "result_*"
modes     = ["shift", "capture", "bist"]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Tester pins, timed while shifting. Each chain leaves its tile through a
# lockup latch that opens on the falling edge, which leaves 30 % to the tester.
# scan_en has the same budget, and is free only in shift mode.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "each reset asserts asynchronously and is released through tm_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TRST resets the TAP directly as IEEE 1149.1 defines it; TMS is held high while it is released, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "other"
from   = ["*u_core_reset_sync*"]
to     = ["ring_in_ready", "ring_out_valid"]
reason = "a core reset drops the ring handshake outputs at once, and the FIFO handshake, itself synchronized, keeps them low past its release"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["*meta*"]
reason = "Gray pointers of both ring FIFOs, the reset flags passed between ring_clk and core_clk, the BIST request and the BIST done flag each enter the other domain through tm_sync"

[[crossing]]
scheme = "qualified"
from   = ["*u_mbist*"]
to     = ["*u_tap*"]
reason = "the BIST status word is stable once done is set, and the TAP captures it through a select that the synchronized done drives"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_cdc*"]
reason = "a ring FIFO word is written before the Gray pointer that exposes it and is read only while the synchronized pointers say it is there"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_tile_*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the RTL only declares the ports. The chains drive each tile's scan_in from the top's lockup latches, where the RTL ties it to the top's scan_in ports; with scan_en at 0 a tile never reads scan_in (the tile's own equiv and rtl checks hold scan_en at 0), so both sides hold those pins at 0"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "DLLx1 lockup latches at the end of each top segment and between clock domains hold the shifted bit for half a cycle"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The feed points of sign-off's drop analysis, one bump pad of the 50 um grid
# as four points on the M9 strap of its rail, are in signoff/tm_core.bumps.toml,
# which scripts/bumps.py writes from the top's grid (make bumps).

# The loader reads each hit slot's x, layer and valid bit. Bits 16 to 28
# are reserved in the hit format, and the port keeps the format whole.
[[allow]]
what   = "unread_input"
names  = [
  "hit_data[16]", "hit_data[17]", "hit_data[18]", "hit_data[19]", "hit_data[20]", "hit_data[21]",
  "hit_data[22]", "hit_data[23]", "hit_data[24]", "hit_data[25]", "hit_data[26]", "hit_data[27]",
  "hit_data[28]", "hit_data[48]", "hit_data[49]", "hit_data[50]", "hit_data[51]", "hit_data[52]",
  "hit_data[53]", "hit_data[54]", "hit_data[55]", "hit_data[56]", "hit_data[57]", "hit_data[58]",
  "hit_data[59]", "hit_data[60]", "hit_data[80]", "hit_data[81]", "hit_data[82]", "hit_data[83]",
  "hit_data[84]", "hit_data[85]", "hit_data[86]", "hit_data[87]", "hit_data[88]", "hit_data[89]",
  "hit_data[90]", "hit_data[91]", "hit_data[92]", "hit_data[112]", "hit_data[113]", "hit_data[114]",
  "hit_data[115]", "hit_data[116]", "hit_data[117]", "hit_data[118]", "hit_data[119]", "hit_data[120]",
  "hit_data[121]", "hit_data[122]", "hit_data[123]", "hit_data[124]",
]
reason = "reserved bits 16 to 28 of each hit slot"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "tm_dispatch"
text   = ["if (!bist_req) begin"]
reason = "tm_mbist drops bist_req at the edge that raises bist_done and cannot start again while bist_grant is high, so bist_req is always low in BIST_DONE and the state never waits there"
