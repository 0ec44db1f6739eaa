..
   ============================================================================
   spec.rst - track matcher core specification
   ============================================================================

================================
Track matcher core specification
================================

1 Design
========

The track matcher core (``tm_core``) is the matching stage of the first-level
trigger. It takes track seeds from the vertex detector, extrapolates each one
through the fringe field of the magnet to the four strip layers of the upstream
tracker, and searches the event's strip hits for the best straight line through
one hit of each layer. Every seed gives one 64-bit result with the matched hits,
a chi-square, and a momentum and charge estimate from the change of slope.

The hits of an event are written into 16 SRAMs, sorted by sector. Eight identical
tiles (``tm_tile``) do the matching. A tile loads the hits that lie in a track's
windows into its candidate buffers, walks every pair of hits in the two outer
layers in ``LANES`` parallel fit lanes, and keeps the pair with the lowest
chi-square. While the tiles match one event, the next one is loaded into the
other half of the memories.

The main figures are listed below.

========================  ==========================================
Item                      Value
========================  ==========================================
Clock                     core_clk 1.5 GHz (666.67 ps), ASAP7
Tiles                     8, with ``LANES`` = 5 fit lanes each
Memories                  16 SRAMs of 256 x 128 bits
Hits an event             up to 1,024 a layer
Candidates a track        up to 8 a layer
Full-window throughput    one track every 13 cycles a tile,
                          0.923 G tracks/s for the core
Size (estimate)           about 37,000 cells a tile, 35,000 in the top
========================  ==========================================

``LANES`` is set in the package ``tm_pkg`` and may be 2 to 6. It is never
overridden at instantiation. The ports, the transfer formats, the register map
and the outcome of every conflict at the ports are given in the *Track matcher
core interface* document. This document gives the function and the
implementation.

2 Number formats
================

All signed values are two's complement. The formats of the stored and computed
quantities are listed below.

=====================  =====  ================  ==========================
Quantity               Bits   Format            Unit of one LSB
=====================  =====  ================  ==========================
x, y, hit coordinate   16     signed            25 um
seed z                 16     signed            0.1 mm
layer z (``zl``)       16     unsigned          0.1 mm
slopes tx, ty          16     signed Q1.14      2^-14
window half-width      12     unsigned          25 um
stereo tangent         16     signed Q0.15      2^-15
``f1``, ``f2``         16     unsigned Q0.16    2^-16
A, B, C                12     signed            1/1024 of chi-square
chi-square             12     unsigned, sat.    1
``kslope``             16     unsigned Q2.14    2^-14
``kq``                 16     signed Q8.8       2^-8
q/p                    16     signed            set by ``kq``
=====================  =====  ================  ==========================

``sat16`` clamps a value to the range -32,768 to 32,767. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. Every other sum and
product in sections 3 to 7 is formed exactly, without wrapping.

The shift of 12 in the extrapolation follows from the units. A slope of one LSB
over one z LSB moves a track by 2^-14 x 0.1 mm = 6.1 nm, which is
0.1 mm x 2^-14 / 25 um = 2^-12 of a position LSB.

3 Extrapolation and windows
===========================

For each layer L the seed (x, y, tx, ty, z) is carried straight to the layer's
z and a window is opened around the crossing point::

    dz   = zl[L] - z
    xl   = sat16(x + ((tx * dz) >>> 12))
    yl   = sat16(y + ((ty * dz) >>> 12))
    off  = sat16((yl * tanl[L]) >>> 15)
    c    = sat16(xl + off)
    i    = min(15, |ty| >> 11)
    w    = win[L][i]
    lo   = sat16(c - w)
    hi   = sat16(c + w)

The stereo layers measure u = x + y tan(a), so the window centre carries the
stereo offset ``off``. A hit is in the window when ``lo <= u <= hi``. The
window table has 16 entries a layer, selected by ``|ty|`` in steps of 2,048
(0.125). The kink from the fringe field grows as the momentum falls and moves
the hits away from the straight line by up to kink x (zl - z_kink). The table is
filled by the integrator so that the lowest momentum to be found still falls
inside, and wider entries can be given to steep tracks.

4 Hit loading and the sector index
==================================

Each hit beat carries up to four hits of one layer. The loader takes the layer
of the lowest valid slot for every valid hit of the beat and appends the valid
hits in slot order to that layer's list. The list is packed densely, four hits a
word with slot 0 lowest, across sector boundaries, and every full word is
written at once to both copies of the layer in the loading buffer. At the close
of the event the last partial word is written with its empty slots invalid. A
layer holds at most 1,024 hits (256 words). Further hits of that layer are
dropped and set the hit-overflow status bit.

Within an event the hits of each layer must arrive in nondecreasing x order.
The beats of different layers may be interleaved freely. A beat without a valid
hit is accepted and stores nothing.

A layer is cut into 64 sectors of 1,024 LSB (25.6 mm)::

    sector(v) = (v + 32768) >> 10

The sector index holds, for each buffer, layer and sector s, the number
``first[s]`` of the first hit of the layer with a sector of s or more, or the
layer's hit count when there is none, and the hit count of each layer. It is
kept in flops and written as the hits arrive, so it is complete when the
event closes.

5 Candidate load and window filter
==================================

When a track is dispatched, the windows of its four layers are looked up in the
sector index of its buffer::

    start      = first[sector(lo)]
    end        = count                   if sector(hi) = 63
                 first[sector(hi) + 1]   otherwise
    start_word = start >> 2
    need       = ((end - 1) >> 2) - start_word + 1   if end > start, else 0

``need`` is the number of words that hold the hits of the sectors covered by
the window. A window of up to 8 hits that starts in any slot spans at most three
words, so a load brings three consecutive words of each layer (12 slots), as
long as the window's sectors hold no more than the window's own hits. When
any layer needs more than three, the load brings four words of each layer
(16 slots). A layer with ``need`` above 4 is truncated and the track's overflow
flag is set. Word ``start_word + k`` is read for k = 0 to 2 (or 3). A word at or
beyond the layer's last word, ``ceil(count / 4)``, is marked not kept and is
treated as empty, because it holds a stale word of an older event.

A load starts at the first hit of the window's lowest sector, not at the
window's own first hit, because the index has a grain of one sector. The result
is exact only while the hits of the window's sectors fit in the four words of a
16-slot load, counted from ``start_word``. At the design occupancy of 256 hits
a layer a sector holds four hits on average, so this holds except in dense jets.
Beyond it the layer is truncated and the overflow flag reports the loss, so a
result is never wrong without a flag. Full rate needs the same hits to fit in
three words (12 - (start mod 4) hits or fewer). Hit counts are held in 11 bits
(0 to 1,024), and word addresses ``start_word + k`` are compared with the last
word in 9 bits, so a load near word 255 is never wrapped into words 0 to 2.

The tile receives the words of a load in address order within each layer. For
every kept word, slots 0 to 3 are taken in order. A valid hit with
``lo <= u <= hi`` is in the window and is written to the layer's candidate
buffer as ``sat16(u - off)`` while the buffer holds fewer than 8 hits. The
in-window count keeps counting past 8. A hit's rank is its position 0 to 7 in
its buffer. The overflow flag of the result is set when any layer's in-window
count exceeds 8 or any layer was truncated.

6 Pair enumeration and fit lanes
================================

With m candidates in layer 0 and n in layer 3, the pairs are numbered
k = 0 to m·n - 1, with i = k div n (layer-0 rank) and j = k mod n (layer-3
rank). In enumeration cycle t, lane l takes pair k = t·LANES + l when k < m·n.
A track takes ``max(1, ceil(m·n / LANES))`` enumeration cycles.

A lane draws a line through the outer pair (x0, x3), predicts the middle layers,
takes the nearest candidate in each and forms the chi-square::

    d   = x3 - x0
    p1  = x0 + ((d * f1) >>> 16)
    p2  = x0 + ((d * f2) >>> 16)
    r1  = B1[h1] - p1        nearest h1 in layer 1, lowest rank on a tie of |r1|
    r2  = B2[h2] - p2        nearest h2 in layer 2, lowest rank on a tie of |r2|
    s1  = clamp(r1, -1023, 1023)
    s2  = clamp(r2, -1023, 1023)
    chi2 = clamp((A*s1*s1 + B*s1*s2 + C*s2*s2) >>> 10, 0, 4095)

A pair has no candidate when layer 1 or layer 2 holds no hit.

The constants follow from the layer positions. With ``zeta_L = zl[L] - zl[0]``,
the middle layers lie at the fractions ``f1 = zeta_1 / zeta_3`` and
``f2 = zeta_2 / zeta_3`` of the span. The least-squares chi-square of a straight
line through four points of equal resolution sigma is the quadratic form of the
residual projector ``I - H``, where ``H`` is the hat matrix of the fit::

    H[a][b] = 1/4 + (zeta_a - mean) (zeta_b - mean) / sum_L (zeta_L - mean)^2

Measured from the line through the outer pair, only the middle residuals are
nonzero, so ``chi2 = A s1^2 + B s1 s2 + C s2^2`` with
``A = (1 - H[1][1]) 1024 / sigma^2``, ``B = -2 H[1][2] 1024 / sigma^2`` and
``C = (1 - H[2][2]) 1024 / sigma^2``, sigma in position LSB. For the layers at
2,300, 2,350, 2,550 and 2,600 mm, ``1 - H[1][1] = 1 - H[2][2] = 0.596`` and
``H[1][2] = 0.096``. With sigma = 4 LSB (100 um) this gives A = C = 38 and
B = -12.

7 Best select, q/p and charge
=============================

The tile keeps the pair with the smallest chi-square over all pairs that have a
candidate, and the lowest k on a tie. The compare and select is a one-cycle
loop, so the order of the pairs fixes the outcome and the result does not depend
on ``LANES``. The track is found when a candidate exists and its chi-square is
at most ``chi2max``.

For the best pair the fitted slope and the kink against the seed slope give the
momentum::

    slope  = (d * kslope) >>> 14
    kink   = slope - tx
    qop    = sat16((kink * kq) >>> 8)
    charge = qop[15]

The slope of a pair is d x 25 um / (zeta_3 x 0.1 mm). In Q1.14 that is
``d * 2^14 / (4 zeta_3)``, so ``kslope = 2^28 / (4 zeta_3)`` (22,370 for a span
of 300 mm). A fringe field of integral BL gives a kink of 0.3 BL q/p (T m,
GeV/c). For a q/p scale of s LSB per (GeV/c)^-1, ``kq = 256 s / (0.3 BL 2^14)``.

When no candidate exists, or the best one fails the chi-square cut, the result
carries found = 0, q/p = 0, charge = 0, chi-square 4095 and all ranks 0.

8 Memories and buffer ownership
===============================

The 16 SRAMs (``fakeram_256x128``, four hits a word) are organized as 4 layers x
2 bank copies x 2 event buffers. An SRAM is numbered {buffer, copy, layer}.
``tm_bank`` b holds layer b mod 4, copy b div 4, and the SRAMs of both event
buffers. The two copies of a layer always hold the same words, so two tiles can
read one layer in the same cycle.

One buffer is loaded while the other is matched. The loader owns a buffer from
the first beat of an event until the event closes. The buffer then belongs to
dispatch until the last load of the event's last seed has been issued, after
which it is released to the loader. The buffers are used in turn, the first
event after reset going to buffer 0. The two buffers are separate SRAMs, so a
write of the loading buffer never meets a read of the matching buffer. The
sector index keeps one set of entries a buffer with the same ownership.

The banks are read in a fixed rotation, in which bank b serves tile
(b + c) mod 8 in cycle c. A tile therefore receives one word every cycle, and the layer of
the bank that it sees steps through all four layers every four cycles. Any 12
consecutive cycles bring three words of each layer, and any 16 bring four. The
read path is registered at every stage and has a fixed latency. Its stages are
listed below.

===========  ================================================================
Edge         Stage
===========  ================================================================
n            dispatch presents the read request to the bank
n+1          address register at the SRAM pins
n+2          SRAM access (218 ps)
n+3          ping-pong read mux and bank read register beside the SRAM
n+4          crossbar select and spine register beside the tile
n+5          tile input register
n+6          window filter, stereo correction and candidate buffer write
===========  ================================================================

9 Throughput
============

A tile's input port takes one word a cycle, so a track with S load slots
(12 or 16) occupies it for S cycles. Matching takes ``ceil(m·n / LANES)``
cycles of the lanes, at least one. A tile therefore starts a track at most
every ``max(ceil(m·n / LANES), S)`` cycles over a long run. Because the input
port and the lanes work on different candidate buffers, one track's match can
start sooner after the previous one than this bound: a match starts when its
buffer is full and the lanes have finished the previous track.

The full window (m = n = 8) sets the design point. The start interval for each
accepted lane count is listed below, with 12-slot loads.

=======  =================  ==============  ===================
LANES    ceil(64 / LANES)   Start interval  Tracks a Mcycle
=======  =================  ==============  ===================
2        32                 32              250,000
3        22                 22              363,636
4        16                 16              500,000
5        13                 13              615,385
6        11                 12              666,667
=======  =================  ==============  ===================

With ``LANES`` = 5 the eight tiles start 8/13 of a track a cycle, which is
615,385 tracks a million cycles or 0.923 G tracks/s at 1.5 GHz. The target of
0.92 G tracks/s is 613,333 a million cycles. The seed port takes one seed a
cycle, above the tiles' 0.615, so it does not limit this rate.

A load takes 12 slots, the 6 edges of the read path and about three cycles for
the dispatch request and credit along the spine, about 21 cycles in all. With
two candidate buffers a tile could start the next load only when a match ends,
and the load would not be hidden behind a 13-cycle match. Each tile has three
candidate buffers and dispatch holds three credits a tile. A load then has two
start intervals (26 cycles) to finish, so the tile never waits for one.

Loading must keep pace with matching. An event of N full-window seeds is matched
in 13N/8 cycles while the next event is loaded at one hit beat a cycle, because
the event after that needs the buffer that is being matched. The rate holds
only when the hit beats of event k+1 number at most 13/8 = 1.625 times the seeds
of event k. The loader and dispatch add a fixed cost at each event change: the
loader spends about 6 cycles opening and closing an event, and dispatch needs a
few cycles to move to the next buffer. On the register-transfer model, events of
56 seeds kept the full rate up to about 1.36 beats a seed, and lost it at 1.5.
The full-rate condition is therefore stated as at most 1.3 hit beats a seed for
events of equal size. Sparse events with more beats are bound by the hit port
instead.

The sustained workload of the testbench has eight events of 56 seeds (448 in
all), every seed with full windows and 12-slot loads, and 1.29 hit beats a seed.
Its ideal steady-state rate is 615,385 tracks a million cycles. The rate is
measured from the first result to the last, so the first event's load, which
no matching overlaps, is outside the measurement.

10 Clocks and modes
===================

The core has three clocks, asynchronous to each other.

==========  ==========  ===============================================
Clock       Period      Domain
==========  ==========  ===============================================
core_clk    666.67 ps   everything but the two below, tiles and SRAMs
ring_clk    8 ns        the ring ports and the ring side of its FIFOs
tck         20 ns       the TAP
==========  ==========  ===============================================

core_clk comes from the PLL at the northeast corner. Every mode below is closed
at the slow corner (SS, 0.63 V, 100 C) for setup and hold and at the fast corner
for hold, with 20 ps setup and 8 ps hold uncertainty and 5 % on-chip variation.

=========  ==========  =========  =====  ==========================================
Mode       core_clk    ring_clk   tck    Set-up
=========  ==========  =========  =====  ==========================================
func       666.67 ps   8 ns       20 ns  scan_en 0, test mode 0, BIST idle
shift      10 ns       10 ns      20 ns  scan_en 1 and timed free, test mode 1
capture    666.67 ps   8 ns       20 ns  scan_en 0, test mode 1, launch on capture
bist       666.67 ps   8 ns       20 ns  scan_en 0, BIST owns the SRAMs
=========  ==========  =========  =====  ==========================================

In shift mode core_clk and ring_clk both come from the tester at 100 MHz and
are timed together through the lockup latches.

The crossings are the two ring FIFOs between ring_clk and core_clk (Gray-coded
pointers) and the BIST request and status between tck and core_clk (through
``tm_sync``, with the status held stable and qualified by a synchronized done
flag). Each crossing is bounded by a maximum delay without clock latency and has
no hold check.

The port budgets below leave the rest of each period to the first or last
register inside the core.

================  ===============  ======================================
Ports             External delay   Left inside the core
================  ===============  ======================================
seed, hit         270 ps           376.67 ps, less setup and uncertainty
result            300 ps           366.67 ps, less uncertainty
ring              4 ns             4 ns
TAP               10 ns            10 ns
================  ===============  ======================================

11 Resets
=========

There is one active-low reset a domain (core_rst_n, ring_rst_n and trst_n). Each
is asserted asynchronously and released through a ``tm_reset_sync`` in its own
domain. Functional flops have a synchronous reset from the synchronizer's
output, because no ASAP7 scan flop has an asynchronous one. The ready and valid
outputs of every port are gated by the asynchronously asserted synchronizer
output, so no port accepts or offers a transfer while the logic behind it is in
reset, even with its clock stopped. The TAP uses trst_n directly as an
asynchronous reset. In test mode the synchronized resets are held inactive.

Each ring FIFO resets as a unit. Either domain's reset, synchronized into the
other domain, clears both pointers, and ``ring_in_ready`` and ``ring_out_valid``
stay low until both sides are out of reset.

The minimum lengths below cover the synchronizers and the clearing of both
sides of the ring FIFOs.

===========  ==========================================  ===========
Reset        Minimum length                              At nominal
===========  ==========================================  ===========
core_rst_n   8 periods of ring_clk plus 8 of core_clk    70 ns
ring_rst_n   8 periods of ring_clk plus 8 of core_clk    70 ns
trst_n       2 periods of tck                            40 ns
===========  ==========================================  ===========

A reset of core_clk or ring_clk asserted between edges reaches the next edge of
its own clock within one period. It then crosses into the other domain through
a two-flop synchronizer, clears the pointer there on the next edge, and the
cleared pointer crosses back through the two-flop Gray synchronizer, after which
the full and empty flags settle on one more edge. That is up to seven periods of
either clock. Eight periods of each (64 ns + 5.33 ns) cover it with one period
to spare, rounded up to 70 ns. The TAP clears at once, and two tck periods let
the request flop that feeds the core-side synchronizer settle before the first
tck edge after release.

A reset of one domain alone has the effects listed below.

===========  ========================================  ================================
Reset        Cleared                                   Kept
===========  ========================================  ================================
core_rst_n   every core_clk flop (seed FIFO,           SRAM contents, which no event
             extrapolation, sector index, loader,      uses any more, and the TAP
             dispatch, tiles, merge, ring nodes,       state and instruction
             BIST controller and status) and both
             ring FIFOs
ring_rst_n   both ring FIFOs and the bytes in them     every register value, the
                                                       core's traffic and results
trst_n       TAP controller (Test-Logic-Reset),        all core and ring state, a BIST
             instruction (IDCODE) and test mode        run in progress and its status
===========  ========================================  ================================

After a core reset the tables are back at their reset values, so the
configuration must be written and committed again. The outcomes at the ports
are given in the *Track matcher core interface* document, section 11.

12 Floorplan and clocking
=========================

The die is a 4:3 rectangle of 480 x 360 um, laid out along the data flow.
Seeds and hits enter on the west, the SRAMs sit in a spine between two rows of
tiles, and results leave on the east. Tiles route on M1 to M6 and the top on M1
to M7. M8 and M9 carry power only.

The tile outline comes from its cell area. At about 37,000 cells and an average
of 0.156 um2 a cell (an estimate before synthesis), the cells take 5,770 um2.
At 68 % utilization that is 8,485 um2, and with a height of 1.2 times the width
the tile is sqrt(8,485 / 1.2) = 84 um wide and 101 um high.

The regions of the die are listed below (x and y in um).

=================  ======================  =============================================
Region             Place                   Contents
=================  ======================  =============================================
PLL keep-out       420 to 480, 300 to 360  no cells, routing blockage on M1 to M7
West column        0 to 44, full height    seed intake, extrapolation, sector index,
                                           loader, dispatch
South tile row     x 44, 140, 236, 332,    u_tile_0 to u_tile_3, ports on the north edge
                   y 9 to 110
Spine              x 44 to 416,            SRAM row (y 138 to 222) with logic strips
                   y 110 to 250            above and below
North tile row     same x, y 250 to 351    u_tile_4 to u_tile_7, ports on the south edge
East column        416 to 480, y 0 to 300  merge, result port, clock entry, TAP, ring
                                           FIFOs, BIST control
=================  ======================  =============================================

Across the die, 44 um of west column, four tiles of 84 um, three channels of
12 um and 64 um of east column make 480 um. Up the die, two margins of 9 um,
two tile rows of 101 um and a spine of 140 um make 360 um. The tile pitch along
a row is 96 um.

The spine holds 8 SRAM pairs. An SRAM is 16.72 x 84 um, and the two copies of a
bank face each other (MY, then R0) across a 12 um channel that holds the bank's
logic and the repeaters of its read bus, so a pair is 45.44 um wide and every
SRAM's pin edge faces logic. The 372 um of spine give a pair pitch of 46.5 um
and two pairs under each tile column. The SRAM row is 84 um high, which leaves
28 um strips above and below it for the crossbar selects beside the tiles' port
edges. Macros are placed R0 or MY, never rotated.

The eight bank read buses carry 1,024 bits along the spine. M6 has 1,312 tracks
over the 84 um row, and keeping it below 70 % allows 918 of them, so at least
106 bits run on M4 and M6 in the strips. A tile's port edge is 84 um long, with
1,750 M5 tracks for its 474 signal pins.

core_clk enters on the east edge south of the keep-out. The top's tree drives a
trunk west along the spine centre, with taps to each tile's clock pin in the
middle of its port edge, to the bank pairs and to both columns. A path between
a top register and a tile register sees the skew inside the tile, among the
top's registers, and between the two trees. The 120 ps budget is split evenly
as 40 ps for each, and the trunk balances each tap against the tile's insertion
delay. The ring clock and tck run only in the south and east and need no
balance with the tiles.

13 Power grid and IR drop
=========================

VDD and VSS bumps lie on a 50 um grid over the whole die except the PLL
keep-out, alternating between the rails. The PLL has its own supply. The top's
grid has M1 and M2 rails, M5 and M6 straps over its own cells and the SRAMs,
and straps on M7, M8 and M9, and it joins each tile's M6 straps. A tile's grid
has M1 and M2 rails and M5 and M6 straps, with its pins on M6. A bump's pad
feeds the M9 strap of its rail beneath it over 16 um of its length.

The static IR drop is limited to 3 % a rail at 1.25 times the peak power, which
is the power of the sustained full-window workload. The drop grows with the
current, so at the workload's own power the limit is 3 % / 1.25 = 2.4 %. The
drops of the top grid and a tile grid add, so the budget is split between them
as listed below.

=====================================  =======  ==========
Share                                  Limit    At 0.63 V
=====================================  =======  ==========
Top, bumps to tile and SRAM pins       1.7 %    10.7 mV
Tile, M6 pins to cell rails            0.7 %    4.4 mV
Total at the workload's power          2.4 %    15.1 mV
=====================================  =======  ==========

The top carries the current of all eight tiles
from the bumps through M9 to M7, while a tile spreads its own current over about
100 um of M5 and M6, so the top takes the larger share. The analysis counts
for each SRAM the power that its timing view gives at the workload's activity
and 3 mW more, and takes the activity of the rest from the workload run.
Idle lanes are clock gated and their operands held, and SLVT cells are used only
on paths that need them, at most 35 % of the cells. Each SRAM's clock is gated
by its chip enable inside its wrapper (``tm_sram``): the SRAM's clock pin draws
the same energy at every edge, enabled or not, and under the workload an SRAM
is enabled in about one cycle in nine.

14 Test
=======

14.1 Scan
---------

Every functional flop is a scan flop, and every clock gate is a
``tm_clock_gate`` with its test enable on ``scan_en``. There are 48 chains of
equal length within 1 %. A tile has 6 chains (6 x 8 = 48). Each chain enters at
a top scan input, passes one segment of the top's flops, then one tile chain,
and leaves from the tile to a top scan output. The eight tiles are identical,
so their chains are equal by construction, and the top's flops are cut into 48
segments chosen by location near the tile that each chain enters, with lengths
set so that every full chain is equal. The segments are stitched in placement
order after the first global placement. Each segment's walk starts at the
flop nearest the south edge, and each chain's scan input sits on the south
edge below its first flop and its scan output below the tile pin that
drives it, so that both run straight to the edge.

A lockup latch sits at each tile's scan outputs inside the tile, at the end of
each top segment before a tile, and wherever a chain passes between core_clk
and ring_clk. ``scan_en`` is driven through its own buffer tree. The TAP and the
reset synchronizers are not on the chains, since they hold the test mode and
the reset state that the shift relies on.

The fit lanes form a regular array with a narrowed boundary. The pair
enumerator drives their inputs, and the best-candidate select reduces their
outputs to one. Following the reference paper on testing fine-grained VLSI
arrays with restricted boundary access, every lane pipeline register is a scan
flop, no lane input is tied to a constant, and each lane's chi-square is held
in a scan register ahead of the select, so that every stage of every lane can
be set and observed directly.

14.2 Memory BIST
----------------

The BIST controller runs March C- on all 16 SRAMs in parallel at core speed::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The words are all zeros or all ones. That is 10 accesses an address, 2,560
cycles for 256 words, or 1.71 us at 1.5 GHz. Each SRAM's read data is compared
with the expected word at the SRAM, ahead of the ping-pong mux, into a fail
flop of its own, so a fault in either copy of a bank is seen. The first failing
SRAM (earliest cycle, then lowest number) and its address are kept.

A BIST request first quiesces the core. Both input streams complete the newest
event that either has started, and the BIST takes the SRAMs once every
accepted seed is matched and its result has left the tiles. Results still at
the merge leave during or after the run. When the BIST is done, the event
state, the sector index and the dispatch state are cleared before the ports are
ready again, so traffic restarts with a new event. The BIST is started and read
through the TAP.

The stop event is the newest event that either stream had started when the
request was taken. When neither stream has started an event since reset or the
last run, there is no stop event, and the run starts once the core has drained.
While the request waits for the streams, each port register loads the pins in
every cycle, and ``seed_ready`` or ``hit_ready`` rises only for a beat that the
register showed while ready was low. Ready is therefore high in at most one
cycle of three, and no beat is taken before it has been judged. Beats of the
stop event, and of older events that the stream has still to complete, are
taken. A beat numbered ahead of the stop event, or with another number while
the stop event is open, is not taken and waits at the port. The stream's open
event, if it has one, is then closed inside the core as the changed number
would have closed it, by a closing beat written to the FIFO (an empty-event
seed beat, or a hit beat without hits and with ``hit_last``). Once a stream has
closed the stop event or has a beat waiting, its ready stays low until the
ports open after the run, and the waiting beat is then taken as the first beat
of a new event. Seeds of a stop event that the hits passed over find no hit
event and get event_error, as the waiting hit beat would have given them.
During the wait, the event numbers of each stream must step forward, and the
two streams must be fewer than 8 events apart.

14.3 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It provides
BYPASS, IDCODE (the reset instruction), SCAN_MODE, BIST_CTRL and BIST_STATUS.
SCAN_MODE holds test mode while it is the current instruction, so there is no
test-mode port. There is no boundary register at this level. The instructions
and data registers are given in the *Track matcher core interface* document,
section 8.

15 RTL freeze
=============

The RTL was frozen at commit e7f1e9f. The last changes before the freeze came
from the routed layouts of run 09: a stage of pair sums in the extrapolation,
a copy of the sector-table buffer select for each layer, a clock gate on each
SRAM's chip enable, and the bank's read-write check judged only after a
reset. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, given in its commit.

Changes after the freeze:

- Commit f281e98, tm_seed_intake: the seed port's stop point is judged on the
  held stream state, with ``seed_ready`` low for a cycle after each beat taken
  while a BIST request waits (section 14.2). Reason: the top's sign-off of run
  10 missed setup by 76.0 ps at the slow corner from ``seed_event`` through the
  per-event stop lookup into the port's ready register.
- Commit 31956bc, tm_merge: each tile's result lands in a link register at
  the merge before the slot logic, and each tile's buffer holds three
  results instead of two. Reason: the top routed from the commit above (run
  11) missed setup by 21.1 ps at the slow corner from tile 0's
  ``result_valid`` into the merge's slot logic, 650 um away.
- Commit b2266ed, tm_merge: each result port register's next state is
  computed from the registers with and without the transfer, and
  ``result_ready`` selects between the two at the last mux. The behaviour
  is unchanged (a sequential equivalence proof of the two versions passed).
  Reason: the top routed from the commit above (run 11) missed setup by
  9.2 ps at the slow corner from ``result_ready`` through five gates into the
  port's 64 data registers.
- tm_seed_intake, tm_hit_loader, tm_merge: every core_clk input of the top
  goes into a register, and ``seed_ready`` and ``hit_ready`` come from
  registered state alone. The seed stream state follows the port register,
  the hit port gets a port register ahead of a FIFO of three entries, so hits
  reach the loader one cycle later, and both ready outputs can fall for a
  cycle without a transfer. The result port presents two slots under a
  registered read pointer and behaves as before at its ports. A sequential
  equivalence proof of the two versions of tm_merge passed with the result
  narrowed to 2 bits; at 64 bits it did not finish in 25 minutes, so the
  full width is not proved. Reason: the top's sign-off
  slack report of run 11: input ports missed setup at the slow corner, by
  30.2 ps from ``hit_valid`` through the count compare into the hit loader's
  ready register, and also from ``seed_valid`` and ``seed_empty`` into the
  seed intake's stop logic and from ``result_ready`` into the result port's
  data registers.
- tm_seed_intake, tm_hit_loader, tm_dispatch: during a BIST quiesce each port
  takes only a beat that its port register showed while ready was low, and a
  beat ahead of the stop event waits at the port through the run, while a
  closing beat in the FIFO closes the open event in its place (section 14.2).
  The hit port keeps its own stream state at the port register. A stream is
  stopped once it has closed the stop event or has a beat waiting, and all
  that it has taken has drained. The loader's own stop logic is removed.
  Reason: review finding D5, where a stream whose event closes only by a
  changed event number took the next event's first beat before the run, and
  that beat was answered with an event error or kept the quiesce from ending.
- tm_hit_loader: the FIFO's front entry is read through a select over its
  three entries, so that a read pointer of 3, which neither reset nor the
  count reaches, reads entry 0 instead of an undefined value. The behaviour
  from reset is unchanged. Reason: synthesis reported the read as able to
  pass the end of the array (warning SV-276), and the top's equivalence proof
  could then only run with every undefined RTL value free to take any value.
