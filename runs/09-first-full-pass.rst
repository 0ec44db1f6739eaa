..
   ============================================================================
   09-first-full-pass.rst - both levels to GDS and the first whole sign-off
   ============================================================================

=========================================================
Run 09: both levels to GDS and the first whole sign-off
=========================================================

Both levels were taken from placement through their clock trees, global and
detailed routing, fill, extraction and GDS (``make layout``) on the commits of
runs 07 and 08, the top with the builder's tree and its known setup miss.
Then the sign-off command was run whole on each level, tile first
(``signoff run ... --out build/signoff_tile_full`` and ``build/signoff_core_full``).
The project's own checks ran on the same layouts.

1 Layout
========

=============================  ================  ==================
Item                           tm_tile           tm_core
=============================  ================  ==================
Setup WNS, flow, SS (ps)       +9.3              -78.5 (TNS -10.4 ns)
Hold WNS, flow, FF (ps)        +8.3              -0.3
Router violations              0                 0
Skew at SS (ps)                28                44
Hold buffers                   5,345 (4.0 %)     12,555 (5.2 %)
Placed cells                   71,847            150,062
Wire length (um)               301,092           1,811,497
=============================  ================  ==================

2 Sign-off of the tile
======================

Every check passed but four. Slack passed in all four modes at SS, TT and
FF (60 of 60 items, worst setup +14.7 ps at SS, worst hold +7.7 ps at FF),
as did clocks, electrical, SDC, exceptions, IR drop (0.32 %, 2.2 mV),
power (11.8 mW), mutants and coverage.

.. code-block:: text

   FAIL  structure  fail unread_input: 60 unread inputs not listed ...: word_data[112], ...
   FAIL  lvs        fail gds/cells: 243 cells differ between the GDS and the database:
                    OR3x2_ASAP7_75t_L is not drawn as in its library, ...
   FAIL  drc        fail gds/cells: (the same 243 cells)
   FAIL  gatesim    fail synth/test=random_start: ... Assertion failed in
                    tm_core_tb.dut.u_bank_0.g_check[0].a_read_write_apart
   ERROR record     runs/signoff.csv has no row for tm_tile

The unread inputs are the hit slots' reserved and layer bits, now listed. The
GDS held the cells' LEF abstracts, because the stream skipped the library
cells whose names the DEF reader had already made; the stream now overwrites
them (commit 87a3037). On the new stream, a run of the structure, LVS and DRC
checks alone passed all three (``--out build/signoff_tile_dl``): LVS traced the
metal and vias to the cells' pins (the kit has no device deck), and DRC ran
on 36 of the tile's 154 windows. The assertion is judged from the first clock
edge of a random start, before any reset, and is open. The record check needs
a run with ``--record``, which was not made.

3 Sign-off of the top
=====================

The top's run was stopped after 83 minutes, when the stream fault below was
found, before the checks drc, routing, mutants, clocks, sdc, constrained,
exceptions, goals and record had reported. Lock, size, design, bench (17 of
17), coverage, crossings, grid, placement, power, macros, parasitics,
electrical, corners and gatesim (24 of 24) passed.

.. code-block:: text

   FAIL  slack      fail setup/func/SS: -0.073315 ns, u_extrap.px3[0][0][9] to
                    u_extrap.xl4[8]; 325 of 48412 endpoints miss, by 8.929 ns in all
                    fail hold/func/FF: -0.002669 ns, seed_last to u_seed_intake.beat_q[100]
   FAIL  ir         fail drop/VDD: 8.319 % (at most 1.7), 58.2 mV at clkbuf_8_0__f_core_clk
                    fail drop/VSS: 6.1684 % (at most 1.7), 43.2 mV
   FAIL  lvs        fail gds/cells: u_tile_4 (tm_tile) is not at its place in the GDS, ...
   FAIL  structure  unread hit_data bits (52); 48 undriven inputs of rebuffer124 to 171
   FAIL  equiv      48 of 5352 macro inputs differ: u_tile_7/scan_in[0], ...
   FAIL  rtl        966 registers' next states undecided (u_extrap.off6[*], ...);
                    the same 48 tile scan inputs

Setup and hold misses are the same in func, capture and bist, and the hold
miss also in shift. The mirrored tiles of the north row were streamed 131.76
um low, since the stream placed a block before its layout was read; block
instances are now placed by their outline (commit 59c3b95). The 48 buffers had
lost their input in placement repair and drove nothing; the route stage now
removes them. The tile scan inputs are rewired by chain stitching and are now
listed as inserted. The hit bits are reserved and now listed. The IR drop is
over five times the top's share, worst in the middle of the spine, where the
SRAM row leaves the strips only the upper straps; it is open, as is the rtl
check's undecided registers in the extrapolation.

4 The project's own checks
==========================

============================  =====================================================
Check                         Result
============================  =====================================================
Flat timing, 4 modes x 2      setup -79 ps at SS in func, capture and bist; hold
corners                       >= +3 ps; skew 66 ps at SS, 46 ps at FF (target 120)
Layout targets, tile          utilization 75.1 % and scan-only wire 4.36 % miss;
                              SLVT 13.7 %, hold buffers 4.0 %, aspect 1.200 pass
Layout targets, top           all pass (channels 11.99 um, scan wire 3.65 %)
Gate-level reset, BIST        pass: control outputs known; BIST reports SRAM 6
                              address 200, and SRAM 13 address 44 of three faults
Bad inputs of each check      each failed as it must
============================  =====================================================

Not rerun on the corrected stream: the top's LVS and DRC, and the top's
structure, equivalence and rtl checks with the new listings. The top's early
check on the placed layout of the same commits failed one item, the
crossing bound from ``scan_in[12]`` to a ring_clk flop that chain stitching
put first in its chain; the constraints were corrected (commit de900f3), and
the early check then passed all 33 items. The sum of both
levels' IR drop at the workload's power is 8.64 % on VDD (0.32 % tile,
8.32 % top), against the 2.4 % that the two shares allow (the 3 % of the
specification divided by 1.25 for the margin on power).
