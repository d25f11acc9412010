.. ============================================================================
.. tile_first_placement.rst : tile core sized from the real RTL
.. ============================================================================

======================
Tile core from the RTL
======================

1 Cause
=======

The tile floorplan was first drawn for the plan's estimate of 25,000 cells and
about 3,000 um2 of standard cells, on a core of 101.09 x 101.25 um. The first
synthesis of the real RTL (run 3) gave 32,226 cells and 4,919 um2 of cells
beside the 2,528 um2 of the eight memories. That is 7,447 um2 on 10,235 um2 of
core, so the 101 um core would have been 73% full before scan, repair and the
clock tree had added anything, against the 54% target.

The RTL has stayed between 30,800 and 32,700 cells since then. The committed
RTL synthesizes to 31,531 cells (run 16).

2 Fix
=====

The core was sized for the 54% target with 12% growth of the cell area through
repair and the clock tree:

==================================  ===============
Quantity                            Value
==================================  ===============
Cell area after synthesis           4,919 um2
Cell area with 12% growth           5,509 um2
Memories                            2,528 um2
Core for 54%                        14,884 um2
Core on the row and site grid       2,260 sites x 452 rows, 122.04 um square
Die, with a 2.16 um margin          126.36 um square
==================================  ===============

The margin keeps the core corner on both the row grid and the M4 track grid.
The cluster die follows from the tile, at 547.344 x 292.68 um in place of the
plan's 448 x 242 um, with the 40 um spine and the 10 um channels kept.

3 Results
=========

The placed tile of the committed RTL reports the following lines.

.. code-block:: text

   cells         32797 (scan flops 8465, SLVT 8.9%)
   cell area     5539 um2, macros 2528 um2, core 14894 um2
   utilization   54.2%
   setup WNS     29.0 ps

The table below compares the last stub run on the old core with the first run
of the real RTL and the run on the committed RTL.

======================  ==============  ==============  ==============
Figure                  Run 2 (stub)    Run 3           Run 16
======================  ==============  ==============  ==============
Core                    101 um          122.04 um       122.04 um
Cells after synthesis   14,297          32,226          31,531
Placed cells            14,963          33,976          32,797
Utilization             49.6%           55.9%           54.2%
Setup WNS               +51.5 ps        +29.3 ps        +29.0 ps
SLVT share              7.3%            11.3%           8.9%
======================  ==============  ==============  ==============

4 Not checked
=============

All figures are before the clock tree and routing, so the 12% growth is an
allowance and not yet a measurement. Run 13 alone built a tree on this core,
and its 4,073 hold buffers added 3.8% of area. The memory figures rest on the
kit's abstract SRAM models and are estimates. The specification still gives
the planned 101 um tile and 448 x 242 um die.
