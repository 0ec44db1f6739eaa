..
   ============================================================================
   15-bist-mode-swaps.rst - the flat-timing miss in BIST mode, and its fix
   ============================================================================

==============================================================
Run 15: threshold swaps judged in BIST mode, flat timing met
==============================================================

Run 14 left the top at SIGNOFF OPEN on the SRAM pins' M4 spacing alone,
and one project check failing besides the tile's scan-only wire: flat
timing across the hierarchy missed setup by 1.9 ps in BIST mode at SS on
one path, whose cause was not found. This run found the cause, changed the
top's last layout stage so that it judges BIST mode too, and rebuilt the
top's final stage from run 14's routed database (layout 15, commit
f87c2d5). The tile is run 14's, unchanged. The top's whole sign-off ran
again with ``--record``, and the project's checks on the final netlists and
layouts.

1 Cause of the flat-timing miss
===============================

The missing path runs from bank 5's read-valid register
``u_bank_5.rd_valid`` through the bank-to-crossbar select into
``u_xbar.word_data[298]``. Run 14 put the difference on one OA222x2 cell,
``_131231_``, which took 52.7 ps with its input wire in the flat session
against 44.9 ps in sign-off. Timing the top alone, with the tile's views,
in the layout tool's timer in BIST mode gave the same -1.90 ps as the flat
session, so the hierarchy was not the cause. The same session in the
functional mode gave the cell 40.9 ps and the path +6.2 ps.

The layout tool's timer can read a gate's inputs as switching together,
when it takes them to carry one signal, and then adds the delay of the
transistor stack that turns on at once; sign-off's timer reads every input
alone. In BIST mode it reads the OA222 so: its B2 arc took 48.7 ps against
40.9 ps for the same input slew (40.9 ps) and load (0.94 fF), and its
delay calculation listed the inputs as switching together in BIST mode
alone. With that reading turned off in the same session the path read
+6.6 ps, within 0.3 ps of sign-off's +6.3 ps. Flat timing runs in the
layout tool's timer with the reading on, so the miss is the margin that
the path lacks if the gate's inputs do switch together, which sign-off
does not model. Which inputs the timer groups depends on the mode's
constants: in the functional mode it read the cell at 40.9 ps.

No stage of the flow timed BIST mode. Placement, the tree, routing and the
ECO stages repair the flow's own mode (scan ports and enable registers
free) and shift mode, so nothing there saw the BIST-mode reading of this
cell.

2 Fix: swaps judged in every mode
=================================

The top's hold session on the extracted wires (``flow/eco_hold.tcl``)
now loads BIST mode at SS and FF beside the flow's mode and shift mode,
reads the worst slack of each scene, and swaps thresholds (same
footprint, no cell moved or added) wherever setup in any mode is under the
stage's margin of 3 ps, before it looks at hold. On run 14's routed top it
swapped six cells:

.. code-block:: text

   swapped _131231_: OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
   swapped u_bank_4.rd_valid$_DFF_P_: SDFHx2_ASAP7_75t_L -> SDFHx2_ASAP7_75t_SL
   swapped u_xbar.word_data\[155\]$_DFFE_PP_: SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   swapped chain_23_lockup_0: DLLx3_ASAP7_75t_R -> DLLx3_ASAP7_75t_L
   swapped hold58098: BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   swapped hold58840: BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   threshold swaps for setup in every mode: 6

No net lost its wires, so no routing was needed, and the router's check
found no violation. The stage's slack by scene, on the extracted wires,
in ps:

=========  ================  ================  ===============  ===============
Scene      Setup, run 14     Setup, run 15     Hold, run 14     Hold, run 15
=========  ================  ================  ===============  ===============
SS         +2.46             +6.77             +10.47           +10.47
FF         +112.82           +114.47           +4.83            +4.83
shift SS   +303.65           +303.65           +11.19           +11.19
shift FF   +475.02           +475.02           +5.04            +5.04
BIST SS    -1.90             +6.77             +10.47           +10.47
BIST FF    +112.82           +114.47           +4.83            +4.83
=========  ================  ================  ===============  ===============

Flat timing across the hierarchy on layout 15 (``make flat-timing``):

.. code-block:: text

   mode     corner   setup ns    setup TNS   hold ns    hold TNS  skew ns  verdict
   func     SS          0.003        0.000     0.013       0.000    0.073     pass
   func     FF          0.115        0.000     0.005       0.000    0.051     pass
   shift    SS          0.304        0.000     0.014       0.000    0.073     pass
   shift    FF          0.475        0.000     0.005       0.000    0.051     pass
   capture  SS          0.003        0.000     0.014       0.000    0.073     pass
   capture  FF          0.115        0.000     0.005       0.000    0.051     pass
   bist     SS          0.003        0.000     0.013       0.000    0.073     pass
   bist     FF          0.115        0.000     0.005       0.000    0.051     pass

Setup is +3.4 ps at SS in the functional, capture and BIST modes (run 14:
+2 ps, and -1.9 ps in BIST mode), hold +5 ps at FF, and the skew across the
hierarchy 73.2 ps at SS and 51 ps at FF, unchanged. The pending list drops
its flat-timing row.

3 The top's sign-off
====================

The top's whole run with ``--record`` on layout 15 (about 2 h at ``-j
10``, from the checkout at commit f87c2d5) ended in SIGNOFF OPEN:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 2766 s
   PASS  slack        84 of 84 items passed, 2799 s
   OPEN  drc          3 of 4 items passed, 3505 s
           fail rule/M4.S.2: 1350 of 'Min. horizontal spacing between M4 : 40nm'
   PASS  clocks       44 of 44 items passed, 5365 s
   PASS  ir           2 of 2 items passed, 5553 s
   PASS  lvs          7 of 7 items passed, 5819 s
   PASS  routing      6 of 6 items passed, 7063 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN tm_core (not signed off): 28 passed; open: drc

Setup is +6.6 ps at SS in the functional, capture and BIST modes
(``u_dispatch.lk_lo[10]``; run 14: +6.3 ps at ``u_xbar.word_data[298]``),
and hold +6.0 ps at FF in every mode, unchanged. The top's own registers
show 45.9 ps of skew, the port registers lie within 21.0 ps of the mean
arrival (33.3 ps allowed), the power at the workload is 206.0 mW with the
tiles, and the static drop 1.20 % (8.41 mV) on VSS, the worse supply: all
as in run 14, since the layout differs by six swaps. The M4.S.2 item, tried
again with sign-off 1.6d as the machine's notes ask of every 'tool:' row,
counts the same 1,350 markers, all between a pin and a rail of one SRAM
(section 4).

The stage was run a second time before the hand-off views were built,
because commit 4362848 changed its comments; its DEF, netlist and GDS came
out equal byte for byte to those that sign-off judged (the GDS's checksum
``626616464e49...`` is the one in the run's report), and its SPEF differs
only in its date line.

The routed top of layout 15:

.. image:: ../doc/img/tm_core_routed.png
   :alt: routed tm_core of run 15 with eight tiles and the SRAM row

4 Own checks on run 15
======================

The project's checks ran on layout 15's final netlists and layouts, with
run 14's tile.

=========================  ==============================================  ========
Check                      Result                                          Verdict
=========================  ==============================================  ========
Flat timing, every mode    setup +3.4 ps at SS in func, capture and        pass
and corner                 BIST mode, +304 ps in shift; hold +5 ps at FF;
                           skew 73 ps at SS, 51 ps at FF (limit 120 ps)
Gate-level reset, BIST     ``make gatesim``: reset of both levels; BIST    pass
and TAP                    clean, one bit, pair, several SRAMs, address
                           fault; TAP
Bad cases                  reset, one bit and address cases fail as        pass
(``make gatesim-bad``)     they must
Chain lengths              48 chains of 2,420 to 2,421, tile 6 of 1,928    pass
                           and 1,929, 0 differences from the definitions
Tile scan flush            6 chains, lengths 1,928 to 1,929                pass
Top scan flush             48 chains of 2,420 and 2,421, 2,485 cycles,     pass
                           0 mismatches (run after the release run; a
                           first start was stopped by the memory guard)
Chain bad cases            a bypassed and a swapped tile chain fail the    pass
                           length check and the flush (33 and 64
                           mismatches)
DRC marker classes         1,350 M4.S.2 markers, all between a pin and a   pass
                           rail of one SRAM (675 pins of 16 instances)
Layout targets, top        scan-only wire 3.93 %, hold buffers 6.49 %,     pass
                           SLVT 12.4 %, channels 11.99 um
Layout targets, tile       scan-only wire 4.95 % against 4 % (listed);     fail
                           hold buffers 3.90 %, SLVT 21.1 %, utilization
                           67.4 %, aspect 1.198
Target check, bad layouts  every bad layout fails                          pass
Slack agreement            5.7 ps at SS (one hold end), 1.3 ps at FF,      fail
                           against 3 ps, on the 20 worst setup and hold
                           ends each (listed; see below)
Equivalence, top's final   exit 0 under ``golden_x: free``, the routed     pass
netlist                    netlist with the swaps (``make
                           eqcheck-tm_core EQ_STAGE.tm_core=final``)
IR at 1.25 x               top VDD + VSS 19.86 mV, 2.84 %; top and tile    pass
                           at ``u_tile_4`` 18.95 mV, 2.71 %; against 3 %
Hand-off views             30 files of both levels, run-15, manifest       pass
                           check 0 problems
=========================  ==============================================  ========

The slack agreement compares the flow's timer with sign-off's on the same
routed top and parasitics, on sign-off's 20 worst setup and 20 worst hold
ends of the functional mode at each corner. At SS every end agrees within
1.7 ps but one: hold at ``u_merge.out_valid_q`` from the ``result_ready``
port, +21.6 ps in sign-off and +15.9 ps in the flow. Both count the port's
budget from a reference arrival of 599.5 to 599.7 ps; the flow's timer reads
gates on the path as switching on several inputs together, which makes
early edges earlier, and with that reading turned off in the same session
the end reads +21.3 ps, and the largest gap over all 40 ends 0.6 ps. The
flow is the pessimistic side, so the stage's hold margin of 3 ps stands,
but the check's figure misses its 3 ps, and the pending list has a row for
it. Run 14's 20 worst hold ends at SS did not include this one.

At 1.25 times the workload's power (``scripts/ir_scaled.py`` on this run's
solved maps, 257.5 mW), the top's own drop is 9.35 mV on VDD and 10.51 mV
on VSS at their worst pins, 19.86 mV together, 2.84 % against 3 %, as in
run 14.

.. image:: img/15_tm_core_VDD.png
   :alt: VDD drop of tm_core at 1.25 times the workload power, run 15

.. image:: img/15_tm_core_VSS.png
   :alt: VSS drop of tm_core at 1.25 times the workload power, run 15

The hand-off views were built with ``make handoff HANDOFF_RUN=run-15``;
the manifest names commit f87c2d5 and marks the tree as modified (the
comment change of commit 4362848, this record and the layout picture were
not committed yet).

5 Not done and weaknesses
=========================

- ``signoff run --release`` on the top ran after the record run, on the
  same build and layout (2 h 0 min at ``-j 10``), and ended in SIGNOFF FAIL:
  every check passed, the recorded figures among them, but drc, whose
  M4.S.2 item the release bars do not let stay open:

  .. code-block:: text

     FAIL  drc          3 of 4 items passed, 3150 s
             fail rule/M4.S.2: 1350 of 'Min. horizontal spacing between M4 : 40nm'
     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF FAIL tm_core (not signed off): 29 passed; failed: drc

  On the tile it ended in SIGNOFF PASS (run 14).
- Builds ran at 7 threads on the command line, while a plain ``make``, CI
  and ``make signoff`` took the default of 8 and so built layouts that no
  run had judged. The Makefile now defaults to 7 (commit c15cd44); a plain
  ``make layout`` on this build then reran no stage.
- ``make signoff`` was not run end to end; its steps ran one by one on
  layout 15 (the top's final stage from run 14's routed database, not from
  an empty build folder). Run 14 built both levels from an empty folder.
- The tile's scan-only wire still misses 4 % (pending list).
- The slack agreement misses 3 ps at SS on one hold end, where the flow's
  timer is the pessimistic side (section 4, pending list).
- Flat timing, the ECO stage's BIST mode and the slack agreement use the
  layout tool's timer, which reads some gates as switching on several
  inputs together; sign-off's timer does not. The flow's other stages
  (placement, tree, route) judge the flow's mode and shift mode only, so a
  BIST-mode path of that kind is first seen in the last stage, where only
  threshold swaps mend it.
- ``flow/eco_hold.tcl`` repeats the swap stage's outline check of
  ``flow/eco.tcl`` and the mode set-up of ``flow/corners.tcl`` (BIST mode
  beside shift mode). Moving them into shared procedures changes files that
  every layout stage of both levels is stamped with, so it waits for the
  next layout run.
- Carried over from run 14: hold buffers at 6.49 % of the top's cell area
  (12,519 on chain links); the date guards of the scan and flat-timing
  checks (``mk/scan.mk``, ``mk/flat.mk``); ``test=bist_skip`` offers the
  waiting beats only 60 cycles after the request; a beat 9 to 15 after the
  stop event on a stream that has not started that event is taken, which
  the specification leaves open; a sender that raises valid only after it
  has seen ready stalls a quiesce.
