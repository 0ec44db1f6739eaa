..
   ============================================================================
   01-synthesis-lanes.rst - first synthesis and the choice of LANES
   ============================================================================

===============================================
Run 01: first synthesis and the choice of LANES
===============================================

The tile was synthesized alone at each accepted lane count, with the slow-corner
libraries of all three threshold flavours, a 666.67 ps clock and 200 ps port
budgets. The figures below are the synthesis tool's own counts and its
layout-aware slack estimate.

=====  ===================  =========  ======================  ===================
LANES  Cells (registers)    vs 37,000  Slack at 666.67 ps      Tracks a Mcycle
=====  ===================  =========  ======================  ===================
2      29,503 (6,877)       -20 %      +3 ps                   250,000
3      39,485 (8,272)       +7 %       +3 ps                   363,636
4      48,234 (9,546)       +30 %      +6 ps                   500,000
5      58,489 (11,013)      +58 %      +1 ps (about 63 ps      615,385
                                       spare at 600 ps)
6      67,653 (12,306)      +83 %      +1 ps                   666,667
=====  ===================  =========  ======================  ===================

The plan sets ``LANES`` to the count nearest 37,000 cells, which is 3. The
specification's throughput target, 0.92 G tracks/s or 613,333 tracks a million
cycles, needs a full 8 x 8 window every 13 cycles a tile, so ``LANES`` must be at
least 5. ``LANES`` stays at 5, and the cell count is recorded as a miss of the
estimate rather than bought back with throughput.

About 11,000 of the tile's cells are inverters, one for each flop, because every
flop of the ASAP7 library that has a scan twin has only an inverted output. The
rest is dominated by the ten-stage fit lanes (three 10 x 10 squares and three
12-bit constant products each) and the three candidate buffers.

The top's own logic came to 84,953 cells (21,149 registers) against the
estimate of 35,000. The sector index alone is about 24,000 cells: 2 buffers x
4 layers x 64 sectors of 10-bit hit numbers in flops, with eight 64:1 lookups.
Both levels stay below the 110,000 cells that one level of sign-off fits on this
machine, and below 1.5 times the cell counts that the sign-off limits plan
(74,000 for the tile, 70,000 for the top).

Not done: an area-driven rework of the lanes and the index, which would be the
way to approach the estimates without giving up throughput.
