..
   ============================================================================
   11-port-paths-signoff.rst - seed stop, merge link, result port, sign-off
   ============================================================================

===========================================================================
Run 11: seed stop logic, merge link registers, result port and a sign-off
===========================================================================

Run 10 left the top 76.0 ps short of the clock in sign-off, on the seed
inputs into the stop logic of ``tm_seed_intake``, and its whole run was
stopped before the last eight checks. The landing CI of run 10's commits
failed two steps. This run mended those steps, made three RTL changes that
the reports called for, rebuilt the top (``make layout THREADS=7``) after
each, reran the tile's whole sign-off, and ran the top's whole sign-off with
``--record`` on layout d.

1 CI steps
==========

=========================  ==============================================  ========
Step                       Cause and change                                Commit
=========================  ==============================================  ========
floorplan-tm_tile          the placed tile (64.0 %) was held to the        46b8f43
                           routed target of 68 %; the placed check now
                           holds the floorplan's own 62 % within 3 points
early-tm_core              constrained failed crossings/shift: the false   a9e1998
                           path on crossings into scan-flop D pins left
                           them unbounded; they now keep the crossing
                           bound (666.67 ps) without hold
=========================  ==============================================  ========

The early run on the placed top then passed constrained (33 of 33),
exceptions and sdc; the placed tile passed all six floorplan items, and the
bad floorplan still fails all six.

2 RTL changes after the freeze
==============================

===============================  ============================================  ========
Change                           Reason                                        Commit
===============================  ============================================  ========
Seed stop point judged on the    run 10 sign-off: setup -76.0 ps at SS,        f281e98
held stream state; ready low a   seed_event through the per-event stop
cycle after each beat taken      lookup into ready_q, 265 um from the pins
while a BIST request waits
Link register for each tile's    layout a below: setup -21.1 ps at SS, tile    31956bc
result at the merge; three       0's result_valid into the merge's slot
entries a tile instead of two    logic, 650 um away (330 ps of wire)
result_ready selects between     layout b below: setup -9.2 ps at SS from      b2266ed
two next states of each result   result_ready through five gates into the
port register, computed from     port's 64 data registers
the registers alone
===============================  ============================================  ========

The first two passed the bench's twelve runs with the simulator's quick
build; the workload took 861 and then 862 cycles, at 619,113 tracks a Mcycle
both times. The third keeps the behaviour: a sequential equivalence proof of
the merge before and after it (Yosys, ``equiv_make``, ``equiv_simple -seq 2``
and ``equiv_induct``) proved all 3,908 compared signals, and the same proof
failed on a copy whose skid condition was changed. The bench's sign-off item
then passed 17 of 17, with the workload at 862 cycles.

3 Layout
========

The top's hold margin went from 5 to 12 ps (run 10 read -0.2 ps in the flow
and -6.0 ps in sign-off). The ECO stage's threshold swaps took the detailed
wires off six nets of layout b, and extraction stopped on the opens; the
stage now routes such nets again with the detailed router and fails on any
violation (commits 620e8fa, 1390537). The tile's ECO then gives run 10's
layout again: its DEF, netlist, SPEF and timing views are equal by sum, so
the tile was not rebuilt otherwise. The top's later stages now stamp the
tile's timing views (86bd5d5); the top rebuilt from placement after that
edit came out equal by sum to layout b.

=============================  ===========  ===========  ===========  ===========
Item (flow, after the ECO)     tm_tile      top, a       top, b       top, c
=============================  ===========  ===========  ===========  ===========
Setup WNS, SS (ps)             +2.3         -21.1        -9.2         -7.5
Setup TNS, SS (ns)             0            -            -0.062       -0.014
Setup WNS before the ECO (ps)  -0.7         -            -11.0        -23.3
Hold WNS (ps)                  +2.7         +2.6         +1.2         +1.7
Router violations              0            0            0            0
Clock insertion, SS (ps)       -            -            480 to 548   580 to 660
Clock skew, SS / FF (ps)       -            -            67.3 / 37.8  79.9 / 44.5
Design area (um2)              10,655       -            169,851      170,460
=============================  ===========  ===========  ===========  ===========

Layout a is commit f281e98, layout b commit 86bd5d5 and layout c commit
b2266ed. Layout d is layout c after one more edit of the ECO stage (commit
a2a732a, below), and is the one signed off; the later commits change only
documents.
In layout b the only failing group left in the flow's report is
``result_ready`` into the result port's data registers (-10.1 ps, 9
endpoints, and -7.9 ps into the skid flag). The path ran through five gates
before its fan-out to the 64 registers and carried a 29 ps hold buffer:
the input's minimum delay is 0, and the registers' clock stood behind the
mean at the fast corner. The die stays 603.9 x 452.9 um.

Between sessions the build folder was lost, and ``make layout THREADS=7``
rebuilt both levels from synthesis at commit 86bd5d5. The tile's flow
figures came out as in run 10 (+2.3 ps setup, +2.7 ps hold after the ECO)
and the top's as layout b above (-11.0 ps before the ECO, -9.2 ps and
-0.062 ns after it, +1.2 ps hold), so the builds repeat at seven threads.

In layout c (91,100 cells synthesized, 23,484 registers) the result port
paths no longer show among the failing ones. Six endpoints miss in the
flow: ``hit_valid`` into ``u_hit_loader.ready_q`` (-7.5 ps, through four
buffers from the west edge's port), ``u_dispatch.u_desc_gate``'s enable
(-5.0 ps), and four more within 0.6 ps. The tree came out with regular
threshold buffers where layout b's were super-low threshold, about 100 ps
longer, and the hold buffers rose from 4.62 % to 6.48 % of the cell area.

The first start of the top's whole run on layout c failed the structure
check: 25 buffer inputs without a driver. Each was the head of a chain of
buffers whose last output had no load, 148 cells in all, left by
placement's repair where a tie cell's loads were moved; none reached a
live pin. The run was stopped after 11 minutes. The ECO stage now removes
such chains and fills their sites, and stops if a chain from an undriven
input reaches any other cell or a port (commit a2a732a). The tile has none,
and its outputs are unchanged by sum. Layout d, the result, reads -7.4 ps
and -0.014 ns of setup and +1.7 ps of hold in the flow, and the structure
check alone (``--only structure``) then passed 7 of 7.

.. image:: ../doc/img/tm_core_routed.png
   :width: 600
   :alt: routed tm_core of run 11

4 Sign-off of the tile
======================

The tile's whole run (``signoff run signoff/tm_tile.toml -j 6 --record``,
commit f281e98, on the layout that the ECO edit above leaves unchanged)
ended in SIGNOFF PASS, with the same figures as run 10, so
``runs/signoff.csv`` did not change.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 696 s
   PASS  ir           2 of 2 items passed, 1958 s
   PASS  gatesim      24 of 24 items passed, 2035 s
   PASS  mutants      2 of 2 items passed, 2173 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tm_tile: 26 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, goals, faults, record

5 Sign-off of the top
=====================

The top's whole run on layout d was started at commit a2a732a and had not
ended when this record was written.

6 The project's own checks
==========================

The table gives layout b's results (previous session) and layout d's
(``make targets flat-timing THREADS=7``, then the simulations after the
top's sign-off).

=============================  ====================================  ====================================
Check                          Layout b (86bd5d5)                    Layout d (a2a732a)
=============================  ====================================  ====================================
Flat timing, 4 modes x 2       setup -101.7 ps at SS in func,        setup -60.0 ps at SS in func,
corners                        capture and bist, lockup latches at   capture and bist, hit_valid into
                               the top segments' ends into the       u_hit_loader.ready_q, and -48.7 ps
                               tiles' chains; hold -7.5 ps at FF,    result_ready into the port data
                               result_ready into                     registers (TNS -5.18 ns); hold
                               u_merge.port_data_q; skew 81.3 ps     +6.3 ps at SS, +1.7 ps at FF; skew
                               at SS, 40 ps at FF                    86.9 ps at SS, 72.7 ps at FF; shift
                                                                     passes at both corners
Layout targets, tile           scan-only wire 6.72 % misses; SLVT    same layout, same figures
                               23.2 %, hold buffers 4.23 %,
                               utilization 68.1 %, aspect 1.198
Layout targets, top            scan-only wire 4.16 % (enable         scan-only wire 4.37 % (enable
                               1.57 %) misses; SLVT 14.2 %, hold     1.55 %) misses; SLVT 15.6 %, hold
                               buffers 4.62 %, channels 11.99 um     buffers 6.48 %, channels 11.99 um
Gate-level reset, BIST         pass: control outputs known after     not run yet
                               reset; BIST clean, one fault (SRAM
                               6 address 200) and three faults
                               (SRAM 13 address 44)
Scan flush                     tile: 6 chains of 1,928 and 1,929     not run yet
                               flops; top: 48 chains of 2,416 and
                               2,417 flops, lockups included; both
                               pass
Bad inputs of each check       flat timing, layout targets,          layout targets failed as they
                               gate-level reset and BIST: each       must (6 and 4 misses, and a
                               failed as it must                     missing DEF)
=============================  ====================================  ====================================

The flat check's input budgets count from a register near the mean of all
115,887 register and SRAM clock pins, the tiles' included, whose late
arrival at SS stands at 737 ps; the flow and the sign-off command count them
from the top's own registers, 648 ps in the flow's report. The tiles'
registers arrive 10 to 42 ps after the top's mean (flat report, func at SS),
so the flat check reads every input path about 50 ps shorter.

A first start of the top's whole run on layout b was killed by the kernel's
memory limit after 52 minutes, while the scan flush compiled its model
beside it; a second start was ended with the working session. Beside the
run on layout d, only the layout targets and flat timing ran (3.3 GB at
most), and the simulations waited until it had ended.
