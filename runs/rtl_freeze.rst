.. ============================================================================
.. rtl_freeze.rst : RTL freeze and the tile's final areas
.. ============================================================================

==========
RTL freeze
==========

1 Freeze
========

The RTL is frozen at commit 9315e86. Every routed run of the first full pass
(tile runs 25 to 27, cluster runs I to L) was built from it, and the RTL has
not changed since. The last change before the freeze rewords a comment in
``kmte_nest.sv``, and the last functional change is commit ec66dd2, which arms
the RTL assertions six cycles into reset.

After the freeze an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and the reason goes into a record of its own here.
None of the runs of this pass called for one. The misses that remain (the
tile port budgets of signoff/pending) are a matter of constraints, not RTL.

2 State at the freeze
=====================

The figures at the freeze are given in the table below.

====================================  ===============================  =====================
Figure                                Value                            Run
====================================  ===============================  =====================
Tile cells after synthesis            31,523                           full tile sign-off
Top cells after synthesis             18,174                           cluster sign-off
Line and branch coverage, tile        98.9% and 97.5% (cluster bench)  full tile sign-off
Line and branch coverage, cluster     98.1% and 96.4%                  full cluster sign-off
Tile mutants, all and control         28 of 30, 17 of 20               full tile sign-off
Cluster mutants, all and control      28 of 30, 19 of 20               full cluster sign-off
====================================  ===============================  =====================

Coverage is part of continuous integration (``make function-tile`` and
``make function-cluster`` in ``make test``).

3 Tile areas
============

The tile outline follows from its final areas, which are given in the table
below (tile run 26, taps, fill and decaps left out).

================================  ===================
Item                              Area
================================  ===================
Standard cells                    5,819 um2
Memories (4 of 256x32, 4 of       2,528 um2
128x64)
Core, 122.04 um by 122.04 um      14,894 um2
Utilization                       56.0%
Die, 126.36 um by 126.36 um       15,967 um2
================================  ===================

The core was sized for 54% from 4,919 um2 of synthesized cells with 12% of
growth (runs/tile_first_placement.rst). Repair, scan and the tree added 18%
instead, which leaves the core at 56.0%, inside the floorplan check's 6-point
tolerance.
