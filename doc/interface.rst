..
   ============================================================================
   interface.rst - ports, transfers and registers of tm_core and tm_tile
   ============================================================================

=============================
Track matcher core interface
=============================

1 Interfaces
============

``tm_core`` has three streaming ports on core_clk, a configuration ring on
ring_clk, an IEEE 1149.1 TAP on tck, and scan ports. The number formats and the
function behind the ports are given in the *Track matcher core specification*.
The interfaces and the die edge that each one uses are listed below.

===================  =========  ======  ============================================
Interface            Clock      Edge    Use
===================  =========  ======  ============================================
Seed intake          core_clk   west    one seed or empty-event beat a transfer
Hit loader           core_clk   west    four hits of one layer a transfer
Result               core_clk   east    one 64-bit result a seed
Configuration ring   ring_clk   south   4-byte frames, writes, reads and commit
TAP                  tck        south   IDCODE, scan mode, memory BIST
Scan                 core_clk   south   48 chains, stitched by the layout flow
===================  =========  ======  ============================================

A stream transfer takes place at a rising edge of core_clk where valid and
ready are both high. The sender keeps valid and the data stable until the
transfer. Ready may be low for any number of cycles. ``seed_ready`` and
``hit_ready`` do not depend on valid, and they can be high in every other
cycle without a transfer while the core waits for room, so a sender that
raises valid only after it has seen ready runs at half rate or less.

2 Ports of tm_core
==================

The ports of ``tm_core`` are listed below. core_clk and core_rst_n enter on the
east edge just south of the PLL keep-out, and ring_clk and ring_rst_n on the
south edge.

==================  ===  =====  ========  ==============================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ==============================================
core_clk            in   1                core clock, 1.5 GHz
core_rst_n          in   1                core reset, active low, asynchronous assertion
ring_clk            in   1                ring clock, 125 MHz
ring_rst_n          in   1                ring reset, active low, asynchronous assertion
seed_valid          in   1      core_clk  seed beat offered
seed_ready          out  1      core_clk  seed beat taken
seed_last           in   1      core_clk  last seed of its event
seed_empty          in   1      core_clk  beat carries no seed and closes an event
seed_event          in   4      core_clk  event number of the beat
seed_data           in   96     core_clk  seed (section 3)
hit_valid           in   1      core_clk  hit beat offered
hit_ready           out  1      core_clk  hit beat taken
hit_last            in   1      core_clk  last beat of its event
hit_event           in   4      core_clk  event number of the beat
hit_data            in   128    core_clk  four hits (section 3)
result_valid        out  1      core_clk  result offered
result_ready        in   1      core_clk  result taken
result_data         out  64     core_clk  result (section 3)
ring_in_valid       in   1      ring_clk  ring byte offered
ring_in_ready       out  1      ring_clk  ring byte taken
ring_in_first       in   1      ring_clk  first byte of a frame
ring_in_data        in   8      ring_clk  ring byte
ring_out_valid      out  1      ring_clk  ring byte offered
ring_out_ready      in   1      ring_clk  ring byte taken
ring_out_first      out  1      ring_clk  first byte of a frame
ring_out_data       out  8      ring_clk  ring byte
tck                 in   1                test clock, 50 MHz
trst_n              in   1      tck       TAP reset, active low, asynchronous
tms                 in   1      tck       test mode select
tdi                 in   1      tck       test data in
tdo                 out  1      tck       test data out, changes on the falling edge
tdo_en              out  1      tck       tdo driven, high in Shift-DR and Shift-IR
scan_en             in   1                scan shift enable
scan_in             in   48               scan chain inputs
scan_out            out  48               scan chain outputs
==================  ===  =====  ========  ==============================================

The scan outputs are tied low in the RTL and connected when the chains are
stitched. Scan test mode is entered through the TAP (section 8).

3 Transfer formats
==================

3.1 Seed
--------

A seed beat carries the fields below in ``seed_data``. A beat with
``seed_empty`` set carries no seed, and its data is ignored.

=======  =======  =====================================
Bits     Field    Format
=======  =======  =====================================
15:0     x        signed, position at the seed's z
31:16    y        signed
47:32    tx       signed slope, Q1.14
63:48    ty       signed slope, Q1.14
79:64    z        signed, 0.1 mm
95:80    tag      unsigned, returned in the result
=======  =======  =====================================

3.2 Hit beat
------------

Slot i of a hit beat is ``hit_data[32i+31:32i]``, and each slot holds one hit
in the format below.

=======  =========  ===============================================
Bits     Field      Content
=======  =========  ===============================================
15:0     x          signed strip coordinate (u on the stereo layers)
28:16    reserved   ignored
30:29    layer      0 to 3
31       valid      1 for a hit, 0 for an empty slot
=======  =========  ===============================================

All valid hits of a beat belong to one layer, the layer of its lowest valid
slot. Within an event each layer's hits arrive in nondecreasing x. Empty slots
may lie anywhere in a beat, and a beat may hold no hit at all.

3.3 Result
----------

Each seed gives one result in the layout below.

=======  ============  ====================================================
Bits     Field         Content
=======  ============  ====================================================
15:0     tag           the seed's tag
16       found         a candidate passed the chi-square cut
17       overflow      a window held more than 8 hits, or a load was cut short
18       charge        1 for negative, equal to bit 35
19       event_error   the seed's event had no matching hit event
35:20    qop           signed q/p
47:36    chi2          unsigned chi-square, saturating at 4095
50:48    rank0         rank of the layer-0 hit among its window's candidates
53:51    rank1         rank of the layer-1 hit
56:54    rank2         rank of the layer-2 hit
59:57    rank3         rank of the layer-3 hit
63:60    event         the seed's event number
=======  ============  ====================================================

A rank is the position of the hit among the loaded in-window hits of its layer,
in x order. When found is 0, qop, charge and the ranks are 0 and chi2 is 4095.
The tag, overflow, event_error and event fields are always valid. A seed with
event_error set has found and overflow at 0.

4 Events
========

Both streams carry a 4-bit event number, compared by dispatch so that seeds are
never matched against another event's hits.

A hit event is closed by an accepted beat with ``hit_last`` set, or by a beat
whose ``hit_event`` differs from the event being loaded, which then opens the
next event. A hit event may consist of a single beat without hits. A seed event
is closed by a seed beat with ``seed_last`` set, by a beat with ``seed_empty``
set, or by a beat with a different ``seed_event``, which then opens the next
seed event.

Seeds are checked against the oldest closed hit event, E_b, and wait while no
hit event is closed. For a seed of event E_s the outcome is as follows.

================================  ================================================
Case                              Outcome
================================  ================================================
E_s = E_b                         The seed is matched in that event's hits. The
                                  close of the seed event releases the buffer.
(E_b - E_s) mod 16 in 1 to 7      The seed is older. It gets a result with
                                  event_error = 1 and found = 0 and loads nothing.
                                  The buffer is kept.
(E_s - E_b) mod 16 in 1 to 8      The hit event is newer than every seed that
                                  wanted it. The buffer is released unmatched and
                                  the check repeats with the next closed event.
================================  ================================================

A ``seed_empty`` beat goes through the same check without giving a result, so
it releases an event that has hits but no seeds. The table below gives the
outcome of the usual stream faults.

================================  ================================================
Fault                             Outcome
================================  ================================================
Seed event with no hit event      every seed of it gets event_error
Hit event with no seeds           released unmatched when a newer seed arrives
``seed_last`` missing             the next event's first seed closes the event,
                                  no error
``hit_last`` missing              the next event's first beat closes the event,
                                  no error
Extra ``seed_last``               the event's later seeds are older than the next
                                  hit event and get event_error
================================  ================================================

Every event_error result increments the ``errors`` register and sets status
bit 1. A seed event waits as long as no hit event closes, so the hit stream must
close its last event.

5 Configuration ring
====================

5.1 Frames
----------

The ring carries bytes with a first-byte flag. A frame is four bytes, with the
first flag set on byte 0 only, in the format below.

======  ==================================================================
Byte    Content
======  ==================================================================
0       [7:6] operation, [5:4] zero, [3:0] node
1       register address
2       data bits 7:0
3       data bits 15:8
======  ==================================================================

The operations are 00 write, 01 read, 10 commit and 11 read response. Node 0 is
the top, nodes 1 to 8 are tiles 0 to 7, and node 15 addresses every tile in a
write.

5.2 Path and forwarding
-----------------------

Bytes enter on ``ring_in``, cross into core_clk through the input FIFO, pass the
top node and tiles 0 to 7 in turn, and return through the return FIFO to
``ring_out``. Inside the core the chain has no backpressure, because the input
FIFO is popped only while the return FIFO has room for every byte in the chain.
``ring_out`` therefore stalls the input when it is not read. The input FIFO
holds 8 bytes and the return FIFO 16, so with ``ring_out`` not read an empty
ring takes 25 bytes on ``ring_in``, the last into the ``ring_out`` register,
before ``ring_in_ready`` drops.

Every frame leaves on ``ring_out`` after it has passed every node. Writes,
commits and read responses that arrive on ``ring_in`` leave as they came. A
read leaves as operation 11 with the addressed node's shadow value, or the live
value of a status register, and 0 for an address that the node does not have.
A frame addressed to no node, including a read of node 15, leaves unchanged. A
write to an address that the node does not have changes nothing.

After reset a node forwards bytes unchanged and otherwise ignores them until
one with the first flag arrives. A byte with the first flag in the middle of a
frame drops the unfinished frame, which then has no effect. Its bytes already
forwarded stay forwarded, so the host may see a partial frame on ``ring_out``
and must discard it.

6 Registers
===========

Every register is 16 bits wide. Writable registers have a shadow copy, which
writes and reads use, and an active copy, which the function uses. In a
register with bits 11:0 used, bits 15:12 are stored and read back but have no
effect.

6.1 Top node
------------

The registers of the top node (node 0) are listed below.

===========  ===========  =======  ==========================================  =========================
Address      Name         Access   Use                                         Reset
===========  ===========  =======  ==========================================  =========================
0x00-0x3F    win[L][i]    rw       window half-width, L = address bits 5:4,    0x0040
                                   i = bits 3:0, bits 11:0 used
0x40-0x43    zl[L]        rw       layer z, unsigned, 0.1 mm                   23000, 23500, 25500, 26000
0x44-0x47    tanl[L]      rw       stereo tangent, signed Q0.15                0, 0x0B2E, 0xF4D2, 0
0x80         status       r        see below                                   0
0x81         errors       r        event_error results, saturating at 0xFFFF   0
===========  ===========  =======  ==========================================  =========================

The bits of the status register are listed below.

=====  ====================================================================
Bit    Meaning
=====  ====================================================================
0      commit pending
1      event error seen, sticky until core reset
2      hit overflow seen (a layer exceeded 1,024 hits), sticky until core reset
3      BIST owns the SRAMs
15:4   zero
=====  ====================================================================

6.2 Tile nodes
--------------

Every tile has the registers below. A write to node 15 reaches every tile, and
the tiles must hold the same values, because a track can be matched in any
tile.

=======  =========  ======  ===========================================  ========
Address  Name       Access  Use                                          Reset
=======  =========  ======  ===========================================  ========
0x00     f1         rw      (z1 - z0) / (z3 - z0), unsigned Q0.16        0x2AAB
0x01     f2         rw      (z2 - z0) / (z3 - z0), unsigned Q0.16        0xD555
0x02     ca         rw      A, signed, bits 11:0 used                    0x0010
0x03     cb         rw      B, signed, bits 11:0 used                    0x0FF0
0x04     cc         rw      C, signed, bits 11:0 used                    0x0010
0x05     chi2max    rw      chi-square cut, bits 11:0 used               0x0FFF
0x06     kslope     rw      slope scale, unsigned Q2.14                  0x5762
0x07     kq         rw      q/p scale, signed                            0x0100
0x80     status     r       bit 0 busy, 1 while the tile holds a track   0
                            or a result that has not left it
=======  =========  ======  ===========================================  ========

The reset values match layers at 2,300, 2,350, 2,550 and 2,600 mm and a window
of 64 LSB (1.6 mm), with every candidate accepted.

7 Shadow registers and commit
=============================

Writes land in the shadow registers at any time and have no effect on the
function. A commit frame makes every node copy its shadow registers to the
active ones, without a mix of old and new tables in any track.

The commit frame is held at the top node, and status bit 0 is set. Seed intake
stops at the next seed event boundary, after the beat that closes the current
seed event. Once the extrapolation, dispatch and every tile are empty and every
result has left the tiles, the top node copies its registers and sends the
commit on round the ring. Each tile copies its registers as the commit passes.
Seed intake resumes when the commit returns to the top. Hit loading and the
result port carry on throughout. Frames behind the commit wait in the input
FIFO, and ``ring_in_ready`` drops when it is full.

Status bit 0 is set while a commit is held at the top node and clears when the
commit has come back round the ring. A node acts on a commit at its first byte, so a
commit cut short by a ring reset still commits every node, and its later bytes
may be missing on ``ring_out``. The node field of a commit is not used.

Reads are served whenever they reach their node. A read queued behind a held
commit waits with it, so a read of the status during a long seed event returns
only after the commit has been sent on.

8 TAP
=====

The TAP follows IEEE 1149.1. The instruction register is 4 bits wide and
captures 0101. tdo changes on the falling edge of tck, and ``tdo_en`` is high in
Shift-DR and Shift-IR. The instructions are listed below.

======  ============  =======================  ====================================
Code    Instruction   Data register            Effect
======  ============  =======================  ====================================
0001    IDCODE        32 bits, 0x10C01001      reset instruction
0010    SCAN_MODE     bypass, 1 bit            test mode while current
0011    BIST_CTRL     1 bit, captures 0        Update-DR with 1 requests a BIST run
0100    BIST_STATUS   16 bits                  read the BIST result
1111    BYPASS        1 bit                    also every other code
======  ============  =======================  ====================================

The BIST status register holds the fields below.

======  =================================================================
Bits    Field
======  =================================================================
0       done
1       fail
5:2     first failing SRAM, numbered {buffer, copy, layer}
13:6    address of the first failure
14      running
15      zero
======  =================================================================

done and fail stay until the next BIST request or a core reset. The fields are
held stable while done is set, and bits 5:2 and 13:6 read 0 when fail is 0.
A request while a run is in progress has no effect.

9 Tile
======

9.1 Ports of tm_tile
--------------------

Every input and output of ``tm_tile`` is registered at the tile's edge. The
ports are listed below, all on core_clk.

===============  ===  =====  ==============================================================
Port             Dir  Width  Description
===============  ===  =====  ==============================================================
core_clk         in   1      core clock
rst_n            in   1      synchronous reset, active low, already synchronized at the top
tile_id          in   3      tile number, tied at the top, ring node tile_id + 1
desc_valid       in   1      descriptor of the next load
desc_data        in   234    track descriptor (section 9.2)
word_valid       in   1      a load slot for this tile
word_keep        in   1      the word lies within its layer's words
word_last        in   1      last slot of the load
word_layer       in   2      layer of the word
word_data        in   128    four hits
credit           out  1      one-cycle pulse, a candidate buffer was freed
idle             out  1      no track held and no result waiting
result_valid     out  1      result offered
result_ready     in   1      result taken
result_data      out  64     result (section 3.3)
ring_in_valid    in   1      ring byte from the previous node
ring_in_first    in   1      first byte of a frame
ring_in_data     in   8      ring byte
ring_out_valid   out  1      ring byte to the next node
ring_out_first   out  1      first byte of a frame
ring_out_data    out  8      ring byte
scan_en          in   1      scan shift enable
scan_in          in   6      scan chain inputs
scan_out         out  6      scan chain outputs, tied low in the RTL
===============  ===  =====  ==============================================================

A tile starts with three credits. Dispatch sends a load only to a tile that has
a credit. The descriptor reaches the tile at least one cycle before the first
word of its load. A descriptor with skip set brings no words and gives its
result at once. The ring chain inside the core has no backpressure.

9.2 Track descriptor
--------------------

The descriptor carries the fields below.

=========  ===========  ==========================================
Bits       Field        Content
=========  ===========  ==========================================
15:0       tag          seed tag
19:16      event        seed event number
20         event_error  the seed is older than its hit event
21         skip         no load, result with found = 0 at once
37:22      tx           seed slope
53:38      lo0          window of layer 0, lower edge
69:54      hi0          window of layer 0, upper edge
85:70      off0         stereo offset of layer 0
101:86     lo1          layer 1
117:102    hi1
133:118    off1
149:134    lo2          layer 2
165:150    hi2
181:166    off2
197:182    lo3          layer 3
213:198    hi3
229:214    off3
233:230    trunc        a layer's load was cut short, one bit a layer
=========  ===========  ==========================================

10 Conflicts and order
======================

The table below gives the outcome wherever two requests can meet on one
resource or their order could matter.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Loader and tiles on an event buffer
     - The loader writes only a free buffer. A buffer is released after the
       read request of the last load of its event's last seed has been presented
       to the banks, and the loader's first write into it is at least one cycle
       later, so no read of the old event sees a new word. With both buffers in
       use, ``hit_ready`` is low.
   * - A write and a read in one bank
     - The loading and matching buffers are separate SRAMs, so they never meet.
   * - Two tiles reading one layer
     - The rotation gives each bank to exactly one tile a cycle, and the two
       copies of a layer serve two tiles at once. There is no arbitration.
   * - Ring writes against tracks in flight
     - Writes change only shadow registers. Every track uses the active tables
       from its extrapolation to its result.
   * - Two writes to one register before a commit
     - The later write wins. A read returns the shadow value at the time the read
       frame passes the node.
   * - A commit during traffic
     - The commit takes effect between two seed events (section 7). Every seed
       event is matched with one table set. Which event boundary is used depends
       on when the frame arrives.
   * - BIST request against traffic
     - The stop event is the newest event that either stream had started when
       the request was taken. When neither stream has started an event since
       reset or the last run, there is no stop event, both ready outputs stay
       low, and the run starts once the core has drained. Each stream keeps
       accepting the beats of the stop event and of older events that it has
       still to complete. While it does, ``seed_ready`` and ``hit_ready`` rise
       only after a beat has been offered for two cycles with ready low, so
       they are high in at most one cycle of three, and a sender must raise
       valid without waiting for ready. A beat numbered 1 to 8 ahead of the
       stop event, or with another number while the stop event is open, is not
       taken. It waits at the port, and the stream's open event is closed as
       that beat would have closed it. Once a stream has closed the stop event
       or has a beat waiting, its ready stays low. While the request waits, the
       event numbers of each stream must step forward, and the two streams must
       be fewer than 8 events apart. The BIST is given the SRAMs once every
       accepted seed is matched and its result has left the tiles. Results
       still at the merge leave during or after the run. Seeds of a stop event
       for which no hit event was closed get event_error. When the BIST is
       done, event, sector-index and dispatch state are cleared and the ports
       become ready. A waiting beat is then taken as the first beat of a new
       event, and event numbers are checked afresh. A stream that neither
       closes the stop event nor offers a beat beyond it holds the run off.
   * - Results of different tiles
     - The order across tiles is free. Results of one tile leave in seed order.
       The merge serves the waiting tiles in turn, so a waiting tile is passed
       over at most seven times.
   * - ``result_ready`` held low
     - The tiles hold their results, the credits stop, and the seed and hit
       ports fill and drop ready. Nothing is lost.
   * - Seeds arriving ahead of their hits
     - The seeds wait until a hit event is closed. The order between the two
       streams is free.
   * - Event numbers of seeds and hits disagree
     - The outcome is given in section 4.
   * - More than 1,024 hits in a layer
     - Later hits of that layer are dropped and status bit 2 is set. Tracks are
       matched against the stored hits.
   * - BIST status read during a run
     - running reads 1 and done 0. The other fields are valid once done is 1.
       running is also 1 while the core drains before the run, and status bit 3
       of the top node is 1 only while the BIST owns the SRAMs.
   * - BIST request during a run or its drain
     - BIST_CTRL gives a one-tck pulse. A request that arrives while a run or its
       drain is in progress has no effect. done and fail clear when a run
       starts. A TAP reset never starts a run.

11 Resets at the ports
======================

Each reset is asserted asynchronously, and its minimum length is given in the
*Track matcher core specification*, section 11. From the assertion on, the
ports behind the reset neither accept nor offer a transfer, even with the clock
stopped. ``trst_n`` must be asserted at power-up, no later than
``core_rst_n`` and ``ring_rst_n``, and held low where no JTAG master drives
it, because test mode can come up set and then holds the other two resets
inactive.

For a release placed just after a rising edge of its own clock,
``seed_ready`` and ``hit_ready`` rise after the third rising edge of core_clk
that follows the release of core_rst_n, and ``ring_in_ready`` rises after the
seventh rising edge of ring_clk that follows the release of ring_rst_n and after
the third or fourth one that follows a release of core_rst_n alone, depending on
the phase of the two clocks. The outcome of a reset of one domain alone at the
ports is listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Outcome
   * - core_rst_n
     - ``seed_ready``, ``hit_ready`` and ``result_valid`` drop at once and rise
       again only after the synchronized release. Seeds, hits and
       results in the core are lost, and no result is given for an accepted seed
       whose result had not left. The registers return to their reset values. Both
       ring FIFOs are cleared, and frames in them are lost. ``ring_in_ready`` and
       ``ring_out_valid`` drop at the assertion of either reset and stay low
       until both domains are out of reset. BIST status is cleared. The TAP
       keeps its state and instruction. The first transfer after the release
       starts a new event on each stream.
   * - ring_rst_n
     - Both ring FIFOs are cleared, with ``ring_in_ready`` and ``ring_out_valid``
       low until both domains are out of reset. The bytes in the FIFOs are lost.
       After the release the host must begin with a new frame, because the nodes
       keep their state over a ring reset and join later bytes without the first
       flag to a frame whose first bytes they hold. A frame cut short then
       applies nothing, and the first complete frame after the release is
       handled normally. A commit whose first byte already waits at the top
       node is carried out. The streams and the registers are not affected.
   * - trst_n
     - The TAP goes to Test-Logic-Reset with IDCODE in the instruction register,
       and test mode ends. Function is not affected. A BIST run in progress
       completes, and its status can be read afterwards.
