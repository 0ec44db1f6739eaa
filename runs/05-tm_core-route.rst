..
   ============================================================================
   05-tm_core-route.rst - global and detailed routing of the top
   ============================================================================

==============================================
Run 05: global and detailed routing of the top
==============================================

The top from run 04 (ring_clk balanced) was routed on M2 to M7, with M8 and
M9 left to the grid and the PLL keep-out blocked on M1 to M7. Timing is the
flow's report at SS and FF, shift mode included.

With capacity held back at 0.5 on M2, 0.3 on M3 and 0.2 above, the first
global route passed, but the repair after it added 10,631 hold cells, and the
rerouted design overflowed (43,659 gcell edges in all, 21,423 of them on M2)
at the middle of the spine: 3,367 nets had to cross the south strip between
u_tile_2 and u_bank_4 (x 283 to 299 um, y 140 to 178 um), where 3,179 tracks
were left. The adjustments were lowered to 0.25 on M2, 0.2 on M3 and 0.1 on
M4 to M7, after which the route ended with no overflow.

On the global routes the top's skew at SS rose from 18 ps to 63 ps and setup
repair padded it with hold cells. The layout tool's clean-up of the tree on
the global routes (``tools/layout_hooks.tcl``) took it back to 39 ps ahead of
repair, but repair then left 56 ps, and setup missed by 108 ps, over the 2 %
that the stage allows. For a trial, the stage was run on with that bound
widened to 20 % of the period (``SETUP_GUARD=0.2``, not in the Makefile).

=========================  ============  ============  ============  =========
Item                       GR, stock     GR, lowered   Routed trial  Target
                           adjustments   adjustments
=========================  ============  ============  ============  =========
Overflow after repair      43,659        0             -             0
Setup WNS, SS (ps)         -             -107.8        -109.5        >= 0
Setup TNS (ns)             -             -22.6         -17.1         0
Hold WNS (ps)              -             +1.6          -12.0         >= 0
Skew, SS / FF (ps)         -             56 / 62       52 / 47       40
Hold cells at this stage   10,631        7,377         -             -
Router violations          -             -             0             0
Detailed route (min)       -             -             15            -
=========================  ============  ============  ============  =========

The routed trial is written as ``build/tm_core/final`` and streamed, but it is
not a result: setup misses on the port paths of run 04, hold misses by 12 ps
after extraction, and the top's skew is over its 40 ps share. The next step is
at the register-transfer level and in the floorplan (a register at the result
port and behind the hit port, and a clock port nearer the tiles or a shallower
tile tree), not in this stage.

Not run: the sign-off command on the top, whose tile views and level check
need a tile that passes first.
