..
   ============================================================================
   07-port-registers.rst - port registers and the top's placement
   ============================================================================

==============================================
Run 07: port registers and the top's placement
==============================================

The top's placement of run 04 was timed again with ideal clocks, and its
failing endpoints were grouped by the units at both ends. Most of the worst
groups began or ended at a port, and the rest were logic that synthesis had
left slow:

.. code-block:: text

   count  worst (ps)  from -> to
       5     -73.9    result_ready -> u_merge (read pointer)
      64     -65.0    u_merge (FIFO read mux) -> result_data
     185     -62.4    u_extrap -> u_extrap
      66     -55.0    u_dispatch -> u_sector_index
       2     -46.7    seed_valid -> u_seed_intake (stop compare)
       1     -41.7    bank_wr_data_q -> u_bank_7 (six repeaters along the spine)
       1     -37.4    u_result_reset_sync -> result_valid
       5     -14.1    u_tile_3 ring_out -> u_tile_4 ring_in

Synthesis had reported the cause: its estimate of the layout missed the clock
by 146 ps on the result port's path, and with one path out of reach it aims
all others only at that miss. The extrapolation and dispatch paths above are
ripple adders that a clock in reach would not have left.

The fixes are at the register-transfer level. The result port now comes from a
register with a skid entry on the free clock, loaded from the FIFO on a
registered ready, so no port path crosses the FIFO. The bank write register has
a copy for the west and one for the east banks. The ring chain has a register
where it crosses the spine from ``u_tile_3`` to ``u_tile_4``. The seed port's
stop point is worked out for the beat at the port and for the held state side
by side, with the accept choosing between them last. Synthesis now runs at high
effort. The bench passed all twelve runs, and the workload took one cycle more
(861 cycles, 619,113 tracks a million cycles).

The tile was synthesized again at high effort and with 15 ps more on its
inputs in the flow's mode (run 06), placed and routed.

=====================================  =================  =================
Item                                   Before             After
=====================================  =================  =================
Synthesis estimate, tm_core (ps)       -146               -2
Synthesis estimate, tm_tile (ps)       -9                 0
Cells, tm_core / tm_tile               87,451 / 61,192    86,494 / 60,587
Placed WNS, tm_core (ps)               -73.9              +22.2
Placed TNS, tm_core (ns)               -9.55              0
Placed WNS, tm_tile (ps)               +12.8              +16.0
Routed WNS / hold, tm_tile (ps)        +5.5 / +7.7        +9.3 / +8.3
Router violations, tm_tile             0                  0
=====================================  =================  =================

Placed figures are the flow's at SS in the functional mode with ideal clocks.
The top placed at 62 % utilization with 48 chains of 2,381 and 2,382 bits and
50 lockup latches; the tile has 6 chains of 1,928 and 1,929 bits. Not run in
this record: the clock trees and routing of the top, and the sign-off command.

