..
   ============================================================================
   08-top-clock.rst - the top's channels and clock tree
   ============================================================================

=========================================
Run 08: the top's channels and clock tree
=========================================

The top of run 07 was taken through its clock tree and global route. After the
tree its registers were clocked 614 to 647 ps after the port at SS, and setup
repair left -49.8 ps. Repair on the global routes then overflowed:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can
   fill, up to 200% near (272.5, 297.5) um.
   [ERROR GRT-0232] Routing congestion too high.

Three thousand of the overflowing gcells lay at the mouths of the channels
between ``u_tile_1`` and ``u_tile_2`` (x 260 to 300 um, at the edges of both
tile rows), where the placer had spilled cells from the spine into the
channels. The channel rows are now cut before the taps go in, so the channels
stay plain, and the top's global placement is routability-driven. With the
RTL changes of the same day (a local copy of the active tangents, the hit
port's free entry written every cycle, the seed stop point looked up by event
number) the top placed at -19.2 ps, with one seed port path the worst.

Two trees were then built on that placement. In the first, the tiles were
taken off the tree and given a trunk of their own along the spine, balanced
to equal depth, with buffers ahead of the register tree's root to meet them.
The register tree alone reached its registers at 359 ps, but the trunk took
325 ps to the tiles' pins, so the registers had to wait for 520 ps. In the
second, the tree builder took the tiles as sinks with their insertion delay,
as before. It came out shorter and left less to repair, so the flow keeps it.

=====================================  ===============  ===============
Item, SS                               Own tile trunk   Builder's tree
=====================================  ===============  ===============
Register latency, mean (ps)            520              438
Register skew (ps)                     23               36
Tiles against the registers (ps)       -9 to -8         +24 to +34
Setup after repair (ps)                -94.0            -67.4
Setup TNS after repair (ns)            -7.04            -3.59
Hold after repair (ps)                 +1.8             +2.2
=====================================  ===============  ===============

The remaining misses are port paths, whose capture registers are clocked
earlier than the mean arrival that the port budgets count from, and paths
with hold buffers that the fast corner asked for on the same pins. With 438 ps
of insertion, the 5 % derates alone take about 44 ps from every path between
branches that part near the root. The top is routed with this miss (the
route stage's guard widened to a quarter period) for the first full sign-off.
