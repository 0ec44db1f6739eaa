..
   ============================================================================
   03-tm_tile-route.rst - clock tree and routing of the tile
   ============================================================================

=============================================
Run 03: clock tree and routing of the tile
=============================================

The stitched tile (six chains of 1,928 and 1,929 flops, a lockup latch at each
scan output) was taken through the clock tree, repair at the slow and fast
corners together, global routing, detailed routing on M2 to M6, fill and
extraction. Timing below is the flow's own report on extracted parasitics, in
the flow's mode (functional clocks with scan_en free), worst over both corners.

Straight after the tree was built, before repair, the tile missed setup by
241 ps and hold by 335 ps, with skew 17.9 ps and clock-pin slew 48.9 ps at SS.
The constraints were then read again with the tree built, so that port budgets
count from the mean clock arrival, and repair at both corners closed setup and
hold. Later stages kept them closed:

.. code-block:: text

   ---- global route, repaired
   worst slack max 6.7
   worst slack min 10.0
   ---- routed, extracted
   worst slack max 5.5
   worst slack min 7.7
   detailed route: 0 violations

=========================  ============  ===========  ==========
Item                       Global route  Routed       Target
=========================  ============  ===========  ==========
Setup WNS (ps)             +6.7          +5.5         >= 0
Hold WNS (ps)              +10.0         +7.7         >= 0
Router violations          -             0            0
Clock skew, SS (ps)        34.2          30.9         40
Clock-pin slew, SS (ps)    51.6          51.1         60 at TT
Utilization                76 %          76 %
Wire length (um)           -             317,470
=========================  ============  ===========  ==========

The utilization grew from 70.5 % placed to 76 % with the tree, the scan-enable
tree and repair. Not run here: the sign-off command's timing and layout groups
on this layout, and the tile's mode-by-mode timing in shift and capture.
