..
   ============================================================================
   16-scan-enable-timing.rst - scan_en timed, pending rows by item, rebuild
   ============================================================================

================================================================
Run 16: scan_en timed in shift mode, both levels laid out afresh
================================================================

Two checks had been eased. ``scan_en`` was held by case analysis in every
sign-off mode and had no input delay in the flow's, so no path from it to a
scan flop, a clock gate or a tile was timed at either level. And one
pending row, ``targets-tm_tile``, let CI pass the tile's whole layout-target
step while only its scan-only wire was listed. This run mended both and
laid out both levels from an empty build folder in a fresh checkout
(layout 16, commit 4eb35f0, ``make layout`` at 7 threads), then ran the
whole sign-off of each level with ``--record`` and the project's checks.

1 scan_en in shift mode
=======================

``scan_en`` changes only between shift and capture, while the clock runs at
the shift period. Shift mode now leaves it free and gives it the budget of
the scan ports: an input delay of 30 % of the shift period (3 ns) at the top
and the tile's 60 % edge budget (6 ns) at the tile, with a minimum of 0 at
both. The other modes hold it at 0 as before, and the flow's own mode is
unchanged. Sign-off's port entry for the top's scan ports now names
``scan_en``, so it holds the SDC's delay to 30 %. With ``scan_en`` free,
shift mode also times the scan flops' D paths at the shift period. The
hand-off SDCs of shift mode are the constraints with the mode fixed, so
they carry the bound (``tm_core_shift.sdc`` and ``tm_tile_shift.sdc`` of
run-16).

The clock-tree, routing and ECO stages of both levels load sign-off's shift
mode as a second mode, so they now time and repair the ``scan_en`` paths
too. The layouts therefore differ from run 15's: the tile's routed wire is
311,131 um (308,905 um in run 14), and the top's last stage found setup and
hold met in every mode without a threshold swap (six in run 15).

Flat timing across the hierarchy now reports the worst ``scan_en`` path of
each edge in shift mode, and fails when an edge reaches no timed endpoint.
The lead is the time before the next rising edge at the reference register
by which a change must be made: the period less the input delay and the
setup slack.

.. code-block:: text

   ==== scan_en (shift, SS)
   scan_en rise: setup 5356.5 ps at u_tile_7/g_lane[2].u_lane.g_stage_gate[2].u_stage_gate.u_icg/SE,
                 hold 151.2 ps at g_column[0].desc_q[11]$_DFF_P_/SE, lead 1.644 ns
   scan_en fall: setup 5427.6 ps at u_tile_7/g_lane[2].u_lane.g_stage_gate[2].u_stage_gate.u_icg/SE,
                 hold 133.3 ps at u_seed_intake.g_entry[3].entry_q[92]$_DFF_P_/SE, lead 1.572 ns
   ==== scan_en (shift, FF)
   scan_en rise: setup 6137.5 ps at ..., hold 68.3 ps at u_seed_intake.g_entry[3].entry_q[92]$_DFF_P_/SE
   scan_en fall: setup 6135.7 ps at ..., hold 61.9 ps at u_seed_intake.g_entry[3].entry_q[92]$_DFF_P_/SE

The worst setup ends are clock gates inside a tile, whose clock arrives
ahead of the flops'. The scan protocol of the *Integration notes*, section
6, now states that ``scan_en`` changes from a rising edge to 3 ns after it,
and at least 1.65 ns before the first shift edge and 1.58 ns before the
launch edge.

``make flat-bad`` now also reads the top's constraints with a ``scan_en``
budget of 9.99 ns, which leaves the tree 10 ps, and must fail on a
``scan_en`` setup path.

.. code-block:: text

   scan_en rise: setup -1633.5 ps at u_tile_7/g_lane[2].u_lane.g_stage_gate[2].u_stage_gate.u_icg/SE, ...
   flat misses: setup -1633.5 ps
   flat shift SS: setup -1.634 ns, hold 0.009 ns, skew 0.083 ns: fail

Its lead line is not meaningful, since the lead counts the SDC's
``scan_budget``, which the bad copy leaves at 3 ns.

2 Pending rows by item
======================

CI read a row of ``signoff/pending`` that began with a step's name as leave
to pass the whole step. ``targets-tm_tile`` names six items, so while the
scan-only wire was listed, a tile that also missed the SLVT share, the
hold-buffer area, utilization, aspect or the clock-path slew, or whose check
could not read its inputs, passed CI.

A new bad case, ``tests/cases/targets_bad/tm_tile_slvt.def``, is a tile of
ten cells that meets every target but the SLVT share (40 %) and the
scan-only wire. The CI step ``targets-listed-bad`` checks it with the
tile's constraints and asks CI's verdict rule how the tile's step would
end. Before the mend (commit 4897b1d) the rule gave:

.. code-block:: text

   tm_tile targets: 2 failed
   verdict open: the unlisted SLVT miss would pass the tile step

``scripts/pending_items.py`` now gives the verdict: the step's log must name
its failed items in its table, their count must agree with the log's own,
no other line may start with FAIL, and every failed item must be listed as
``STEP/ITEM``. The row is ``targets-tm_tile/scan_only_wire``. The bad case
now gives ``slvt_cells not listed`` and the step passes; the real tile's log
gives ``scan_only_wire listed``. The other rows were read for the same
pattern: the M4 spacing row names one rule of one check, and the slack
agreement row, which no CI step reads, now names its one failing end.

3 Layout 16
===========

``make layout`` at 7 threads built both levels in 35 minutes from an empty
build folder in the checkout of commit 4eb35f0. The flow's figures:

==========================  ==================  ==================
Figure                      Run 15              Run 16
==========================  ==================  ==================
Tile SLVT share             21.1 % (run 14)     23.9 %
Tile hold buffers           3.90 % (run 14)     3.86 %
Tile utilization, routed    67.4 % (run 14)     67.9 %
Tile routed wire, sign-off  308,905 um          311,131 um
Top, last stage, SS setup   +6.77 ps            +3.83 ps
Top, last stage, FF hold    +4.83 ps            +2.53 ps
Top, last stage, shift SS   +303.65 / +11.19    +217.45 / +9.05
setup / hold (ps)
Top threshold swaps, last   6                   0
stage
Top hold buffers            12,519, 6.49 %      12,437, 5.19 %
Top routed wire, sign-off   1,635,400 um        1,632,547 um
==========================  ==================  ==================

Both levels came out different from run 15's, and the top's last stage found setup and hold met in every mode without a swap.
The router reported no violation at either level.

.. image:: ../doc/img/tm_core_routed.png
   :alt: routed tm_core of run 16 with eight tiles and the SRAM row

.. image:: ../doc/img/tm_tile_routed.png
   :alt: routed tm_tile of run 16


4 Sign-off
==========

The top's whole run with ``--record`` (3 h 23 min at ``-j 10``, from the
checkout of commit 4eb35f0 with layout 16) ran before the tile's own run
of the new layout, against the order that sign-off asks for, and ended in
SIGNOFF FAIL:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 5831 s
   OPEN  drc          3 of 4 items passed, 5887 s
           fail rule/M4.S.2: 1344 of 'Min. horizontal spacing between M4 : 40nm' ...
   PASS  exceptions   3 of 3 items passed, 10035 s
   PASS  clocks       44 of 44 items passed, 10040 s
   PASS  constrained  33 of 33 items passed, 10040 s
   PASS  sdc          40 of 40 items passed, 10042 s
   PASS  routing      6 of 6 items passed, 12104 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tm_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL tm_core (not signed off): 27 passed; failed: levels; open: drc

Setup is +1.9 ps at SS in the functional, capture and BIST modes (the
``seed_data[14]`` input into ``u_seed_intake.beat_q[14]``; run 15: +6.6 ps),
and hold +2.4 ps at FF in every mode (a chain link into
``u_extrap.side3[27]``; run 15: +6.0 ps). Shift mode gives +232.4 ps of
setup, on the ring FIFO's crossing bound. The top's own registers show
57.2 ps of skew (45.9 ps), and the port registers lie within 26.1 ps of
the mean arrival (33.3 ps allowed). The sdc check counts 40 items (38 in
run 15), among them the new ``scan_en`` port budget. Its power and drop
counted the tiles without their power, since the tile's run was missing:
110.07 mW and 1.40 % (9.81 mV).

The tile's whole run with ``--record`` (48 min at ``-j 12``) ended in
SIGNOFF PASS:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 607 s
   PASS  sdc          38 of 38 items passed, 1700 s
   PASS  power        3 of 3 items passed, 2739 s
   PASS  ir           2 of 2 items passed, 2861 s
   SIGNOFF PASS tm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +9.5 ps at SS and hold +5.9 ps at FF (run 14: +11.2 and
+7.2 ps), 12.43 mW at the workload and a drop of 0.386 % (2.70 mV).

After the tile's run, ``signoff run --only power,ir,levels --record``
(48 min at ``-j 10``, its own output folder) judged the top again with the
tiles' power:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1578 s
           note: each tm_tile counts with the 12.43 mW of its own run
   PASS  ir           2 of 2 items passed, 2862 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=209.53

The top's drop at the workload is 1.44 % (10.11 mV) on VSS, against 1.7 %
(run 15: 1.20 %, 8.41 mV). Every check of the top has therefore passed on
layout 16 in one of the two runs but the listed M4 item.

5 Own checks on run 16
======================

The project's checks ran on layout 16's final netlists and layouts.

=========================  ==============================================  ========
Check                      Result                                          Verdict
=========================  ==============================================  ========
Flat timing, every mode    setup +3 ps at SS in func, capture and BIST     pass
and corner                 mode, +217 ps in shift; hold +3 ps at FF;
                           skew 83 ps at SS, 46 ps at FF (limit 120 ps);
                           ``scan_en`` lead 1.644 / 1.572 ns at SS
Flat timing, bad inputs    one-net and clockless tile SPEF, a skew limit   pass
                           of 10 ps and a ``scan_en`` budget of 9.99 ns
                           fail as they must
Gate-level reset, BIST     ``make gatesim``: reset of both levels; BIST    pass
and TAP                    clean, one bit, pair, several SRAMs, address
                           fault; TAP
Bad cases                  reset, one bit and address cases fail as        pass
(``make gatesim-bad``)     they must
Chain lengths              48 chains of 2,420 to 2,421, tile 6 of 1,928    pass
                           and 1,929, 0 differences from the definitions
Tile scan flush            6 chains, 1,993 cycles, 0 mismatches            pass
Top scan flush             48 chains, 2,485 cycles, 0 mismatches (a        pass
                           first start was stopped by the memory guard
                           while the tile's sign-off compiled its bench)
Chain bad cases            a bypassed and a swapped tile chain fail the    pass
                           length check and the flush (33 and 64
                           mismatches)
DRC marker classes         1,344 M4.S.2 markers, all between a pin and a   pass
                           rail of one SRAM (672 pins of 16 instances)
Layout targets, top        scan-only wire 3.79 %, hold buffers 5.19 %,     pass
                           SLVT 12.3 %, channels 11.99 um
Layout targets, tile       scan-only wire 4.92 % against 4 % (listed);     fail
                           hold buffers 3.86 %, SLVT 23.9 %, utilization
                           67.9 %, aspect 1.198
Target check, bad layouts  every bad layout fails; the SLVT case gives     pass
                           CI's verdict fail under the listed row
Slack agreement            0.9 ps at SS, 0.2 ps at FF, against 3 ps, on    pass
                           the 20 worst setup and hold ends each
Equivalence, top's final   exit 0 with every unknown RTL value free,       pass
netlist                    the routed netlist (``make eqcheck-tm_core``
                           with ``EQ_STAGE.tm_core=final``)
IR at 1.25 x               top VDD + VSS 22.65 mV, 3.24 % against 3 %      fail
                           (listed); top and tile at ``u_tile_4``
                           20.11 mV, 2.87 %; tile 6.66 mV, 0.95 %
Hand-off views             30 files of both levels, run-16, manifest       pass
                           check 0 problems
=========================  ==============================================  ========

At 1.25 times the workload's power (``scripts/ir_scaled.py`` on the solved
maps of the ``--only`` run, with the layout figures of the whole run, since
the script reads the die size from the report), the top's own drop is
10.01 mV on VDD and 12.63 mV on VSS at their worst pins, 22.65 mV together,
3.24 % against 3 % (run 15: 19.86 mV, 2.84 %). Both worst pins are fillers
at (217.3, 217.3) um, between the second and third SRAM pairs of the spine,
and the maps show a single hot spot there in the spine's logic. The cause
was not studied, and the pending list has a row for it.

.. image:: img/16_tm_core_VDD.png
   :alt: VDD drop of tm_core at 1.25 times the workload power, run 16

.. image:: img/16_tm_core_VSS.png
   :alt: VSS drop of tm_core at 1.25 times the workload power, run 16

The slack agreement passes again, so the pending list drops its row. Its
worst gap at SS is 0.9 ps on the seed port's registers, where sign-off
reads +5.3 ps and the flow +6.3 ps.

The hand-off views were built with ``make handoff HANDOFF_RUN=run-16``;
the manifest names commit 1daefaf and marks the tree as modified, since this
record, the documents and the layout pictures were not committed yet.

6 Not done and weaknesses
=========================

- The top's whole run came before the tile's own run of layout 16, so it
  failed the levels check and its power and drop left the tiles' power out.
  The three checks passed when run again after the tile's run (section
  4), but no single whole run of the top judged layout 16 with the tile's
  run in place.
- ``make signoff`` was not run as one command. Its steps ran one by one
  from a fresh checkout and an empty build folder: ``make layout``, the
  whole sign-off of each level with ``--record`` (which ``make signoff``
  leaves out), and the checks of section 5.
- ``signoff run --release`` was not run on layout 16 on either level.
- The top's margins are thinner than run 15's: setup +1.9 ps at SS and
  hold +2.4 ps at FF in sign-off (run 15: +6.6 and +6.0 ps). The flow's
  last stage judged +3.8 and +2.5 ps and swapped nothing, since its margin
  for swaps is 3 ps of setup and hold was met.
- A ``make handoff`` started with ``THREADS=4`` on the command line began
  to synthesize the tile again, because the stages are stamped with their
  command, thread count included. It was stopped within seconds, before any
  result was written, and the synthesis stamp was put back to its 7-thread
  content and date; a run at the default count then rebuilt nothing.
- The lead that flat timing prints counts the SDC's ``scan_budget``, not the
  delay that the constraints read set on ``scan_en``, so it is wrong for a
  copy that changes one without the other (the bad case of section 1).
- The tile's timing views are written in the flow's mode, where the scan
  ports are cut, so they carry no check at ``scan_in``. The top's sign-off
  therefore does not time the top's last lockup latch into a tile's first
  scan flop; flat timing does, in shift mode. The views do carry setup and
  hold at ``scan_en``.
- The tile's scan-only wire still misses 4 % (pending list).
- The top's drop at 1.25 times the workload's power misses 3 % (3.24 %,
  pending list). Its hot spot in the spine was not studied, and no layout
  change was tried.
- Carried over: ``flow/eco_hold.tcl`` repeats the outline check of
  ``flow/eco.tcl`` and the mode set-up of ``flow/corners.tcl``; the flow's
  placement, tree and routing stages do not time BIST mode; the date guards
  of the scan and flat-timing checks (``mk/scan.mk``, ``mk/flat.mk``);
  ``test=bist_skip`` offers the waiting beats only 60 cycles after the
  request; a beat 9 to 15 after the stop event on a stream that has not
  started that event is taken, which the specification leaves open; a
  sender that raises valid only after it has seen ready stalls a quiesce.
