..
   ============================================================================
   12-closure.rst - registered ports, port window, hold on extracted wires
   ============================================================================

===========================================================================
Run 12: registered ports, the port registers' window and hold after routing
===========================================================================

Run 11 left the tile signed off and the top at SIGNOFF FAIL: setup -30.2 ps
at SS on input ports, a minimum period 0.75 ps over the clock at the tiles,
port registers up to 47.5 ps from the mean clock arrival against 33.3 ps,
and 1,354 M4.S.2 markers at the SRAM pins. This run took those misses by
class, rebuilt both levels (``make views-tile gds-tile gds-core
THREADS=7``), ran the tile's whole sign-off with ``--record`` and then the
top's. The layouts are commit a6ba2f7; later commits change documents,
checks outside the layout chain and the pending list only.

1 Port boundary
===============

Every core_clk data input of the top now goes into a register through at
most one gate, and both ready outputs come from registered state (commit
222253c, an RTL change after the freeze with its entry in the
specification's list of changes). The hit port has a port register ahead
of a FIFO of three entries, the seed stream state follows the seed port
register, and the result port presents two slots under a registered read
pointer, so ``result_ready`` reaches four flops and no data enable. The
change adds 272 flops. It was reviewed before the RTL from the interface
document, the specification and the proposed change alone; the twelve
findings (P1 to P12) and their covers are in the design review.

The bench's twelve runs pass (sign-off's bench item 17 of 17). Hits reach
the loader a cycle later, so the workload takes 863 cycles instead of 862,
at 619,113 tracks a Mcycle. A sequential equivalence proof of the old and
new result port (SymbiYosys, abc pdr) passed with the result narrowed to
2 bits, and two bad copies failed it; at 64 bits it did not finish in 25
minutes, so the full width is not proved.

================================  ===========================  ===========
Path at SS, func                  Run 11 sign-off (ps)         Run 12
================================  ===========================  ===========
hit_valid into the hit loader     -30.2 (ready_q)              see 9
result_ready into the result      -13.1 (port_data_q[57])      see 9
port
seed_valid, seed_empty            -9.5, -8.4                   see 9
================================  ===========================  ===========

2 Port registers' window
========================

The tree stage no longer delays the registers that take the link and result
inputs. With those buffers, 111 of 347 such registers lay outside the window
of 5 % of the period at SS in the flow (+21.7 to +43.8 ps from the mean);
without them, on the same tree, -9.2 to +8.5 ps. The stages now report the
window at each loaded corner (commit f934453). The figures of run 12's top
are given below, from the flow's own mean of the top's registers.

=======================  ===================  ===================
Stage                    SS (ps)              FF (ps)
=======================  ===================  ===================
after the tree           -12.6 to +10.1       -11.0 to +16.0
at global route          -39.6 to +32.2       -24.7 to +31.1
routed, after the ECOs   -23.8 to +18.0       -9.9 to +14.3
=======================  ===================  ===================

At global route 22 registers lay outside the window at SS before the
tree's clean-up on the global routes, and none after it. No shorter trunk
was tried.

3 Flow against sign-off
=======================

The routed stages now read the SDC again once they have new parasitics, so
that the port budgets count from the register that sign-off picks on the
same wires, and they drive the clock ports as sign-off does (commit
f934453). ``scripts/slack_agreement.tcl`` compares the flow's slack with
sign-off's on sign-off's 20 worst setup and 20 worst hold endpoints of one
mode and corner.

On run 11's layout d, against run 11's sign-off, the largest gap was 6.4 ps
(setup on ``u_hit_loader.fill_q[1]``, flow kinder) with the flow's own
parasitics, and 2.5 ps with sign-off's parasitics read into the same flow
session. The gap therefore lies in the extraction. Setting the cut layers'
resistance as sign-off's extraction does changed no figure. On run 12's
top, against the slack check of a sign-off run of that check alone:

===============  ==============  ==============  ======================
Corner, func     Largest gap     Beyond 3 ps     Side
===============  ==============  ==============  ======================
SS               4.3 ps          5 of 40         setup, -4.3 to +3.2 ps
FF               4.2 ps          8 of 40         setup, flow up to 4.2 ps
                                                 worse
===============  ==============  ==============  ======================

Hold agrees within 3 ps at both corners; setup does not, and the 3 ps aim
is missed. The hold margin of the stages stays at 12 ps, because the top
still lost up to 16 ps of hold between the global routes and the extracted
wires (section 9).

4 The tile view's least period
==============================

The view's ``minimum_period`` of 667.42 ps was set by one register path of
the tile, ``g_lane[4].u_lane.dist1_s4[114]`` into ``near1_s5[27]``, which
the timer gave +2.30 ps (664.37 ps). The model adds 2.2 to 3.6 ps to it:
with the clock path's cell derates at 1.0 the two agree, and neither the
scan exceptions, the lockup latches nor the port paths move it (found by
cutting half the registers at a time). The rebuilt tile's slowest register
path has +6.78 ps, and its slow view gives 663.24 ps. The view script now
stops the build on a view whose least period exceeds the period of the
clock at that pin (commits 930130a, 7d035d2; seen failing with a 660 ps
clock). Sign-off's min period items at the top passed (section 10).

5 DRC at the SRAM pins
======================

Every one of run 11's 1,354 M4.S.2 markers lies between a signal pin and an
M4 supply rail of one SRAM, both from the kit's abstract, 24 nm apart: 677
pin positions of the 67 pins that share a row with a rail, two edges each,
in all 16 SRAMs. Every router wire on such a pin ends flush with the pin's
inner edge, and none enters a gap. The kit's own deck flags the bare
abstract alike (134 markers for 67 pins). ``make drc-classes``
(``scripts/drc_classes.py``) fails on any marker of a failing rule that is
not of that kind; it passed on run 11's report and failed on a marker moved
onto a design wire, a wire drawn into a gap and a marker file one short. The
item is listed with a reason that starts with 'tool:'.

6 Scan-only wire
================

The scan enable is now a designed net: its pins are cut by recursive
bisection into clusters of up to 64, each driven by a buffer at its centre,
grouped in eights under branch buffers and one root, and only the leaves
are kept from repair (commits f2db843, 930130a). Keeping every level from
repair left 426 ps of slew at the top, on the nets that cross it.

=============================  ================  ================
Routed share of wire           Run 11            Run 12
=============================  ================  ================
tm_tile, with the enable       6.72 %            4.95 %
tm_tile, enable alone          5.98 %            4.16 %
tm_core, with the enable       4.37 %            4.74 %
tm_core, enable alone          1.55 %            1.78 %
=============================  ================  ================

The tile's enable now takes 1.09 um a pin over 11,746 pins, near the
Steiner bound of about 1 um a pin, which alone is 3.8 % of the wire; the
target of 4 % is missed with the chains' 0.79 % on top. At the top, repair
buffered the upper levels into 13 levels, and the enable wire grew. Leaves
of 32 and 48 pins were tried on the tile at global route (5.01 % and
4.80 %). One attempt of three was made; the target stays listed.

7 Flat timing
=============

Flat timing counted its port budgets from the mean of every register, the
tiles' included. It now cuts the SDC's register list to the top's own, as
sign-off sees the tiles as blocks, and cuts the tiles' scan ports outside
shift mode as the tile's own constraints do (commit 30bb358). On run 11's
layout the worst path went from -60.0 ps to -24.0 ps (sign-off -30.2 ps on
the same path); on run 12's layouts flat timing passes in every mode at both
corners (setup +2 ps at SS, hold +6 ps at FF, skew 78 ps), and ``flat-bad``
still fails on every bad input.

8 Review covers
===============

D2 and D6 have directed runs (``test=events`` with the full_layer case,
``test=commit``), and R7 the gate-level BIST runs. D5 stays open: the run
``test=bist_midstream_nolast`` fails on the present RTL (10 errors: the next
event's first seed is taken and answered with an event error), and is not in
the sign-off list, which holds twelve runs. A change for D5 was built and
simulated outside the repository; it passes the twelve runs and fails one
check of the new run, which expects no beat of the next event to be taken
before the BIST run, where the change takes one and holds it. It has not
landed. The two set-aside lane mutants are explained in the design review
(neither can change a port; copies with each mutation passed all twelve
runs).

The top's global routes left 54 gcell edges over the adjusted capacity, by
one track each, all with free tracks; the 53 entries of the congestion
report lie in the spine, between x = 192 and 346 um and y = 147 and 298 um,
among the SRAM stacks (R10). The detailed router left no violation.

9 Layout
========

=============================  ===========  ===========
Item (flow)                    tm_tile      tm_core
=============================  ===========  ===========
Setup WNS at global route      -10.2        0.0
Setup WNS routed (ps)          -10.4        -3.3
Setup WNS after the ECO (ps)   +3.3         +2.7
Hold WNS after the ECO (ps)    +6.5         -4.1
After the hold buffers (ps)    -            +1.5 / +6.0
Router violations              0            0
Design area (um2)              10,552       170,687
Hold buffers, cell area        3.90 %       7.49 %
=============================  ===========  ===========

The tile's flow numbers include the flow mode's 15 ps of extra input budget.
The top lost up to 16 ps of hold between the repaired global routes (+12.0
ps) and the extracted wires (-4.1 ps at FF, TNS -25.2 ps, 122 ends): scan
hops from the SRAM banks into the dispatch entries' gated registers, whose
clocks arrive 72 ps apart. Threshold swaps and footprint-bound sizing found
nothing to change, so a session after the ECO adds hold buffers on the
extracted wires to 6 ps and routes only the nets that they cut (commit
85c6d01): 2,264 buffers, no router violation. The hold buffers then pass 7 %
of the cell area. (The line of that session's log that counts the new cells
counts the removed fill as well; the buffer count is the repair's own.)

.. image:: ../doc/img/tm_core_routed.png
   :width: 600
   :alt: routed tm_core of run 12

10 Sign-off
===========

The tile's whole run (``signoff run signoff/tm_tile.toml -j 6 --record``,
commit 85c6d01) ended in SIGNOFF PASS, 27 passed, with setup +11.2 ps at SS
and hold +7.2 ps at FF; an earlier whole run on the same layout had failed
only the record check, as power and wire length had moved from run 11's.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       20 of 20 items passed
   SIGNOFF PASS tm_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

A run of the top's slack and clocks checks alone (out folder of its own)
passed every slack item (84 of 84; the 85th was the stale pending row): setup
+2.5 ps at SS and hold +4.8 ps at FF in every mode. It was stopped before
clocks finished, to start the whole run.

The top's whole run (``signoff run signoff/tm_core.toml -j 5 --record``,
commit a6ba2f7, 2 h 14 min) ended in SIGNOFF OPEN: 28 checks passed, and
the only failing item is the M4 line-end spacing at the SRAMs' pin edges,
which the pending list gives as the kit's (1,376 markers in the 562 windows
drawn; ``make drc-classes`` then found every one between a pin and a rail
of one SRAM, none with a design wire in the gap). The top is therefore not
signed off.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       44 of 44 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 1376 of 'Min. horizontal spacing between M4 :
           40nm' ... [open: tool: ...]
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN tm_core (not signed off): 28 passed; open: drc

Its figures (``runs/signoff.csv``): setup +2.5 ps, hold +4.8 ps, 93,175
cells synthesized, 1,769,800 um of wire, 205.25 mW with the tiles' power,
die 273,490 um2 against the goal of 281,000 um2. The drop at the workload's
power is 0.99 % on VDD and 1.16 % on VSS against 1.7 %; in run 11 the tiles
drew no current in the top's drop analysis, because the tile's own run was
missing, and this run's drop includes them.

11 The project's own checks
===========================

All on run 12's final netlists and layouts, through make:

======================  =================================================  ======
Check                   Result                                             Bad
                                                                           input
======================  =================================================  ======
gatesim                 reset of both levels; BIST clean (2,560 accesses   fails
                        at each SRAM, done at core edge 2,581), one bit,
                        bank pair, several SRAMs, stuck address bit; TAP
scan lengths            tile 6 chains of 1,928/1,929, top 48 of 2,420, no  fails
                        difference from the scan definitions
scan flush              tile 6 chains, top 48 chains of 2,420, pass;       fails
                        bypassed flop 33 and swapped chains 64 mismatches
flat timing             pass, every mode and corner (section 7)            fails
targets, tile           scan-only wire 4.95 % FAIL, hold buffers 3.90 %,   -
                        utilization 67.4 %
targets, top            scan-only wire 4.74 % FAIL, hold buffers 7.49 %    -
                        FAIL, channels 11.99 um
IR at 1.25 x, tile      VDD + VSS 5.96 mV, 0.85 % against 3 %              fails
IR at 1.25 x, top       VDD + VSS 18.87 mV, 2.70 % against 3 %; with the   fails
                        tile's worst drop at the worst tile 2.69 %
drc-classes             1,376 markers, all pin against rail of one SRAM    fails
hand-off views          ``make handoff HANDOFF_RUN=run-12``: 30 files of   fails
                        both levels, manifest at commit 044841a, clean
                        tree, ``manifest.py check`` 0 problems
======================  =================================================  ======

In the last column, the check's bad case was seen failing in this run
(gatesim, scan, flat timing) or when the check was written (IR, DRC classes,
hand-off); a dash marks a check whose bad case was not run here.

The top's slow view gives a least period of 665.14 ps at core_clk, the
tile's 663.24 ps, both under the period.

The tile's drop maps at 1.25 times the workload power:

.. image:: img/tm_tile_VDD.png
   :width: 300
   :alt: VDD drop of tm_tile at 1.25 times the workload power

.. image:: img/tm_tile_VSS.png
   :width: 300
   :alt: VSS drop of tm_tile at 1.25 times the workload power

The top's drop maps at 1.25 times the workload power (205.25 mW solved):

.. image:: img/tm_core_VDD.png
   :width: 400
   :alt: VDD drop of tm_core at 1.25 times the workload power

.. image:: img/tm_core_VSS.png
   :width: 400
   :alt: VSS drop of tm_core at 1.25 times the workload power

12 Not done
===========

- D5 is not built into the design (section 8).
- The flow's slack agrees with sign-off's within 4.3 ps, not 3 ps (section 3).
- Scan-only wire misses 4 % at both levels, and the top's hold buffers pass
  7 % of the cell area (sections 6 and 9).
- The equivalence of the old and new result port is proved at a 2-bit width
  only (section 1).
- No shorter clock trunk was tried (section 2).
