..
   ============================================================================
   design_review.rst - review findings on the plan and their cover
   ============================================================================

=============
Design review
=============

1 Scope
=======

The plan was reviewed against the specification before design work began, in two
rounds. The first round worked through ordinary operation, error and mode changes,
and the budgets (findings R1 to R12). The second round added six cases on loading,
configuration, BIST and framing (findings C1 to C6). Each finding below gives the
failing case, its severity, the fix now in the design and the testbench run or flow
run that covers it. Runs named ``test=...`` are runs of the top-level testbench
(``tb/README.rst``).

2 Findings
==========

The table below lists every finding with its cover. A cover marked *open* has no
passing run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A window crossing from one sector into the next needs two words of one bank
       in one rotation, so in-window hits are lost without a flag.
     - serious
     - Both banks of a layer hold the same words, a track loads at least three
       consecutive words a layer, hits are window-filtered on write, and the
       rotation orders banks by layer.
     - ``test=mixed`` (window starts at every slot, sector crossings, dense sectors)
   * - R2
     - The free signal of a far tile and the returning descriptor add two cycles to
       each load, so a full window takes 14 cycles and the core falls below the
       throughput target.
     - serious
     - Three candidate buffers a tile and credit-based dispatch registered at both
       ends.
     - ``test=workload``, figure ``tracks_per_mcycle``
   * - R3
     - A 4 x 4 window cannot start every 4 cycles, because a load takes 12 cycles
       of the tile's input port.
     - serious
     - A tile starts a track at most every max(ceil(m·n/LANES), load slots)
       cycles, stated in the specification.
     - ``test=mixed`` (start interval against ``tracks.hex``)
   * - R4
     - Tag, flags and four 11-bit hit addresses leave one bit of the 64-bit result
       for q/p and chi-square.
     - serious
     - A fixed layout with 3-bit ranks, q/p (16 bits) and chi-square (12 bits).
     - every run compares every result field with the reference model
   * - R5
     - Events paired by last flags alone misalign after an event without seeds.
     - serious
     - ``seed_empty`` closes an event without seeds, and both streams carry a 4-bit
       event number that dispatch checks.
     - ``test=events``
   * - R6
     - A ring FIFO reset from one side only replays stale words or accepts while
       the other side is in reset.
     - serious
     - Each ring FIFO resets as a unit from either domain, and its ready and valid
       stay low until both sides are out of reset.
     - ``test=reset_ring``, ``test=reset_core``, ``test=reset_all``
   * - R7
     - Comparing 16 SRAMs through 8 read registers misses a fault in the copy that
       is not selected.
     - serious
     - A compare at each SRAM's read data into a fail flop per SRAM.
     - BIST simulation on the final netlist with injected faults (open)
   * - R8
     - A BIST started during traffic corrupts the event in flight.
     - serious
     - BIST start stops the streams at an event boundary, drains the tiles and
       clears event state when done (see C4).
     - ``test=bist_midstream``
   * - R9
     - Table writes that wait for idle tiles never land under sustained load.
     - minor
     - Shadow registers and a commit applied at an event boundary with the core
       drained (see C3).
     - ``test=commit``
   * - R10
     - The SRAM row overfills the spine, and the bank buses crowd M6.
     - minor
     - A 46.5 um pair pitch, two pairs a tile column, and M6 over the row below
       70 % use.
     - floorplan check and the top's global-route congestion map (open)
   * - R11
     - A registered ready stays high after reset asserts and accepts a transfer.
     - minor
     - Ready and valid are gated by the asynchronously asserted reset.
     - ``test=reset_core``, ``test=reset_ring``
   * - R12
     - Sparse events with many hits are bound by the hit port.
     - note
     - The specification states the beats-to-seeds condition of 1.625.
     - ``test=workload`` reports the ratio
   * - C1
     - Sectors stored word-aligned leave empty slots, so eight in-window hits can
       span five words and a three-word load misses some of them.
     - serious
     - The loader packs hits densely across sector boundaries, the index holds hit
       numbers, and a load takes 16 slots when the hits of the window's sectors
       span more than three words. Beyond four words the layer is flagged as
       overflow.
     - ``test=mixed``
   * - C2
     - A load that runs past the layer's last word reads stale hits of an earlier
       event in the same buffer.
     - serious
     - Words at or beyond the layer's word count are delivered as empty.
     - ``test=mixed`` (stale words beyond the last word)
   * - C3
     - Seeds already in the extrapolation pipeline at a commit use old windows with
       new fit constants.
     - serious
     - Seeds are held at the extrapolation input at the event boundary, and the
       commit is sent only when extrapolation, dispatch and every tile are empty.
     - ``test=commit``
   * - C4
     - A BIST started in mid-event leaves a partial event that is later matched as a
       new one without an error.
     - serious
     - After a BIST request both streams keep accepting until they have closed the
       newest event either has started; then the core drains before the BIST takes
       the SRAMs.
     - ``test=bist_midstream``
   * - C5
     - After one extra ``seed_last`` every later event is reported in error.
     - serious
     - On a mismatch only the older side is discarded, by modulo-16 comparison, and
       a changed event number closes the previous event.
     - ``test=events``
   * - C6
     - A reset of one domain in mid-frame misaligns the byte-serial configuration
       frames.
     - serious
     - ``ring_in_first`` and ``ring_out_first`` mark the first byte of each frame.
       Nodes ignore bytes after reset until a first byte arrives, and drop an
       unfinished frame at a new first byte.
     - ``test=reset_ring``

3 Changes to the plan
=====================

The fixes for C1, C2 and C6 change the plan. The loader now packs hits, the sector
index holds 10-bit hit numbers instead of word numbers, loads are 12 or 16 slots,
and the ring ports gain the two first-byte flags. The fixes for C3 to C5 settle
behaviour that the plan left open.
