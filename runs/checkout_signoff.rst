.. ============================================================================
.. checkout_signoff.rst : sign-off of both levels from a clean checkout
.. ============================================================================

========================
Sign-off from a checkout
========================

1 Run
=====

Commit cfd4c3a was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` was run there once. It synthesized
and laid out the tile (tile run 33) and the cluster on the tile's routed
views (cluster run W), ran the sign-off command on the tile and then on the
cluster, and then the own checks (``make own-checks``). The runs were not made
with ``--release``, because signoff/pending still holds one item. The flows
reproduced runs 33 and W of the working build exactly (same netlist, same ECO
figures, same overflow). The figures of both runs were written to
runs/signoff.csv.

2 Tile
======

The tile's run ended as the lines below show, after 1,669 s on 8 cores.

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 1242 s
   PASS  bench        15 of 15 items passed, 1289 s
   PASS  coverage     3 of 3 items passed, 1418 s
   PASS  power        3 of 3 items passed, 1422 s
   PASS  gatesim      24 of 24 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  mutants      2 of 2 items passed, 1661 s
   PASS  rtl          7 of 7 items passed, 1669 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kmte_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are given in the table below.

==============================  ==========================================
Figure                          Tile
==============================  ==========================================
Setup slack, SS, func           +22.2 ps
Hold slack, worst corner        +15.6 ps (FF)
Clock latency, skew             182.2 ps, 18.2 ps
Die, core                       16,517 um2 (128.52 um square), 15,426 um2
Cells                           31,374 synthesized, 37,561 placed, 5,824 um2
Static drop                     0.39% (2.76 mV), estimate
Power, sustained workload       79.0 mW, 63.4 mW of it in the memories, estimate
Coverage                        98.9% lines, 97.5% branches
Mutants                         28 of 30 (26 by the cluster bench alone), 17 of 20
Router and deck markers         0, 0 judged (24,567 in rules that stock blocks break)
==============================  ==========================================

The deck ran on 36 of the tile's 169 windows, as the command draws them.

3 Cluster
=========

The cluster's run followed the tile's, with each tile counted at the power of
the tile's own run (79.02 mW), and ended as the lines below show, after 5,564
s on 8 cores, most of it in drc.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 258 s
   PASS  bench        15 of 15 items passed, 536 s
   PASS  sdc          20 of 20 items passed, 721 s
   PASS  coverage     3 of 3 items passed, 755 s
   PASS  power        3 of 3 items passed, 854 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  lvs          7 of 7 items passed, 1428 s
   PASS  mutants      2 of 2 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 5564 s
           note: the deck ran on 336 of the die's 1680 windows; --seed draws others
           note: 295296 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
   SIGNOFF PASS kmte_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The drc check passed on the thinned rail stacks of the spine and the 78 nm V6
cut pitch of the rail stacks and tile connections: no marker of V6.S.1-2-3,
which had failed cluster run K with 39,523 markers. Its main figures are given
in the table below.

==============================  ==========================================
Figure                          Cluster
==============================  ==========================================
Setup slack, SS, func           0 ps (lockup latches borrow), shift +616.1 ps
Hold slack, worst corner        +18.8 ps (FF), +51.3 ps at SS
Clock latency, skew             400.0 ps, 39.3 ps (on the tile views)
Die                             165,127 um2 (555.984 x 297.0 um)
Top cells                       17,994 synthesized, 38,364 placed, 5,747 um2
Static drop                     1.10% (7.73 mV), estimate
Power, sustained workload       638.6 mW, estimate
Coverage                        98.1% lines, 96.4% branches
Mutants                         28 of 30, 19 of 20
Router and deck markers         0, 0 judged
==============================  ==========================================


4 Own checks
============

``make own-checks`` followed both runs in the same build. Its results are
given in the table below.

====================  ==========================================================
Check                 Result
====================  ==========================================================
``scan-shift``        SCAN SHIFT PASS, all 10 chains of the routed netlists
``reset-four-state``  BENCH PASS, no control output unknown after reset
``flat-timing``       FLAT FAIL on 3 limits, every path met (see below)
``targets``           all targets met at both levels (tile 54.1%, channels 10.15 um)
``latency``           BENCH PASS and LATENCY PASS in both runs
====================  ==========================================================

Flat timing gave the figures of flat 12 again (same databases): setup 0, hold
+31.6 ps at SS and +16.4 ps at FF, insertion 463.7 ps and a spread of 59.4
ps. It failed on two tile port budgets of ``u_tile_0``, as the lines below
show. They stand in signoff/pending (runs/flat_timing.rst 2.2).

.. code-block:: text

   FAIL  ss_func: scan output hold margin -8.1 ps at u_tile_0/scan_out[1]
   FAIL  ss_shift: scan_en input setup margin -67.1 ps at u_tile_0/scan_en
   FAIL  ss_shift: scan output hold margin -8.1 ps at u_tile_0/scan_out[1]
   FLAT FAIL (3 limits, 0 errors)

``make signoff`` therefore ended with ``failed: own-checks`` and exit status
2 from make, after both sign-off runs had passed.

5 Hand-off views
================

``make -o tile-final -o cluster-final -o tile-abstract handoff`` on the same
build wrote the 14 views to ``build/handoff`` with a manifest that names
commit cfd4c3a: the cluster GDS with the tiles merged (115.2 MB), the tile
GDS, the tile LEF, the tile's Liberty at the slow, fast and typical corners,
both routed netlists, the SPEF of both levels at the kit's one extraction
corner, and the func and shift SDC of both levels.

