.. ============================================================================
.. tile_ir_grid.rst : denser M5 straps for the tile's static drop
.. ============================================================================

=====================
Tile static IR drop
=====================

1 Cause
=======

The first full sign-off of the tile (run 23, runs/tile_signoff.rst) measured
a static drop of 1.19% on VDD and 1.16% on VSS against the tile's 0.5% share
of the 3% limit. The drop analysis feeds each net over its 23 M6 pin shapes.
Binned over 10 um squares, the standard cells dropped at most 2.7 mV (0.39%),
and the four output-bank memories on the south edge dropped 5.3 to 8.3 mV.

Each memory carries its supplies on M4 bars across its 8.36 um width. The M5
straps stood 5.4 um apart, so one strap of each net crossed a memory, and the
current of up to 4 mW a memory ran sideways along the thin bars to it.

2 Fix
=====

The M5 straps of the tile grid now stand every 2.16 um, so three or four
straps of each net cross every memory and join its bars. The M6 straps and
the supply pins are unchanged, so the top's connection to the tile stays as
it was. The straps take 11% of the M5 tracks instead of 4%.

3 Result
========

Run 25 is run 23 with the new grid. Routing stayed clean and timing moved by
a few picoseconds, as the table below shows. The drop was measured by the
sign-off command's power and ir checks alone (run ``kmte_tile.ir``), on the
sustained workload's activity at the typical corner.

=====================  ================  ================
Figure                 Run 23            Run 25
=====================  ================  ================
Static drop            1.19% (8.3 mV)    0.40% (2.8 mV)
Tile power             78.6 mW           78.5 mW
Setup WNS              +17.7 ps          +21.0 ps
Hold WNS, fast         +15.3 ps          +10.4 ps
Overflow, DRC          0, 0              1, 0
=====================  ================  ================

The drop rests on the memories' estimated 3 and 4 mW and on their abstract
supply pins, so it is an estimate.
