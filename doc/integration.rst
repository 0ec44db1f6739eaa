..
   ============================================================================
   integration.rst - integration notes for tm_core
   ============================================================================

==============================
Track matcher core integration
==============================

1 Design
========

``tm_core`` is delivered as one hardened block for ASAP7. It holds eight
copies of the hardened tile ``tm_tile``, placed in two rows, and 16 SRAMs
(``fakeram_256x128``) in the spine between the rows. The function, the ports
and the registers are specified in the *Track matcher core specification* and
the *Track matcher core interface*.

The block is 603.9 x 452.9 um and the tile 115.0 x 137.7 um. Both levels
were laid out from an empty build folder in run 16. The tile passed its whole sign-off with setup
+9.5 ps at SS and hold +5.9 ps at FF (run 16). The top's timing passes in
every mode, with setup +1.9 ps at SS and hold +2.4 ps at FF (run 16). M4
spacing at the SRAMs' pin edges fails and is listed as the kit's, so the top
is not signed off, and section 11 lists what is open. Figures marked with a
run come from that run's record and reports. Those of run 16 are taken from
the layouts of commit 4eb35f0, and older ones from the run's own layout.

2 Ports
=======

2.1 tm_core
-----------

The interfaces of ``tm_core`` are listed below with their edge, pin layer and
the external delay that the constraints give them. Every minimum delay is 0.
Section 3 gives the point that the delays count from.

=============  ===============================  ========  ======  =====  ==========================
Interface      Ports                            Clock     Edge    Layer  External delay
=============  ===============================  ========  ======  =====  ==========================
Seed intake    ``seed_*``                       core_clk  west    M4     270 ps in and out
Hit loader     ``hit_*``                        core_clk  west    M4     270 ps in and out
Result         ``result_*``                     core_clk  east    M4     300 ps in and out
Core clock     ``core_clk``, ``core_rst_n``               east    M4
Ring           ``ring_*``, ``ring_clk``,        ring_clk  south   M5     4 ns in and out
               ``ring_rst_n``
TAP            ``tck``, ``trst_n``, ``tms``,    tck       south   M5     10 ns in and out
               ``tdi``, ``tdo``, ``tdo_en``
Scan           ``scan_en``, ``scan_in``,        core_clk  south   M5     30 % of the shift period
               ``scan_out``
=============  ===============================  ========  ======  =====  ==========================

``core_clk`` enters the east edge 64 um below the north edge, just south of the
PLL keep-out, with ``core_rst_n`` beside it and the result port below them.
``tdo`` and ``tdo_en`` change on the falling edge of tck, and their 10 ns count
to that edge. The budgets hold in every mode, and the scan budget applies while
shifting. ``scan_en`` changes only between shift and capture, and it is timed
in shift mode, the one mode that leaves it free, to every scan flop, clock
gate and tile. Section 6 gives the time that it needs before the next edge.

Every core_clk data input goes into a register through at most one gate, and
``seed_ready`` and ``hit_ready`` come from registered state alone. Either ready
output can therefore fall for a cycle without a transfer. While a BIST request
waits for the streams (section 7), each ready output rises only for a beat
that its port register showed with ready low, so it is high in at most one
cycle of three. A sender must therefore raise valid without waiting for
ready. The result port presents two slots under a registered read pointer,
which changes nothing at its pins. The bench's twelve runs in the sign-off
list pass on this port logic, and so do the quiesce runs
``bist_midstream_nolast`` and ``bist_skip`` outside it (run 13).

2.2 tm_tile
-----------

Every port of the tile is registered at its edge and lies on M5 on the edge that
faces the spine. The south row is placed R0 with its ports on the north edge,
and the north row is mirrored (MX), so its ports face south. ``core_clk`` sits
in the middle of that edge, where the top's clock trunk reaches it. A tile port
path gets 60 % of the period (400 ps) outside the tile and 40 % inside it,
except ``scan_out``, whose lockup latch leaves 30 % of the period outside.
``scan_en`` has the same 60 % of the shift period, in shift mode only.

3 Clock and port timing
=======================

``core_clk`` runs at 666.67 ps in the functional, capture and BIST modes and at
10 ns while shifting. ``ring_clk`` runs at 8 ns (10 ns while shifting) and
``tck`` at 20 ns. The three clocks are asynchronous, and every crossing
between them is inside the block.

The insertion delay of ``core_clk`` to the top's registers, as sign-off
measured it on run 16's layout, is listed below as the mean arrival after the
``core_clk`` pin. Sign-off drives the pin with a ``BUFx4_ASAP7_75t_R``, and the
figures include that cell's delay, 31.0 ps at SS in run 12.

======  =====================  =====
Corner  Mean register arrival  Run
======  =====================  =====
SS      522.7 ps               16
TT      406.4 ps               16
FF      345.4 ps               16
======  =====================  =====

Sign-off read 57.2 ps of skew among the top's own registers (run 16). Across
the hierarchy, the mean arrival of each tile's registers lies between 16.7 ps
(``u_tile_1``) and 49.8 ps (``u_tile_4``) after the top's mean at SS, and
the skew over the register and SRAM clock pins of both levels is 82.7 ps at
SS and 46.0 ps at FF, against a budget of 120 ps. Flat timing passes in
every mode at both corners, with setup +3 ps at SS and hold +3 ps at FF
(run 16). Its timer reads some gates as switching on several inputs
together, which sign-off's timer does not, so it can be the pessimistic
side.

The registers behind the core_clk ports are clocked from the tree with no
added delay. Sign-off found every one of them within 5 % of the period
(33.3 ps) of the mean arrival in every mode at every corner, at most
26.1 ps away (run 16).

Every port budget counts from the clock arrival at one reference register. The
constraints take the register that stays closest to the mean arrival over the
loaded corners, as the sign-off command's port-budget procedure picks it, and
name it as the reference pin of each input and output delay. Sign-off loads one
corner at a time, so its reference can change with the corner. In run 12 it was
``u_merge.g_fifo[3].entry_q[29]`` at SS, the register nearest the mean of
640.5 ps. On run 14's layout, flat timing read the constraints with the
final parasitics and took ``u_merge.link_data_q[396]`` at SS and
``u_extrap.pxs4[1][2][2]`` at FF. Logic outside the block must therefore
launch its data with a clock that arrives with the block's registers, not
with the ``core_clk`` pin, and deliver it within the external delay of
section 2. The SDC files pick the reference again from the layout and
parasitics that they are read with.

4 Resets
========

Each domain has one active-low reset. It is asserted asynchronously and
released through a synchronizer in its own domain, and the ports behind it
neither accept nor offer a transfer from its assertion on. The minimum lengths
are listed below (*Track matcher core specification*, section 11).

===========  =========================================  ===========
Reset        Minimum length                             At nominal
===========  =========================================  ===========
core_rst_n   8 periods of ring_clk and 8 of core_clk    70 ns
ring_rst_n   8 periods of ring_clk and 8 of core_clk    70 ns
trst_n       2 periods of tck                           40 ns
===========  =========================================  ===========

For a release just after a rising edge of its own clock, ``seed_ready`` and
``hit_ready`` rise after the third rising edge of core_clk that follows the
release of ``core_rst_n``. ``ring_in_ready`` rises after the seventh rising
edge of ring_clk that follows the release of ``ring_rst_n``. The gate-level
reset run saw both edges on the final netlist (runs 14 and 15). A core reset
clears the configuration tables, which must then be written and committed
again. ``trst_n`` resets the TAP alone and must be released with ``tms`` high.
The tile's ``rst_n`` is driven inside the block and is not a pin of
``tm_core``. In test mode the synchronized resets are held inactive.

Test mode is a register of the TAP. It can come up set at power-up, and with
tck idle only ``trst_n`` clears it. ``trst_n`` must therefore be asserted at
power-up, no later than ``core_rst_n`` and ``ring_rst_n``, and held low where
no JTAG master drives it.

5 Test modes and the TAP
========================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0101 and is loaded least significant bit first. There is no test-mode pin, and
no boundary register at this level. The instructions are listed below
(*Track matcher core interface*, section 8).

======  ============  ===================  ========================================
Code    Instruction   Data register        Effect
======  ============  ===================  ========================================
0001    IDCODE        32 bits, 0x10C01001  reset instruction
0010    SCAN_MODE     1 bit (bypass)       test mode while it is the instruction
0011    BIST_CTRL     1 bit                Update-DR with 1 requests a BIST run
0100    BIST_STATUS   16 bits              BIST result (section 7)
1111    BYPASS        1 bit                also every other code
======  ============  ===================  ========================================

The four timing modes and how each is entered are listed below.

=======  ====================  ========  ================================================
Mode     Instruction           scan_en   Clocks and use
=======  ====================  ========  ================================================
func     any but SCAN_MODE     0         core_clk 1.5 GHz, ring_clk 125 MHz, tck 50 MHz
shift    SCAN_MODE             1         core_clk and ring_clk together at 100 MHz
capture  SCAN_MODE             0         launch on capture with core_clk at 1.5 GHz
bist     BIST_CTRL, then       0         core_clk 1.5 GHz, the BIST owns the SRAMs
         BIST_STATUS
=======  ====================  ========  ================================================

An instruction is loaded from Run-Test/Idle with the ``tms`` sequence 1, 1, 0,
0, then the four code bits with ``tms`` 0, 0, 0, 1, then 1, 0 back to
Run-Test/Idle, one bit at each rising edge of tck. Five edges with ``tms`` high
reach Test-Logic-Reset from any state, which ends test mode and selects IDCODE.

6 Scan
======

Every functional flop is on a scan chain. The chains are stitched in placement
order and taken from the flops' QN outputs, so a bit is inverted once at every
flop. The chains are listed below (run 14).

=======  ======  ==========================================  ==============
Level    Chains  Length in flops                              Lockup latches
=======  ======  ==========================================  ==============
tm_tile  6       1,928 and 1,929                              6
tm_core  48      2,420 and 2,421, each with one tile chain    49 in the top
=======  ======  ==========================================  ==============

Chain k of the top enters at ``scan_in[k]``, passes a segment of the top's
flops and one chain of a tile, and leaves at ``scan_out[k]``. The scan
ports lie along the south edge where their chains end: ``scan_in[k]`` below
the first flop of its segment and ``scan_out[k]`` below the scan output pin
of its tile (from run 14), so their order along the edge follows the
layout, not the index. A lockup latch
(a DLL cell, transparent while its clock is low) ends each top segment before
the tile, ends each tile chain, and sits where a chain passes from ring_clk to
core_clk. One chain of the top crosses between the two clocks, so it holds
two lockup latches. The TAP and the reset synchronizers are not on the chains.

At both levels ``scan_en`` reaches the scan flops through a buffer tree built
from placement. Its pins are cut into clusters of up to 64, each driven by a
buffer at its centre, and the clusters are grouped in eights under branch
buffers and one root. Repair leaves the leaf buffers as placed and may buffer
the levels above them, which took 13 levels at the top (run 12).

The scan protocol at 100 MHz is listed below. Times count from the shift clock
at the reference register of section 3.

=====================  ================================================================
Step                   Protocol
=====================  ================================================================
Entry                  ``core_rst_n`` and ``ring_rst_n`` high, SCAN_MODE loaded
Shift clock            core_clk and ring_clk pulsed together, 10 ns period
Load and unload        ``scan_en`` 1 for 2,421 cycles, the longest chain
scan_in                stable from 3 ns after a rising edge to the next rising edge
scan_out               changes after the falling edge, valid from 3 ns before the next
                       rising edge until at least that edge
scan_en                changes from a rising edge to 3 ns after it, and at least 1.65 ns
                       before the first shift edge or 1.58 ns before the launch edge
Polarity               a bit leaves inverted when its chain's length is odd
Capture                ``scan_en`` 0, then launch and capture at core_clk's period
=====================  ================================================================

The times of ``scan_en`` before the next edge are those that flat timing
supports at SS in shift mode (run 16): the period less the input delay and
the worst setup slack of each edge, which both lie at a tile's clock gate.
Its hold is met by 62 ps at FF for a change at the rising edge.

A bit applied before rising edge t leaves the chain after the falling edge of
cycle t + n - 1, where n is the chain's length. Run 12 flushed every chain of
both final netlists this way, 1,993 cycles at the tile and 2,484 at the top,
with no mismatch. The ``_scan.txt`` view of each level lists every chain with
its ports, length, polarity and the clock of each segment and latch, in shift
order.

7 Memory BIST
=============

The BIST runs March C- on all 16 SRAMs in parallel at 1.5 GHz. It is requested
and read through the TAP, and a run goes as follows.

1. Load BIST_CTRL and scan a 1 through its data register. Update-DR requests
   the run.
2. The core drains first. The stop event is the newest event that either
   stream had started when the request was taken. Each stream keeps
   accepting the beats of that event and of older events that it has still
   to complete, but its ready rises only for a beat that the port register
   showed with ready low, so it is high in at most one cycle of three. The
   sender must therefore raise valid without waiting for ready. A beat
   numbered 1 to 8 ahead of the stop event, or with another number while the
   stop event is open, is not taken. It waits at the port, and the stream's
   open event is closed inside the core in its place. Then both ready
   outputs stay low. The run starts once every accepted seed is matched and
   its result has left the tiles, and results still at the merge leave during
   or after the run. Seeds of a stop event for which no hit event was closed
   get event_error, and a stream that neither closes the stop event nor
   offers a beat beyond it holds the run off.
3. The BIST takes the SRAMs for 2,560 cycles (1.71 us). Bit 3 of the top
   node's status register reads 1 while it owns them.
4. Load BIST_STATUS and read its 16 bits until done is 1.
5. The event, sector-index and dispatch state are cleared and the ports become
   ready. A beat that waited at a port is taken as the first beat of a new
   event, and traffic restarts with new events.

A request during a run or its drain has no effect, and a TAP reset never starts
one. The status register holds the fields below. done and fail stay until the
next request or a core reset, and the other fields are held while done is 1.

======  ===========================================================
Bits    Field
======  ===========================================================
0       done
1       fail
5:2     first failing SRAM, numbered {buffer, copy, layer}
13:6    address of the first failure
14      running, also during the drain
15      zero
======  ===========================================================

The first failing SRAM is the one that failed first, the lowest number on a
tie. On the final netlist the BIST made 2,560 accesses at each of the 16 SRAMs
and raised done at core edge 2,581 of the run. It passed clean SRAMs and
reported SRAM 6 at address 200 for one injected fault, SRAM 11 at address 17
for one fault in bank 3's second SRAM, SRAM 13 at address 44 first of three
faults, and SRAM 9 at address 64 for a stuck address bit (runs 14 and 15).

8 Power
=======

VDD and VSS bumps lie on a 50 um grid over the whole block except the PLL
keep-out, alternating between the rails. Each bump's 16 um pad lands on the M9
strap of its own rail. The grid is listed below in block coordinates.

=================  =============================================================
Item               Value
=================  =============================================================
Rows               y = 25 + 50 j um, j = 0 to 8
Columns            x = 20 + 50 i um (VSS strap) and 28 + 50 i um (VDD strap),
                   i = 0 to 11
Rail               VDD where i + j is even, VSS where it is odd
Bumps              54 VDD and 53 VSS, none at the keep-out (i = 11, j = 8)
PLL                supplied apart from the block
=================  =============================================================

The peak load is the testbench's sustained full-window workload. Its power and
the static IR drop that sign-off computed at that power, on the worse rail, are
listed below. The analysis counts 3 mW more for each SRAM, and the top's
counts every tile with the power of the tile's own run. At the workload's
power the limit is 3 % / 1.25 = 2.4 %, shared as 1.7 % for the top and 0.7 %
for a tile.

=====================  ====================  ================================  =====
Level                  Power                 Static IR drop (limit)            Run
=====================  ====================  ================================  =====
tm_tile                12.43 mW              0.386 %, 2.70 mV, VSS (0.7 %)     16
tm_core                209.53 mW with tiles  1.44 %, 10.11 mV, VSS (1.7 %)     16
=====================  ====================  ================================  =====

The drop at 1.25 times the workload's power is sign-off's solved drop of each
rail scaled by 1.25, because the grid is linear. The table below gives it as
the sum of the VDD and VSS drops, against the 3 % of the specification.

=========================================  ==========  ======  =====
Level                                      VDD + VSS   Share   Run
=========================================  ==========  ======  =====
tm_tile                                    6.66 mV     0.95 %  16
tm_core                                    22.65 mV    3.24 %  16
Both levels at the worst tile              20.11 mV    2.87 %  16
=========================================  ==========  ======  =====

9 Floorplan constraints
=======================

The PLL keep-out is the northeast 60 x 60 um of the block (x 543.9 to 603.9 um,
y 392.9 to 452.9 um). It holds no cells and no rows, and M1 to M7 are blocked
over it. The M8 and M9 straps of the grid cross it.

The layers that each level uses are listed below.

=======  =====================================  ===============================================
Layers   tm_tile                                tm_core
=======  =====================================  ===============================================
M1, M2   cell rails, signals on M2              cell rails, signals on M2
M3, M4   signals, clock on M4                   signals, clock on M4, pins on the west and east
M5       signals, clock, straps, pins           signals, clock, straps, pins on the south edge
M6       signals, clock, straps, supply pins    signals, clock, straps
M7       unused                                 signals, clock, straps
M8, M9   unused                                 power straps only
=======  =====================================  ===============================================

The tile's abstract blocks M1 to M6 over its whole outline. The SRAMs appear in
the top's GDS as cells named ``fakeram_256x128`` that hold only the shapes of
their abstract, to be replaced by the memory's own layout.

10 Hand-off views
=================

``make handoff HANDOFF_RUN=name`` builds both levels where needed and gathers
their views in ``build/handoff`` (``HANDOFF`` moves it), one folder a level.
The views of each level are listed below.

==========================  =======================================================
File                        Content
==========================  =======================================================
LEVEL.gds                   layout, the top's with the tile's inside it
LEVEL.lef                   abstract with pins and obstructions
LEVEL_SS.lib, _TT, _FF      timing views, one corner a session, clock propagated
LEVEL.v                     final netlist, with the scan chains, clock tree and
                            hold buffers
LEVEL_SS.spef, _TT, _FF     routed parasitics
LEVEL_func.sdc and shift,   constraints of one mode each
capture, bist
LEVEL.scandef               scan chains in shift order, lockup latches included
LEVEL_scan.txt              test-mode entry and each chain's ports, length, polarity
                            and segments
manifest.tsv                every file with its size, SHA-256 sum, run and commit
==========================  =======================================================

The SPEF of each level is extracted from its final DEF by OpenROAD's
extractor with the platform's rules and cut resistances, as sign-off extracts
it. The rules hold one model, which sign-off also uses at every corner, so the
three SPEF files of a level are equal. The top's SPEF ends at the tiles'
pins, and each tile instance takes the tile's file. The SDC files
are the project's constraints with the mode fixed. They read the sign-off
command's port-budget procedure, and they must be read with the netlist and
parasitics loaded and the Tcl variable ``clock_tree_built`` set to 1, so that
the budgets count from the built tree.

The scan views are checked against the final netlist when they are written.
Every element must be there, each must take its scan input from the one before
it through buffers alone, and a chain may change clock only through a lockup
latch. The manifest records the commit of the checkout and whether it had
changes (``clean`` or ``modified``). Every view is brought up to date with the
checkout first, so that commit made all of them. ``make handoff-check``
compares the folder with its manifest and fails on a changed, missing or
unlisted file.

The views of run 16 were made with ``make handoff HANDOFF_RUN=run-16`` in
the checkout of commit 1daefaf, from its layouts. The folder holds 30 views
of both levels, both GDS files are those that the levels' sign-off runs
judged, and the check of the manifest found no problem. The manifest marks
the tree as modified, because the run's record, the documents and the
pictures of the routed levels were not yet committed. The shift-mode SDC of
each level carries the bound on ``scan_en``.

11 Open items
=============

The items below are open at run 16. All three are listed with their
figures in the project's pending list.

- The top's sign-off fails M4 line-end spacing (M4.S.2) at the SRAMs' pin
  edges, with 1,344 markers (run 16; 1,350 in runs 14 and 15). Every
  one lies between a signal pin and an M4 supply rail of one SRAM, 24 nm
  apart as the kit's abstract draws them, with no design wire in the gap. The item is listed as
  the kit's, and it leaves the top open.
- Scan-only wire is 4.92 % of the tile's routed wire (the enable 4.15 %, the
  chains 0.77 %), against 4 %. The top's is 3.79 % (run 16).
- The top's worst VDD and VSS drops at 1.25 times the workload's power add
  up to 3.24 % against 3 % (22.65 mV, run 16), at a hot spot in the spine's
  logic between the second and third SRAM pairs. The top and the worst tile
  together give 2.87 %.
