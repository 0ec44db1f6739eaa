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
configuration, BIST and framing (findings C1 to C6). The changes that C1, C2 and C6
made to the plan were then reviewed again from the specification and interface
documents alone (findings D1 to D10). The registered port boundary that the
top's timing asked for was reviewed from the interface document, the
specification and the proposed change alone (findings P1 to P12). Each
finding below gives the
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
     - gate-level BIST run ``bist_pair`` on the final netlists (a stuck bit in
       one copy of a bank pair is reported at its SRAM and address), with
       ``bist_one``, ``bist_several`` and ``bist_address``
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
     - The specification states the beats-to-seeds condition, 1.625 in the plan
       and 1.3 once the loader's cost at each event change is counted (see D3).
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

   * - D1
     - A load starts at the first hit of the window's lowest sector. A dense
       sector (20 hits in one sector, window near its top) pushes the window's
       hits past the fourth word, so they are never loaded.
     - serious
     - No change to the grain, because a finer index costs flops in proportion.
       The specification states the density condition for exact results and for
       full rate. Beyond it the layer is truncated and the result carries the
       overflow flag, so no result is wrong without a flag.
     - ``test=mixed`` (truncated loads); open as a limit above the design
       occupancy
   * - D2
     - A layer of exactly 1,024 hits wraps a 10-bit count to 0, so no word is kept.
     - serious
     - Counts are 11 bits. A start of 1,024 is returned as 1,023, which loads only
       words whose hits lie below the window, so the result is unchanged.
     - ``test=events``: a layer of exactly 1,024 hits with a window above
       every hit (a start of 1,024), and the full_layer case, with 1,040 hits
       offered in layer 0 and exactly 1,024 in layer 3, seeds whose loads
       start at hit 1,024 of either layer, load the last stored word or read
       word 0, each result compared with the reference model
   * - D3
     - Event k+1 loads while event k is matched, so the rate condition is on the
       beats of k+1 against the seeds of k. Events of rising size stall the
       tiles, and so does the loader's fixed cost at each event change.
     - serious
     - The condition is restated. The workload uses events of equal size at
       1.29 beats a seed, and measures from the first result to the last.
     - ``test=workload``
   * - D4
     - With three buffers a match can start sooner than max(ceil(m·n/LANES), S)
       after the previous one, so the rule is not exact for each track.
     - note
     - The specification gives the rule as a long-run bound and states when a
       match starts.
     - ``test=mixed``
   * - D5
     - A stream whose event closes only by a changed event number must accept the
       next event's first beat to close it, so a BIST quiesce either never ends
       or leaves a partial event.
     - serious
     - The stop event is fixed when the request is taken. During the quiesce
       each port takes only a beat that its port register showed while ready
       was low. A beat with a changed number is not taken. It waits at the
       port through the run, and a closing beat written to the FIFO closes the
       open event in its place (specification, section 14.2).
     - ``test=bist_midstream_nolast`` (closing flags dropped, BIST requested
       in mid-stream and in four open events), ``test=bist_midstream`` (no
       beat of the next event taken before the run), assertion
       ``a_judged_beat`` in both ports. The nolast run is not in the sign-off
       list, which takes twelve runs at most.
   * - D6
     - A commit pending when an event closes by a changed event number lets that
       next event's first seed through with the old tables.
     - minor
     - Already handled: the commit hold treats a seed whose event number differs
       from the open event as a boundary and holds it at the extrapolation input.
     - ``test=commit`` (kq committed while an event without ``seed_last`` is
       open: the commit waits for the next event's first seed, and every
       result of that event carries the new kq)
   * - D7
     - A commit cut short by a ring reset had no defined outcome.
     - serious
     - Every node acts on a commit at its first byte, so the commit reaches every
       node; its later bytes may be missing on ``ring_out``.
     - ``test=reset_ring``
   * - D8
     - Status reads wait behind a held commit, and the clear point of the
       commit-pending bit was unstated.
     - minor
     - The interface states both: the bit clears when the commit returns, and a
       read queued behind a held commit waits with it.
     - ``test=commit``
   * - D9
     - No order was stated between an event's last SRAM write and the first read
       of that buffer.
     - minor
     - The loader raises its closed flag only after the event's last write has
       left the loader, and the bank pipeline is in order from there.
     - every case with back-to-back events; no proof
   * - D10
     - BIST request outcomes (a request during a run or its drain, the clear of
       done and fail, pulse or level) were missing.
     - note
     - The interface states them. BIST_CTRL gives a one-tck pulse, so a TAP reset
       never starts a run.
     - ``test=tap``, ``test=bist_midstream``
   * - P1
     - During a quiesce, hits that skip the stop event leave its seeds without a
       closed hit event, so the tiles never drain and BIST never starts.
     - serious
     - The hit stream counts as stopped once a beat waits at its port and all
       that it has taken has drained. The stop event's seeds then find no hit
       event and get event_error, as the waiting beat would have given them.
     - ``test=bist_skip`` (stop events 1, 4, 8 and 2 skipped by hits numbered
       1, 3, 8 and 5 ahead, two of them behind an open older hit event: the
       stop event's seeds get event_error, the BIST passes and the waiting
       hit beat is taken only after the run). Not in the sign-off list.
   * - P2
     - A stream that closed the stop event before the stop point was fixed never
       reports itself stopped, so the quiesce hangs with that sender idle.
     - serious
     - Each port judges the stop point on its own stream state at the port
       register, which keeps an event that was closed before the request.
     - ``test=bist_midstream``
   * - P3
     - A beat whose event number lies 9 to 15 after the stop event closes it and
       opens a new one, so the stream keeps accepting.
     - minor
     - Any beat with another number while the stop event is open waits at the
       port, whatever its distance.
     - ``test=bist_skip`` (events 9, 12, 15 and 10 after a stop event open on
       the seed stream, the hit stream or both: the first beats wait at the
       ports through the run and the stop event is matched). Not in the
       sign-off list.
   * - P4
     - The hold register's next state was not given, so a held beat could be
       overwritten.
     - minor
     - There is no hold register. The sender holds the beat, which the
       interface requires until the transfer.
     - assertion ``a_judged_beat``
   * - P5
     - A copy of the ready register could be merged with it by synthesis and
       drive every hold-mux select.
     - minor
     - The built change has no hold mux and no ready copy.
     - not applicable to the built change
   * - P6
     - Reset values of the result slots' pointers and flags were not stated, and
       unequal pointers after reset would reorder results.
     - minor
     - All four reset to 0, and the FIFO pops exactly when a slot loads.
     - ``test=reset_core``, ``test=random_start``; sequential equivalence of
       the result port at a 2-bit result width
   * - P7
     - The commit's stop at a seed event boundary was not worked through for a
       registered seed port.
     - minor
     - The commit acts where dispatch pops the seed FIFO, so seeds of the next
       event wait in the FIFO until the commit is applied.
     - ``test=commit``
   * - P8
     - Up to four hit beats of the next event are taken before ``hit_ready``
       falls with both buffers in use.
     - note
     - Nothing is lost. The interface's statement holds after that lag.
     - ``test=mixed``, ``test=workload``
   * - P9
     - Ready can be high for a cycle with no transfer at one entry short of full.
     - note
     - The interface now states it (section 1).
     - every run with back-pressure; no run measures the rate
   * - P10
     - The closing beat written in place of a held one needs its hit valid bits
       cleared and its own count.
     - note
     - The closing hit beat carries no valid hit and counts in the FIFO's fill
       and room check like any beat.
     - ``test=bist_midstream_nolast``
   * - P11
     - The result read pointer drives 64 mux selects on the output path.
     - note
     - No copies were made. The routed top's output paths are judged by
       sign-off's slack check.
     - sign-off slack, run 12
   * - P12
     - A beat held with no event open is not described, and the change after
       freeze needs a specification entry.
     - note
     - The specification's list of changes after the freeze has the entry. A
       beat that waits with no event open writes nothing.
     - documents only

3 Changes to the plan
=====================

The fixes for C1, C2 and C6 change the plan. The loader now packs hits, the sector
index holds hit numbers instead of word numbers, loads are 12 or 16 slots,
and the ring ports gain the two first-byte flags. The fixes for C3 to C5 settle
behaviour that the plan left open.

4 Set-aside mutants
===================

The control draw of the sign-off mutants check set aside one mutant at each
level in the stage control of ``tm_fit_lane``. At the top it inverts
``~rst_n`` in ``lane_busy`` (lane 0 of tile 7), and in the tile it removes the
reset of ``active``, ``valid`` and ``side``. Neither can change a port, so no
run is added for them.

``lane_busy`` only enables the lane's clock gate. With ``~rst_n`` inverted the
lane clock runs whenever the tile is out of reset, and in reset only while a
stage is active, where its first edge clears the stage control. The extra edges
shift zeros through ``active`` and ``valid`` and reload the copies of the
layer constants, which hold the committed values in both designs by the time a
pair reaches them, because a commit is applied only with every tile empty.
``valid`` is never set without ``active``, and ``side`` and the data stages are
read only behind ``active`` or ``valid``, so the best-candidate select and the
results see the same values. Without the reset, the stage control is emptied
by the pipeline itself: the lane clock runs throughout reset and the pair
enumerator holds ``in_active`` low, so the ten stages are empty after eleven
of the 105 core_clk edges of the shortest core reset (70 ns).

A copy of the RTL with each mutation applied to every lane of every tile passed
all twelve runs of the testbench.
