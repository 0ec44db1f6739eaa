..
   ============================================================================
   04-tm_core-cts.rst - clock tree of the top and its balance
   ============================================================================

=============================================
Run 04: clock tree of the top and its balance
=============================================

The placed top (stitched chains, routed tile views) was given its core_clk
tree in eight tries, all on the same placement. Each try was timed in the
flow's mode at SS and FF with placement parasitics. Latency and skew below are
the mean of early and late arrival at the top's own register clock pins, from
``flow/clock_report.tcl``, so the 5 % derates cancel out of them.

Hand trunk with listed nets
---------------------------

The first try built the plan's trunk by hand: a root beside the port, a feed
south through the east column and west along the south strip, a balanced
binary trunk over the eight bank channels, one leaf tap in each channel, and
each register and clock gate moved to its nearest leaf. The tree builder then
grew a tree on each leaf net and on each of the 55 gated nets, as it only
does for listed nets. Every listed net came out balanced on its own, but not
against the others: leaf trees ended between 86 and 131 ps below their taps
and the gated trees between 62 and 200 ps below their gates.

.. code-block:: text

   ---- clock tree as built: 21100 register clock pins
   SS  latency 555.3 to 793.7 ps, mean 632.7, skew 238.4 ps
   FF  latency 347.4 to 508.3 ps, mean 399.3, skew 160.8 ps

Evening the trees out afterwards changed nothing. The register tree is
therefore grown by the tree builder from the port on the east edge, just south
of the PLL keep-out, over all registers and clock gates of the top, which
balances the gated branches against the rest (skew 18 to 20 ps at SS).

Tiles against the top's registers
---------------------------------

A hand-built tile trunk from the port (repeaters every 80 um to the middle of
the spine, two halves, a tap at each tile's clock pin) reached the tile pins
about 520 ps after the port at SS, so the tiles' registers ended 357 ps after
the top's. Balancing that cost 18 buffers ahead of the register tree and a
mean latency of 736 ps. Hanging each tile tap on a node of the built tree
with the right arrival loaded those upper nodes with long wires and raised
the top's skew to 61 ps.

The kept scheme leaves the tiles on the net as sinks, with the insertion delay
of their timing view (217.5 ps at SS, the middle of its shortest and longest
clock tree path), and the SRAMs off it. After the tree, each SRAM gets a
BUFx6f beside its clock pin (25 fF, too heavy for a leaf net), fed by the net
above the nearest ungated leaf buffer, and a tile whose registers are more
than 6 ps early against the top's mean gets a buffer ahead of its pin.

.. code-block:: text

   round 0: u_tile_4 registers -34.5 ps from the top's mean of 543.8 ps
   round 1: u_tile_4 registers -11.5 ps from the top's mean of 543.8 ps
   round 2: u_tile_4 registers +9.8 ps from the top's mean of 543.8 ps

All eight tiles end between -4.6 and +9.8 ps of the top's mean at SS.

ring_clk in shift
-----------------

The shift mode of the sign-off SDC times core_clk and ring_clk as one clock,
ring FIFOs and lockup latches included, and was added to the flow as a second
mode for hold repair. ring_clk's own tree ends at 142 ps against core_clk's
539 ps, so hold repair padded the ring crossings by about 400 ps, and their
functional 666.67 ps bounds then failed by 117 ps. Adding the shift mode
before the tree did not make the tree builder balance the two clocks, and
raised core_clk's skew to 43 ps. ring_clk's root now waits behind a chain of
BUFx4f cells until its registers meet core_clk's mean at SS (20 cells,
541.2 ps against 543.8 ps).

Figures
-------

The table gives the tries that set the scheme, after repair at SS and FF with
setup repair at high effort from the fourth column on.

======================  =========  ==========  ==========  ==========  ==========
Item                    Hand       Tiles as    High        Shift mode  ring_clk
                        trunk      sinks       effort      added       balanced
======================  =========  ==========  ==========  ==========  ==========
Skew, SS / FF (ps)      238 / 161  23 / 31     25 / 32     19 / 29     19 / 29
Mean latency, SS (ps)   633        512         512         539         539
Tiles from mean (ps)    -          +11..+23    +11..+23    -5..+10     -5..+10
Clock-pin slew, SS      44         48          64          50          48
Setup WNS, SS (ps)      -          -69.1       -53.6       -117.1      -118.7
Setup TNS (ns)          -          -14.0       -4.3        -17.3       -16.1
Hold WNS (ps)           -          +2.6        +2.1        -208.1      +1.6
Hold buffers            -          7,304       7,241       8,373       7,942
Area (um2)              -          156,428     156,530     156,984     156,915
======================  =========  ==========  ==========  ==========  ==========

Setup is not met. The worst ends are port paths: the result port (300 ps
output budget) through the merge's read pointer, the hit port into the
loader's entries, and the extrapolation's products from the ring registers.

.. code-block:: text

   u_merge.read_ptr_q[1]$_DFF_P_/D       1134.21  1252.88  -118.66 (VIOLATED)
   u_merge.fifo_count_q[2]$_DFF_P_/D     1140.69  1229.27   -88.59 (VIOLATED)
   result_data[57] (output)               906.13   992.50   -86.37 (VIOLATED)

With ideal clocks the placement missed by 10.7 ps. The rest is the clock's:
the tiles sit about 300 ps from the port at the northeast corner, and their own
trees add 218 ps, so the top's registers are clocked about 540 ps after the
port at SS, and the 5 % derates on launch and capture take about 50 ps of
every port path that CRPR does not give back. The setup repair also moved the
tree's clock-pin slew to 64 ps at SS, which the layout tool's own clean-up of
the tree after repair (``tools/layout_hooks.tcl``) brings back to 48 ps.

Not checked here: slack in the capture and bist modes, and the flat timing of
tile and top together.
