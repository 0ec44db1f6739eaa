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
exceptions and sdc, and did so again on the rebuilt placement after the
top's whole run; the placed tile passed all six floorplan items, and the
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

Its report was lost with the machine, and the top's levels check needs it,
so after the top's whole run the tile's was repeated on the rebuilt layout
(commit a2a732a, ``-j 6 --record``, 47 minutes). It ended in SIGNOFF PASS
again, 26 passed, with setup +3.3 ps, hold +3.9 ps, IR drop 0.334 % and
clock skew 25.8 ps; the bench now takes 862 cycles, as at the top. The
top's levels check then passed (``--only levels``).

5 Sign-off of the top
=====================

Between sessions the machine was replaced and the build folder lost, and
``make -j2 layout THREADS=7`` rebuilt both levels at commit a2a732a: the
flow's figures came out as for layout d above (tile +2.3 ps and +2.7 ps,
top -7.4 ps, -0.014 ns and +1.7 ps), and the routed pictures are equal pixel
for pixel. The top's whole run (``signoff run signoff/tm_core.toml -j 5
--record``, from a checkout of a2a732a, with only the gate-level
simulations, flat timing's bad inputs and the guarded scan flushes of
section 6 beside it) took 2 hours 36 minutes and ended in SIGNOFF FAIL.
Excerpt:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1057 s
   OPEN  equiv        5 of 6 items passed, 1127 s
         fail macros: 48 of 5352 macro inputs differ from the synthesised
         netlist: u_tile_7/scan_in[0], ... [open: tool: ...]
   PASS  coverage     4 of 4 items passed, 1373 s
   PASS  gatesim      24 of 24 items passed, 2094 s
   OPEN  rtl          4 of 6 items passed, 2533 s
         error registers: 867 of 23670 registers' next states are undecided,
         with differences elsewhere: u_extrap.off7[0], ... and 862 more
         note: every difference comes through those registers (the 49
         lockup latches that have no partner)
   PASS  crossings    12 of 12 items passed, 3717 s
   PASS  macros       11 of 11 items passed, 3768 s
   PASS  ir           2 of 2 items passed, 4509 s
   PASS  electrical   25 of 25 items passed, 4596 s
   OPEN  slack        78 of 84 items passed, 4611 s
         fail setup/func/SS: -0.030207 ns (at least 0), hit_valid to
         u_hit_loader.ready_q$_DFF_P_/D; 31 of 51714 endpoints miss, by
         0.1638 ns in all
         fail min_period/func/SS: -0.000754 ns (at least 0), u_tile_0/core_clk;
         8 of 8 endpoints miss
   PASS  mutants      2 of 2 items passed, 4710 s
   PASS  lvs          7 of 7 items passed, 4955 s
   FAIL  clocks       41 of 44 items passed, 7555 s
         fail port_skew/func/SS/core_clk: 0.047472 ns (at most 0.033334),
         u_hit_loader.entry_q[0][74]$_DFFE_PP_/CLK at 0.702, mean 0.6545;
         131 of 351 port registers over
   FAIL  drc          3 of 4 items passed, 8311 s
         fail rule/M4.S.2: 1354 of 'Min. horizontal spacing between M4 :
         40nm' at (308.63, 186.83) in tm_core, ... and 1351 more; stock
         blocks have none
   PASS  routing      6 of 6 items passed, 9069 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail tm_tile: no run of its own has judged this GDS
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row tm_core:record:
         remove the row
   SIGNOFF FAIL tm_core (not signed off): 23 passed; failed: drc, clocks,
         levels, record; open: equiv, rtl, slack

The other checks passed: lock, size, structure, design, placement, power,
grid, parasitics, corners, exceptions, constrained, sdc and goals. Figures of
the run (``runs/signoff.csv`` has the recorded ones): setup -30.2 ps at SS
and +123.7 ps at FF in func, capture and bist; hold +0.16 ps at FF and
+2.6 ps at SS; mean clock arrival 654.5 ps at SS and 366.2 ps at FF, skew
84.5 ps; static IR drop 1.20 % (8.39 mV, limit 1.7 %); power 111.0 mW;
91,076 cells synthesized, 149,043 placed, utilization 63.1 %; 1,727 mm of
signal wire; no router violation.

What each miss says:

- **slack.** Of the 31 failing endpoints in func at SS, 27 are on input
  ports: ``hit_valid`` into the hit loader's ready register (-30.2 ps), its
  fill count (-13.1 ps), its write pointer and the dispatcher's newest-hit
  register; ``result_ready`` into 16 of the result port's data registers
  (down to -13.1 ps); the seed port's ``seed_valid`` (-9.5 ps),
  ``seed_empty`` (-8.4 ps) and three data bits. The other four are the
  descriptor clock gate's enable (-3.6 ps) and three paths from the core
  reset synchronizer into the ring FIFO (-1.2 ps). The flow read the worst
  path at -7.4 ps. Both count the input budget from the register nearest the
  mean clock arrival; the flow's lies at 647.5 ps, sign-off's at 669.1 ps
  once the 33.4 ps of the clock port's driving cell, which only sign-off
  has, is taken off. A test on the routed database after the run (the ECO
  stage's views and SPEF, in the layout tool) found half of the gap. The
  flow's stages read the SDC, and so pick the reference register, before
  they read the SPEF; read again after it, the SDC picks a register 10.0 ps
  later (657.6 ps, and the path reads -17.5 ps), and with the slow corner
  alone loaded, as in sign-off, 0.5 ps later still (658.1 ps, -18.0 ps). The
  remaining 11 ps lie between the flow's extraction and clock port, which
  has no driving cell in the flow, and sign-off's. The min period miss is
  the tile view's own: its minimum period is 667.42 ps, although the tile's
  own run passes setup.
- **clocks.** Port registers must lie within 33.3 ps (5 % of the period) of
  the mean arrival. The hit port's entry registers arrive at 702 ps, 47.5 ps
  after the mean of 654.5 ps, and 131 of 351 port registers lie outside the
  window. No check of the project measured this.
- **drc.** Every marker lies on an SRAM's pin edge (x = 123, 169, 181, 228,
  262, 274, 321, 402 and so on, y within the SRAM row): where a signal pin
  shares a row with one of the macro's M4 supply rails, the rail ends 48 nm
  inside the outline and the pin's inner edge, where the router's wire ends,
  24 nm inside it. The gap of 24 nm is under the 40 nm line-end spacing of
  M4.S.2. The top's own supply vias lie 0.24 um further in and take no part.
  67 of the macro's 267 signal pins share a row with a rail, by its LEF.
  Sign-off counts a macro's pin shapes as metal: the windows it checks hold
  them on the drawn M4 layer. Whether a pin without a wire on it breaks the
  rule too was not looked at.
- **levels.** The tile's own whole run on the same GDS was lost with the
  machine; it was run again (section 4), and levels then passed.
- **record.** The pending row for the record check was stale and is gone.

The equivalence and RTL checks failed only on the tiles' ``scan_in`` pins,
which the chains drive from the top's lockup latches where the RTL ties
them to the top's ``scan_in`` ports; the RTL check's 867 undecided
registers all hung on those differences. With those pins held at 0 on both
sides in ``[[inserted]]`` (a tile never reads ``scan_in`` with ``scan_en``
at 0), a run of only these two checks on the same layout (commit ebdbc06,
``--only equiv,rtl``, out folder of its own) passed both: equiv 6 of 6, rtl
7 of 7 items (its eighth, a stale pending row, is gone), with the note that
2 of 76,380 compare points, ``u_extrap.off7[31]`` and ``u_extrap.off7[46]``,
rest on 20,000 random cycles rather than a proof.

6 The project's own checks
==========================

The table gives layout b's results and layout d's: ``make targets
flat-timing THREADS=7`` before the machine was replaced (the rebuild gave
the same flow figures and pictures), ``make gatesim gatesim-bad flat-bad``
on the rebuilt layout beside the top's whole run, and the scan flushes after
it, by the same commands as ``make scan-sim scan-sim-bad``.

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
Gate-level reset, BIST         pass: control outputs known after     pass: control outputs known after
                               reset; BIST clean, one fault (SRAM    reset; BIST clean, one fault (SRAM
                               6 address 200) and three faults       6 address 200) and three faults
                               (SRAM 13 address 44)                  (SRAM 13 address 44)
Scan flush                     placed netlists: tile 6 chains of     final netlists: tile 6 chains of
                               1,928 and 1,929 flops; top: 48        1,928 and 1,929 flops, 1,993
                               chains of 2,416 and 2,417 flops,      cycles; top 48 chains of 2,416
                               lockups included; both pass           and 2,417 flops, lockups
                                                                     included, 2,481 cycles (22.5
                                                                     minutes, 9.4 GB); both pass
Bad inputs of each check       flat timing, layout targets,          flat timing, layout targets (6 and
                               gate-level reset and BIST: each       4 misses, and a missing DEF),
                               failed as it must                     gate-level reset and BIST, and the
                                                                     tile's final netlist with chain 2
                                                                     cut short by one flop (33
                                                                     mismatches, all on chain 2): each
                                                                     failed as it must
=============================  ====================================  ====================================

The flat check's input budgets count from a register near the mean of all
115,887 register and SRAM clock pins, the tiles' included, whose late
arrival at SS stands at 737 ps; the flow counts them from a register of the
top at 648 ps, and the sign-off command from one at 702.5 ps, 669.1 ps
without its clock port driver (section 5). The tiles' registers arrive 10 to
42 ps after the top's mean (flat report, func at SS), so the flat check
reads every input path about 50 ps shorter than the flow, and about 30 ps
shorter than sign-off.

The scan flush now runs on the final netlists (``make scan-sim``), which
hold the clock tree, the hold buffers and the threshold swaps; before, it
ran on the placed ones. The final netlists have clock gates of other sizes
and thresholds (``ICGx1`` in three thresholds, ``ICGx4``), which take the
smallest gate's model. ``make scan-sim-bad`` writes a copy of the tile's
final netlist in which chain 2 skips its 101st flop
(``scripts/scan_bypass.py``) and fails unless the flush fails on chain 2
alone.

A first start of the top's whole run on layout b was killed by the kernel's
memory limit after 52 minutes, while the scan flush compiled its model
beside it; a second start was ended with the working session, and a third,
on layout d, with the machine. The fourth, on the rebuilt layout d, ran
alone but for the gate-level simulations and flat timing's bad inputs; a
memory guard stopped the scan flushes whenever less than 6 GB stayed free,
and they ran to the end once the whole run had ended.

7 Trials after the sign-off, not kept
=====================================

Both trials rebuilt the top from synthesis at seven threads in a build
folder of their own, with the tile's layout of run 11 unchanged. Neither is
committed.

=========  =============================================  ==================================================
Trial      Change                                         Result
=========  =============================================  ==================================================
A          the hit loader's count and ready register get  routed -110.7 ps at SS (result_ready through
           a next state with and without a pushed beat,   hold buffers into the result port's data
           and hit_valid selects between them at the      registers), hold -4.6 ps; the ECO stage then
           last mux; and the flow's core_clk port         stopped on a buffer whose outline its repair had
           budgets 25 ps longer than sign-off's           changed
B          the hit loader change alone                    routed -58.5 ps at SS (a ring FIFO pointer path
                                                          through nine hold buffers), -0.1 ps and +3.6 ps
                                                          after the ECO (one endpoint, the bank's valid
                                                          flag), 170,527 um2; sign-off's slack check
                                                          alone (``--only slack,clocks``): setup -11.0 ps
                                                          at SS (15 endpoints, -0.064 ns, ten of them
                                                          hit_data into the hit loader's entry
                                                          registers), hold +1.5 ps, min period -0.75 ps
                                                          at the tiles as before
=========  =============================================  ==================================================

The hit loader change was proved equal to the committed RTL by a sequential
equivalence run in Yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``: 1,368 of 1,368 signals proved), and a copy whose ready
register took the wrong fill count failed the same run. Trial A shows that
longer port budgets in the flow move the repair onto the result port, whose
registers also need hold buffers. Trial B is better than layout d in the
flow (-0.1 ps against -7.4 ps) and in sign-off's timing (-11.0 ps against
-30.2 ps, hit_valid no longer among the misses), but a whole sign-off of it
would not have ended in the time left for this run, and the drc miss at the
SRAM pins would stand as in layout d; the change is left for the next
layout, with this record as its reason.

The change of trials A and B, in ``tm_hit_loader``:

.. code-block:: systemverilog

   logic [1:0] fill_stay, fill_take;
   logic       ready_stay, ready_take;

   assign fill_stay  = fill_q - 2'(pop);
   assign fill_take  = fill_q + 2'd1 - 2'(pop);
   assign ready_stay = (fill_stay != 2'd2) & accepting;
   assign ready_take = (fill_take != 2'd2) & accepting;
   assign fill_next  = push ? fill_take : fill_stay;
   // and in the register: ready_q <= push ? ready_take : ready_stay;

In the same run trial B failed the clocks check as layout d does: port
registers up to 48.2 ps from the mean arrival at SS (153 of 351, the
latest the seed port's beat registers) and 37.8 ps at TT, against 33.3 ps.
