..
   ============================================================================
   10-second-full-pass.rst - top grid, SRAM clock gates, RTL freeze, sign-off
   ============================================================================

===========================================================
Run 10: top grid, SRAM clock gates, RTL freeze and sign-off
===========================================================

Run 09 left the top 78.5 ps short of the clock and 8.3 % of static drop
against 1.7 %, and the tile over its utilization target. This run made the
last RTL changes that those reports called for, rebuilt both levels from the
sources (``make all layout``), added an ECO stage on the routed database, and
ran the sign-off command whole on each level with ``--record``, tile first.
The RTL was frozen at commit e7f1e9f.

1 Static drop of the top
========================

Run 09's drop map had no ripple at the bump pitch: it rose smoothly from
about 3 % at the die's edges to 8.3 % over the SRAM row. The power table of
that run (``power/instances.tsv``) gave the 16 SRAMs 115 of the top's 164 mW,
4.0 mW each from the clock pin's internal energy (1.35 pJ an edge, enabled or
not) and 3 mW that sign-off adds to each, in 22,500 um2 of the spine. The
tiles drew nothing in that run, because the tile's own run had no report.

The drop was then tried on run 09's routed database with the layout tool's
own drop analysis, with the grid rebuilt in each trial. These trials are not
sign-off figures: on the same layout they read 6.25 % where sign-off read
8.32 %, so only their ratios were used. Each row below feeds the bumps as
16 um pads (four points on the strap), counts the tiles at 11.8 mW and the
SRAMs gated at their enable's activity of 0.115.

====================================================  ======  =========
Grid                                                  Rail    Drop
====================================================  ======  =========
Run 09's grid, one point a bump, SRAMs ungated        VDD     6.52 %
Run 09's grid                                         VDD     3.58 %
same, M8 and M9 without resistance                    VDD     1.55 %
same, M5 and above without resistance                 VDD     1.24 %
M8 and M9 pairs every 12.5 and 25 um, 2 um wide       VDD     2.49 %
M5 every 5.4 um, M7 0.8 um every 5.4 um, M8 10 um     VDD     2.10 %
M5 every 2.16 um, M7 0.8 um every 5.4 um, M8 10 um    VDD     1.06 %
same                                                  VSS     1.28 %
M5 every 2.16 um, M7 0.544 um every 5.4 um, M8 10     VDD     1.13 %
====================================================  ======  =========

The SRAMs' M4 supply pins and the rails in the channels between them are fed
by the M5 straps, whose pitch decided most of it. More M9 straps changed
nothing, since a bump feeds only its own strap. The grid now has M5 every
2.16 um, M7 straps of 0.544 um every 5.4 um, which keep more of M7 for
signals than 0.8 um straps for 0.07 points of drop, and M8 pairs every 10 um
at 2 um. Each SRAM's clock is gated by its chip enable.

2 RTL changes
=============

=================================  ==========================================  ========
Change                             Reason                                      Commit
=================================  ==========================================  ========
Pair-sum stage in tm_extrap        121 paths px3/py3 to xl4/yl4 missed by up    84d14d0
                                   to 78 ps (run 09)
A buffer select copy each layer    61 paths from lk_buf missed by up to 60 ps  95f03bb
Clock gate on each SRAM's enable   115 of 164 mW in the SRAMs (run 09 drop)    f6d0069
Bank check after a reset           tile random_start failed (run 09)            e7f1e9f
=================================  ==========================================  ========

Each passed the bench's twelve runs, with the workload at 861 cycles
(619,113 tracks a Mcycle) as before.

3 Layout
========

The tile's outline now places its scan netlist at 62 %, and it routed at
68.1 %. Its route missed setup by 0.7 ps, and the new ECO stage
(``flow/eco.tcl``) swapped two cells to another threshold of the same
footprint, for +2.3 ps. At the top, the SRAMs' clock gates first came out
260 ps late, driving the SRAM from where the placer had left them, which hold
repair could not meet (-143 ps). They are now moved beside the SRAM's clock
pin and sized up. The link inputs lost some 85 ps to the derates of a 550 ps
tree, since their budget counts from a late arrival at a register near the
mean and the input register is judged at its own early one. The input
registers now stand about 20 ps behind the mean. The chains that start on a
ring_clk flop had a crossing bound that the input delay's latency already
used up (-551 ps across the hierarchy), and now get a ring_clk period.

=============================  ===========  ==========  ==========  ==========
Item (flow, after the ECO)     tm_tile      top, a      top, b      top, c
=============================  ===========  ==========  ==========  ==========
Setup WNS, SS (ps)             +2.3         -39.4       -49.3       -61.9
Setup TNS, SS (ns)             0            -0.92       -2.00       -5.88
Hold WNS, FF (ps)              +2.7         -1.2        -4.4        -0.2
Router violations              0            0           0           0
Clock-pin slew, SS (ps)        -            -           146         51.9
=============================  ===========  ==========  ==========  ==========

Top layout a is the first with the gates beside the SRAMs and the delayed
input registers, b adds the scan_in bound, and c the stronger buffers ahead
of the input registers, which b's 146 ps slew called for. Layout c is the
signed-off one. Its worst paths are the seed inputs into the stop logic of
``tm_seed_intake`` (-62 ps: the placer puts that logic next to dispatch,
260 um from the seed pins), the crossbar's word registers (-53 ps), the
sector-table reads (-47 ps) and the result port's data registers behind
``result_ready`` (-33 ps in layout b). The swing between a, b and c comes
from placement, with no change to those paths.

The die is 603.9 x 452.9 um, the tile 115.0 x 137.7 um.

4 Sign-off of the tile
======================

The tile's whole run (``signoff run signoff/tm_tile.toml -j 4 --record``, on
commit 542685e) passed 25 checks, with every mode at every corner in slack
(60 of 60 items, setup +3.3 ps at SS, hold +3.9 ps at FF), drop 0.334 %
(2.3 mV), power 12.16 mW, DRC and LVS (the kit has no device deck, so the
GDS's metal and vias were traced to the cells' pins), coverage 100 % of lines
and branches, and every mutant of the default draw caught. It ended FAIL on
two rows of ``signoff/pending`` only, which named checks that now pass and
were removed after the run (commit 10bae30).

.. code-block:: text

   FAIL  gatesim  24 of 25 items passed
           fail pending/*: nothing fails under the pending row tm_tile:gatesim: remove the row
   FAIL  record   0 of 1 items passed
           fail pending/*: nothing fails under the pending row tm_tile:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tm_tile (not signed off): 25 passed; failed: gatesim, record

A first whole run of the tile was stopped, because its bench did not build
while the bench was being changed in the same checkout. Sign-off now runs
from a separate checkout of a commit.

5 Sign-off of the top
=====================

The top's whole run (``signoff run signoff/tm_core.toml -j 3 --record``) ran
on commit e1118f0, after a first start on an earlier commit was stopped: its
shift-mode constraints used a pin property that sign-off's timer lacks.
The static drop now passes on both rails, against 8.32 % in run 09.

.. code-block:: text

   FAIL  ir     2 of 3 items passed
                fail pending/*: nothing fails under the pending row tm_core:ir: remove the row
                note: static, with ideal supplies: VDD at the 216 points of power.sources; ...
   VDD  Total power 1.08e-01 W, worst drop 6.69 mV, 0.96 %
   VSS  worst drop 7.84 mV, 1.12 %
   OPEN slack   71 of 84 items passed
                fail setup/func/SS: -0.076018 ns, seed_event[1] to u_seed_intake.ready_q;
                     298 of 49644 endpoints miss, by 3.029 ns in all
                fail output_setup/func/SS: -0.002782 ns, ready_q to seed_ready
                fail hold/func/SS: -0.006026 ns, u_xbar.word_data[1023] to
                     g_column[3].desc_q[208]/SI; 4 endpoints
                fail min_period/func/SS: -0.000754 ns, u_tile_0/core_clk; 8 of 8
   FAIL  equiv  48 of 5352 macro inputs differ: u_tile_7/scan_in[0], ...
   OPEN  rtl    845 of 22641 registers' next states are undecided: u_extrap.off7[0], ...

Bench (17 of 17), coverage, crossings (12 of 12), grid, gatesim (24 of 24),
macros, power, parasitics, electrical and corners passed. The same setup and
hold misses stand in capture and bist, and the hold miss in shift. The sum of
both levels' drop is 1.29 % on VDD and 1.45 % on VSS, against 2.4 %. The
equivalence check compares the tiles' scan inputs, which chain stitching
rewires and which [[inserted]] cannot list, as they are pins of a block; the
project's own equivalence step passes on the placed netlist with scan_en at
0, and stands in (a tool row in ``signoff/pending``). The ir row was removed
after the run. LVS passed (metal and vias traced to the cells' and blocks'
pins), and every drawn mutant was caught. The checks routing, drc, clocks,
sdc, constrained, exceptions, goals and record had not reported after 3 hours
10 minutes, when the run was stopped at the end of the working session, so
the top has no row in ``runs/signoff.csv``.

6 The project's own checks
==========================

=============================  =====================================================
Check                          Result
=============================  =====================================================
Flat timing, 4 modes x 2       setup -104.4 ps at SS in func, capture and bist, from
corners                        the lockup latches at the top segments' ends into
                               the tiles' chains (a shift-only path that the
                               functional modes time at half a cycle); -95.1 ps
                               from seed_event; hold -0.2 ps at SS; skew 76.7 ps
                               at SS, 54 ps at FF (target 120); FF passes
Layout targets, tile           scan-only wire 6.72 % misses; SLVT 23.2 %, hold
                               buffers 4.23 %, utilization 68.1 %, aspect 1.198
Layout targets, top            scan-only wire 5.97 % misses; SLVT 16.6 %, hold
                               buffers 5.61 %, channels 11.99 um
Gate-level reset, BIST         pass: control outputs known after reset; BIST
                               reports SRAM 6 address 200, and SRAM 13 address 44
                               of three faults
Scan flush, placed netlists    tile: 6 chains of 1,928 and 1,929 flops pass; top:
                               48 chains of 2,395 flops pass, lockups included
Equivalence of the top         pass (placed netlist, scan_en held at 0)
Bad inputs of each check       each failed as it must
=============================  =====================================================

The scan-only wire rose with the larger tile, mostly in the scan-enable tree
(5.98 % of the tile's wire), and was not worked on. The scan flush had not
built since the SRAM model began to import the bench's package, and nothing
in CI runs it; it was mended in this run.
