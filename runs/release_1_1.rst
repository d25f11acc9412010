.. ============================================================================
.. release_1_1.rst : release run of 1.1 from a clean checkout
.. ============================================================================

===========
Release 1.1
===========

1 Run
=====

Commit 7809a26 was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--release`` was run there once on 8 cores. It
synthesized and laid out the tile and the cluster on the tile's routed views
(cluster run F14), ran the sign-off command with the release bars on the tile
and then on the cluster, and then the own checks (``make own-checks``). The
run took 140 min 41 s, and ended with exit status 0, with the continuous integration of the same commit
beside it for its first 20 minutes. signoff/pending held two project rows,
the stations and the global-route overflow, which the sign-off command does
not judge. The release compares each figure with runs/signoff.csv, whose
cluster rows come from a run of its own with ``--record`` on run F14 (commit
4461daa), and every figure was within its tolerance.

2 Tile
======

The tile is the released one. Its netlist, routed database, final DEF, SPEF,
netlist and the four views (LEF and the slow, fast and typical Liberty) of
the release run are byte for byte those of tile run 33 in the build of
release 1.0, and its GDS differs only in the date fields of its records. The
sign-off of the tile ended as below, with the figures of release 1.0
(runs/release.rst).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmte_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Cluster
=========

The cluster's run ended as the lines below show, after 5,627 s of drc on 8
cores.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  power        3 of 3 items passed, 1065 s
   PASS  ir           2 of 2 items passed, 1396 s
   PASS  lvs          7 of 7 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 2041 s
   PASS  drc          3 of 3 items passed, 5627 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmte_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Its main figures are given in the table below, beside those of release 1.0
(cluster run X).

==================================  =========================  =========================
Figure                              Release 1.0, run X         Release 1.1, run F14
==================================  =========================  =========================
Setup slack                         0 (a lockup latch borrows) 0 (a lockup latch borrows)
Hold slack                          +37.4 ps SS, +13.3 ps FF   +30.2 ps SS, +7.7 ps FF
Cells                               17,994 synthesized,        17,994 synthesized,
                                    38,956 placed              26,909 placed
Cell area                           5,890 um2                  4,934 um2
Wire length                         554,612 um                 559,540 um
Static drop                         VDD 1.01%, VSS 1.10%       VDD 1.01%, VSS 1.18%
Power, sustained workload           638.9 mW, 6.8 mW of it     638.5 mW, 6.4 mW of it
                                    in the top                 in the top
Coverage                            98.1% lines, 96.4%         98.1% lines, 96.4%
                                    branches                   branches
Mutants                             28 of 30, 19 of 20         28 of 30, 19 of 20
drc windows, stock markers          336 of 1,680, 293,560      336 of 1,680, 292,785
==================================  =========================  =========================

The power and drop figures are estimates, because they rest on the memories'
typical, abstract views. The top's power is the cluster's less that of its
eight tiles (632.1 mW in both runs).

4 Own checks
============

The own checks passed in the same run, as the table below gives.

===================  =================================================================
Check                Result
===================  =================================================================
``scan-shift``       SCAN PASS at both levels: the tile's 2 chains (4,233 and 4,232
                     flops) and the cluster's 8 chains (9,575 or 9,574 flops, 1,110 or
                     1,109 of them in the spine), 9,863 shift cycles, no mismatch
``reset-four-state`` BENCH PASS in four-state simulation
``flat-timing``      FLAT PASS: setup 0 (the latches borrow), hold +29.4 ps at SS and
                     +6.0 ps at FF in both modes, latest clock arrival 483.1 ps
                     (limit 595), spread 49.9 ps (limit 100), every tile port group
                     within its budget, least setup margin +59.6 ps at
                     ``u_tile_7/scan_in[0]``
``targets``          Met at both levels, with 13 misses printed as PENDING under the
                     two rows of signoff/pending (12 station lines, 1 overflow line)
``latency``          LATENCY PASS: descriptors start 3 cycles after issue, row sums
                     reach their banks in 3 to 6 cycles
===================  =================================================================

5 Flow targets
==============

The targets of the top that ``make targets`` judges are given in the table
below for cluster run F14, against run X. The two rows that stand in
signoff/pending are printed as ``PENDING`` and do not fail the run.

==================================  ===================  =====================  ==============
Target                              Run X                Run F14                Limit
==================================  ===================  =====================  ==============
Buffers added after placement       16,035               3,058                  At most 8,000
Hold buffers among them             9,703                2,808                  Reported only
Placed cells of the top             38,956               26,909                 Reported only
Setup WNS before the ECO round      -96.5 ps             0 ps (printed -0.0)    Not below 0
Hold WNS before the ECO round       +12.2 ps             +9.8 ps                Not below 0
Overflow after the last round       205 tracks           193 tracks (pending)   0
Stations with centroid in column    4 of 8               4 of 8 (pending)       8 of 8
==================================  ===================  =====================  ==============
