..
   ============================================================================
   06-tm_tile-signoff.rst - timing and layout sign-off of the routed tile
   ============================================================================

=====================================================
Run 06: timing and layout sign-off of the routed tile
=====================================================

The sign-off command's timing and layout groups were run on the routed tile
(``signoff run signoff/tm_tile.toml --only timing,layout --out
build/signoff_tile_partial``), twice.

The first run was on a tile whose flow repaired hold in the flow's mode alone,
which leaves the scan ports unconstrained. Every check passed but slack, which
failed in shift at all three corners on the scan inputs:

.. code-block:: text

   fail hold/shift/SS: -0.051225 ns (at least 0), scan_in[2] to desc_q[145]$_DFF_P_/SI;
        6 of 23013 endpoints miss, by 0.1566 ns in all

The flow now adds the sign-off SDC's shift mode as a second mode, with scenes
at SS and FF, from the tree on (``add_shift_mode`` in ``flow/corners.tcl``), so
hold repair covers those ports. The second run, on the stitched tile of run
03, passed shift hold and failed setup by 1.6 ps on nine tile inputs:

.. code-block:: text

   fail setup/func/SS: -0.001605 ns (at least 0), desc_data[17] to desc_q[17]$_DFF_P_/D;
        9 of 23007 endpoints miss, by 0.005723 ns in all

The flow's own report gave +5.5 ps on the same layout, so the flow's figure
reads about 7 ps better than sign-off's on the tile's port paths.

==================  ===========  ===========
Item                First run    Second run
==================  ===========  ===========
Setup WNS (ns)      +0.0012      -0.0016
Hold WNS (ns)       -0.0512      >= 0
Failing items       3 (hold)     3 (setup)
Cell area (um2)     10,691       -
Power (mW)          12.27        -
==================  ===========  ===========

Placement, grid, routing, electrical, parasitics, corners, power, IR drop,
exceptions, clocks, constraints and the SDC check passed in both runs. Not run:
the function, logic and deck groups (DRC and LVS of the GDS), and the tile's
level check.
