..
   ============================================================================
   02-placement.rst - first placement of both levels
   ============================================================================

======================================
Run 02: first placement of both levels
======================================

Both levels were synthesized, swapped to scan flops, floorplanned, given their
power grids and placed with timing repair, and then timed in the functional
mode of the sign-off constraints at the slow corner with ideal clocks, 5 %
derates and 20 ps setup uncertainty.

The tile placed at 70.5 % (68.2 % at global placement) in a 110.4 x 132.3 um
outline, height to width 1.20, and met timing with +12.8 ps. Its outline is
larger than the plan's 84 x 101 um because of the cell count (run 01), so the
top was derived from the tile's outline with the plan's margins and came out at
585.5 x 439.1 um, still 4:3.

The top first missed timing by 191 ps (TNS -24.7 ns). Every failing endpoint was
a data flop of the result port, reached from ``result_ready``:

.. code-block:: text

   Startpoint: result_ready (input port clocked by core_clk)
   Endpoint: u_merge.result_data[0]$_DFF_P_
    300.00  300.00 v input external delay
     ... five buffers, two OR gates, OA332, OA331 ...
            812.70   data arrival time
            621.61   data required time
           -191.09   slack (VIOLATED)

The cause was the output FIFO of the merge, whose port register loaded from a
mux that ``result_ready`` selected, so the ready input fanned out to 64 data
flops and their clock gates after its 300 ps budget. The fix reads the FIFO at
the port through a mux on the registered read pointer, so ``result_ready`` now
reaches only the read pointer and the count.

==================  ==========  ===========  ===========
Level               Run         WNS (ps)     TNS (ns)
==================  ==========  ===========  ===========
tm_tile             02          +12.8        0
tm_core             02 before   -191.1       -24.7
tm_core             02 after    +1.5         0
==================  ==========  ===========  ===========

The top's worst paths are now in the extrapolation's multiplier stages, with
+1.5 ps. Hold, the clock tree, routing and scan chains were not part of this run.
