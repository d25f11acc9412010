.. ============================================================================
.. release.rst : release run of both levels from a clean checkout
.. ============================================================================

===========
Release 1.0
===========

1 Run
=====

Commit 0b7d49c was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--release`` was run there once on 8 cores. It
synthesized and laid out the tile (tile run 33) and the cluster on the tile's
routed views (cluster run X), ran the sign-off command with the release bars
on the tile and then on the cluster, and then the own checks (``make
own-checks``). signoff/pending was empty. Commit 0b7d49c differs from the
commit of the runs' last design change (68799a7) only in records under runs/
and doc/pictures. The release compares each figure with runs/signoff.csv,
which holds the figures of the same runs (tile from the sign-off build of
cfd4c3a, cluster from runs of its own with ``--record`` on run X), and every
one was within its tolerance.

A first attempt on commit 4e18f1f ran with ``--release --record`` and stopped
at once at both levels, because a release compares figures with the record
and may not write it (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``). Its own checks found the name
clash of the tiles' ``scan_en`` buffer in the scan flush (runs/scan_shift.rst),
which commit 2059278 fixed. A second attempt on commit 68799a7 gave SIGNOFF
PASS at the tile, and the cluster had passed every check that had reported
when the machine stopped during the cluster's drc. Its build was lost with
the machine, so none of its figures are used here.

2 Tile
======

The tile's run ended as the lines below show, after 1,275 s on 8 cores.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 988 s
   PASS  gatesim      24 of 24 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1071 s
   PASS  rtl          7 of 7 items passed, 1138 s
   PASS  power        3 of 3 items passed, 1177 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1275 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmte_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own testbench counts for coverage and
mutants, so the tile's are those of the cluster testbench alone: 26 of 30 in
the main draw against 85% and 17 of 20 in the control draw against 70%.
Its main figures are given in the table below.

==============================  ==========================================
Figure                          Tile
==============================  ==========================================
Setup slack, SS                 +22.2 ps func, +3,730.5 ps shift
Hold slack                      +30.8 ps at SS, +15.6 ps at FF
Clock latency, skew             182.2 ps, 18.2 ps
Die, core                       16,517 um2 (128.52 um square), 15,426 um2
Cells                           31,374 synthesized, 37,561 placed, 5,824 um2
Static drop                     0.39% (VDD 2.74 mV, VSS 2.76 mV), estimate
Power, sustained workload       79.0 mW, 63.4 mW of it in the memories, estimate
Coverage                        98.9% lines, 97.5% branches
Mutants                         26 of 30, 17 of 20
Router and deck markers         0, 0 judged (24,567 in rules that stock blocks break)
==============================  ==========================================

The deck ran on 36 of the tile's 169 windows, which the command draws, and
the other windows were not checked in this run. The memories are empty cells
in the GDS, taken as their LEF pins.

3 Cluster
=========

The cluster's run ended as the lines below show, after 5,024 s on 8 cores,
most of it in drc. The ``levels`` check read the tile's report of the same
build, and the cluster's power counts each tile at the 79.02 mW of that run.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1202 s
   PASS  lvs          7 of 7 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 1712 s
   PASS  drc          3 of 3 items passed, 5024 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 11 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmte_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

The deck ran on 336 of the die's 1,680 windows, which the command draws, and
found no judged marker there. The other windows were not checked in this run.
The cluster's main figures are given in the table below.

==============================  ==========================================
Figure                          Cluster
==============================  ==========================================
Setup slack, SS                 0 ps func (a lockup latch borrows), +594.1 ps shift
Hold slack                      +37.4 ps at SS, +13.3 ps at FF
Clock latency, skew             399.1 ps, 38.3 ps (on the tile views)
Die, core                       165,127 um2 (555.984 um by 297.0 um), 164,486 um2
Cells                           17,994 synthesized, 38,956 placed, 5,890 um2
Static drop                     VDD 1.01% (7.07 mV), VSS 1.10% (7.73 mV), estimate
Power, sustained workload       638.9 mW, 632.1 mW of it in the tiles, estimate
Coverage                        98.1% lines, 96.4% branches
Mutants                         28 of 30, 19 of 20
Router and deck markers         0, 0 judged (293,560 in rules that stock blocks break)
==============================  ==========================================

4 Own checks
============

The own checks ran after both sign-off runs and passed, and the whole run
ended with exit status 0 at 12:16, 2 h 7 min after it started. Their results
are given in the table below.

===================  =================================================================
Check                Result
===================  =================================================================
scan-shift           all 10 chains flush: tile 4,233 and 4,232 flops, cluster 9,575 and
                     9,574 flops through two tiles and two lockup latches each,
                     ``SCAN SHIFT PASS``
reset-four-state     ``BENCH PASS``, no control output unknown after reset
flat-timing          flat 13, ``FLAT PASS``: setup 0 at SS (a lockup latch borrows),
                     hold +31.6 ps at SS and +16.4 ps at FF in both modes, insertion
                     460.2 ps (316.1 ps at FF), spread 58.5 ps (56.6 ps at FF), every
                     tile port margin positive, least +3.0 ps at
                     ``u_tile_7/scan_in[0]`` in func
targets              tile utilization 54.1%, SLVT 7.88%; cluster channels 10.15 um,
                     spine 39.96 um, SLVT 13.76%; ``all targets met`` at both levels
latency              descriptor start 3 cycles in both runs, all tiles on one cycle;
                     row sums to bank 3 cycles (workload) and 3 to 6 cycles (edges),
                     ``LATENCY PASS``
===================  =================================================================

The flat run's summary is given below.

.. code-block:: text

   Session    Setup WNS   Setup TNS     Hold WNS    Hold TNS      Insertion   Earliest  Skew
   ss_func    -0.0        0.0           31.6        0.0           460.2       401.6     58.5
   ss_shift   594.3       0.0           31.6        0.0           460.2       401.6     58.5
   ff_func    -0.0        0.0           16.4        0.0           316.1       259.5     56.6
   ff_shift   733.6       0.0           16.4        0.0           316.1       259.5     56.6
   ...
   scan_en    input      5345   4866.0    479.0       0    283.1    283.1      1/2  u_tile_7/scan_en / u_tile_0/scan_en
   ...
   FLAT PASS

5 Hand-off views
================

``make -o tile-final -o cluster-final -o tile-abstract handoff`` on the same
build, after the release run, wrote the 14 views to ``build/handoff`` with a
manifest that names commit 0b7d49c: the cluster GDS with the tiles merged
(115.7 MB), the tile GDS (50.1 MB), the tile LEF, the tile's Liberty at the
slow, fast and typical corners, both routed netlists, the SPEF of both levels
at the kit's one extraction corner, and the func and shift SDC of both
levels. ``make paths`` (runs/worst_paths.rst) and ``make pictures`` ran on the
same build.
