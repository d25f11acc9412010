.. ============================================================================
.. cluster_signoff.rst : full sign-off runs of the cluster
.. ============================================================================

================
Cluster sign-off
================

1 First full run
================

The sign-off command was run in full on cluster run J, with its GDS merged
with the tile's, after the tile had passed its own full run
(``signoff run signoff/kmte_cluster.toml -j 12 --record``). Every check that
finished passed but ir, as the lines below show. The run was stopped in the
drc check, which had started on 330 windows of the die, because the grid had
to change.

.. code-block:: text

   PASS  placement  4 of 4      PASS  slack        48 of 48
   PASS  size       2 of 2      PASS  corners      11 of 11
   PASS  structure  7 of 7      PASS  coverage     3 of 3
   PASS  design     14 of 14    PASS  gatesim      22 of 22
   PASS  crossings  5 of 5      PASS  rtl          6 of 6
   PASS  grid       7 of 7      PASS  exceptions   3 of 3
   PASS  equiv      6 of 6      PASS  routing      6 of 6
   PASS  macros     7 of 7      PASS  constrained  19 of 19
   PASS  bench      14 of 14    PASS  clocks       10 of 10
   PASS  parasitics 3 of 3      PASS  sdc          20 of 20
   PASS  electrical 13 of 13    PASS  power        3 of 3
   PASS  lvs        7 of 7      PASS  mutants      2 of 2
   FAIL  ir         0 of 2
         fail drop/VDD: 8.8133 % (at most 2.5), 61.7 mV at u_tile_3 (483.084, 62.457)
         fail drop/VSS: 8.6641 % (at most 2.5), 60.6 mV at u_tile_1 (210.06, 62.073)

The power check counted each tile with the 78.85 mW of the tile's own run. The
lvs check first failed on an earlier run, because the cluster's GDS held the
tiles as empty cells. The GDS merge now takes the tile's own GDS.

2 Cause of the drop
===================

The currents of the drop analysis show where each tile's current enters the
grid. On every M6 supply pin of ``u_tile_3`` it comes in at one point, the
tile's centre line (x = 483.084), and runs sideways along the 0.288 um pin to
the M7 straps, which stood 10.8 um apart:

.. code-block:: text

   M6 479.3040  3.0570  M6 483.0840  3.0570  2.475e-03
   M6 483.0840  3.0570  M6 490.1040  3.0570  1.791e-03
   M6 479.3040  8.4570  M6 483.0840  8.4570  3.325e-03

A tile draws 113 mA, so each of its 23 pins takes about 4.9 mA at that point,
and the M6 between it and the nearest straps alone dropped several millivolts.
The M8 and M9 straps, 1.6 um wide every 25 um for each net, added the rest. A
resistance model of one bump's 50 um cell, with the tile current fed at every
M7 crossing, put the mesh alone at 3.6% at 25 um and 1.5% at 12.5 um.

3 Fix
=====

The tile's supply pins are cut into shapes centred on the top's M7 straps of
their net (flow/kmte_tile/pin_segments.tcl), so the current of each shape
enters at a via. The shapes still cover the whole strap, so the tile's own
drop analysis is fed as before. The M7 pitch is 10.501 um, a thirteenth of the
136.512 um tile pitch, so the straps cross every tile at the same places,
within 3 nm at the far tile. The M8 and M9 straps stand every 12.5 um.

4 Second full run
=================

Tile run 27 passed its own full run first (runs/tile_signoff.rst). The full
run on cluster run K (``signoff run signoff/kmte_cluster.toml -j 10
--record``) then ended ``SIGNOFF FAIL kmte_cluster: 29 passed; failed: drc``,
with frozen, antenna, rebuilt and record not applicable. The drop, with each
tile counted at the 78.85 mW of its own run, fell from 8.8% to 0.98%, against
the 1.5% of the model. The levels check found the tile's passing run on the
same GDS.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1251 s
   PASS  lvs          7 of 7 items passed, 1556 s
   PASS  mutants      2 of 2 items passed, 1668 s
   FAIL  drc          3 of 4 items passed, 4486 s
         fail rule/V6.S.1-2-3: 39523 of 'Min. spacing between V6 : 45nm' at (278.09, 131.76) in kmte_cluster, ...
         note: the deck ran on 330 of the die's 1650 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
   SIGNOFF FAIL kmte_cluster (not signed off): 29 passed; failed: drc

The main figures are given in the table below.

=========================  ==============================================
Figure                     Run K
=========================  ==============================================
Setup slack                0 ps
Hold slack                 +15.1 ps (worst corner)
Static drop                0.88% on VDD, 0.98% on VSS
Power                      637.5 mW, eight tiles at 78.85 mW and the top
Coverage                   98.1% of lines, 96.4% of branches
Mutants                    28 of 30, 19 of 20
Workload                   97.48 MACs per cycle
=========================  ==============================================

All 39,523 V6.S markers lie in rows of the spine and the channels, with a cut
pitch of 66 nm where the deck wants 45 nm between cuts of 34 nm. They are the
V6 arrays of the grid's stacks from the M2 rails to the M7 straps, which had
no cut pitch of their own. The arrays onto the tiles' pins, which were given
78 nm, have none. The power and drop figures rest on the memories' abstract
views and are estimates.

5 Fix and third run
===================

The rail stacks now get a cut pitch of 78 nm too (cluster run L). The full run
on run L (``signoff run signoff/kmte_cluster.toml -j 11 --record``) passed 26
checks, every one that finished: lock, size, placement, structure, design,
grid, equiv, macros, electrical, parasitics, slack, corners, bench, crossings,
coverage, gatesim, rtl, exceptions, routing, constrained, clocks, power, sdc,
ir, mutants and lvs. The check's voltage files give a worst drop of 0.77% on
VDD and 0.98% on VSS.

The drc check had finished 228 of its 330 windows when the run was stopped
for the landing, so the run has no verdict, and levels, goals and faults did
not run. The 228 windows hold no V6.S.1-2-3 marker, where the reports of the
same windows of run K held 47,927 (the windows overlap, so a marker can stand
in two reports), and no rule that those windows of run K lacked. The drc check
of run L stays open in signoff/pending until a whole run finishes.
