.. ============================================================================
.. release_1_2.rst : release run of 1.2 from a clean checkout
.. ============================================================================

===========
Release 1.2
===========

1 Run
=====

Commit 49588ff was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--release`` was run there once on 8 cores. It
synthesized and laid out the tile and the cluster on the tile's routed views,
ran the sign-off command with the release bars on the tile and then on the
cluster, and then the own checks (``make own-checks``). The run took 133 min
49 s, with the continuous integration of the same commit beside it for its
first 18 minutes. signoff/pending held one project row, the global-route
overflow, which the sign-off command does not judge. The release compares
each figure with runs/signoff.csv, whose cluster rows come from a run of its
own with ``--record`` on cluster run C3 (commit 49588ff), and every figure was
within its tolerance.

Both levels gave SIGNOFF PASS, and four of the five own checks passed. The
fifth, ``scan-shift``, failed on chain 3 of the cluster, although its
simulated flush of all 9,575 flops matched: the script that traces the
expected chain in the netlist stopped at a pair of CKINVDC cells that
placement repair had put on a scan link. Commit ad25f33 teaches the tracer
those cells, and ``make scan-shift`` then ran again on the same build, in the
same clone updated to that commit, and passed (section 4). The run exited
with status 2 for that check.

2 Tile
======

The tile is the released one. Its netlist, routed database, final DEF, SPEF,
netlist and the four views (LEF and the slow, fast and typical Liberty) of
the release run are byte for byte those of tile run 33 in the build of
release 1.1, although the synthesis script and its make include changed
(synthesis can keep a module), and its GDS differs only in the date fields of
its records. The sign-off of the tile ended as below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmte_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Cluster
=========

The cluster's final DEF is byte for byte that of cluster run C3. Its run
ended as the lines below show, after 5,515 s of drc on 8 cores.

.. code-block:: text

   PASS  power        3 of 3 items passed, 822 s
   PASS  routing      6 of 6 items passed, 823 s
   PASS  ir           2 of 2 items passed, 1167 s
   PASS  lvs          7 of 7 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 1853 s
   PASS  drc          3 of 3 items passed, 5515 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 9 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmte_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Its main figures are given in the table below, beside those of release 1.1
(cluster run F14).

==================================  ============================  ============================
Figure                              Release 1.1, run F14          Release 1.2, run C3
==================================  ============================  ============================
Setup slack                         0 (a lockup latch borrows)    0 (a lockup latch borrows)
Hold slack                          +30.2 ps SS, +7.7 ps FF       +29.1 ps SS, +10.4 ps FF
Cells                               17,994 synthesized,           21,230 synthesized,
                                    26,909 placed                 29,332 placed
Cell area                           4,934 um2                     5,005 um2
Wire length                         559,540 um                    526,862 um
Static drop                         VDD 1.01%, VSS 1.18%          VDD 1.56%, VSS 1.64%
Power, sustained workload           638.5 mW, 6.4 mW of it        638.5 mW, 6.4 mW of it
                                    in the top                    in the top
Coverage                            98.1% lines, 96.4%            98.1% lines, 96.4%
                                    branches                      branches
Mutants                             28 of 30, 19 of 20            28 of 30, 19 of 20
drc windows, stock markers          336 of 1,680, 292,785         336 of 1,680, 280,559
==================================  ============================  ============================

The power and drop figures are estimates, because they rest on the memories'
typical, abstract views. The top's power is the cluster's less that of its
eight tiles (632.1 mW in both runs), 6.4 mW in both.
The drop rose by about half a point, where the rails across column group 0
keep a stack at every third strap only (runs/spine_release_1_2.rst).

4 Own checks
============

The own checks are given in the table below. All but ``scan-shift`` passed in
the release run; ``scan-shift`` passed when run again on the release build
with the tracer of commit ad25f33.

======================  ===================================================================
Check                   Result
======================  ===================================================================
``scan-shift``          In the release run: SCAN FAIL, 1 of 8 chains, the tracer stopping
                        on chain 3 while the flush of all 9,575 flops matched. Again with
                        commit ad25f33: SCAN PASS at both levels, the tile's 2 chains and
                        the cluster's 8 chains (9,575 or 9,574 flops, 9,863 shift
                        cycles, no mismatch)
``reset-four-state``    BENCH PASS in four-state simulation
``flat-timing``         FLAT PASS: setup 0 (the latches borrow), hold +29.2 ps at SS and
                        +11.6 ps at FF in both modes, latest clock arrival 464.7 ps
                        (limit 595), spread 51.9 ps (limit 100), every tile port group
                        within its budget, least setup margin +24.9 ps at
                        ``u_tile_0/scan_in[0]`` in the shift mode, least hold margin
                        +23.6 ps at the scan outputs at FF
``targets``             Met at both levels, with 1 miss printed as PENDING under the row
                        of signoff/pending (overflow)
``latency``             LATENCY PASS: descriptors start 3 cycles after issue in all tiles,
                        row sums reach their banks in 3 to 6 cycles
======================  ===================================================================

5 Release 1.1 against 1.2
=========================

Every row of the README's table of targets is given in the table below for
release 1.1 (tile run 33, cluster run F14) and release 1.2 (tile run 33,
cluster run C3), each from its release run.

================================  ===============================  ===============================
Target                            Release 1.1                      Release 1.2
================================  ===============================  ===============================
Sustained workload                97.48 MACs per cycle             97.48 MACs per cycle
Tile outline                      16,517 um2, 54.1%                16,517 um2, 54.1%
Cluster die                       165,127 um2                      165,127 um2
Tile cells after synthesis        31,374                           31,374
Top cells after synthesis         17,994                           21,230
Tile setup and hold               +22.2 / +15.6 ps                 +22.2 / +15.6 ps
Cluster setup and hold            0 / +7.7 ps                      0 / +10.4 ps
Flat timing, setup and hold       0 / +29.4 SS, +6.0 FF            0 / +29.2 SS, +11.6 FF
Insertion delay                   483.1 ps                         464.7 ps
Skew (spread of arrivals)         49.9 ps                          51.9 ps
Least tile port margins           +59.6 setup, +29.2 hold          +24.9 setup, +23.6 hold
Router markers                    0 at both levels                 0 at both levels
Global-route overflow, last       193 tracks (open)                86 tracks (open)
Descriptor start                  3 cycles, all tiles              3 cycles, all tiles
Row sums to bank                  3 to 6 cycles                    3 to 6 cycles
Top channels                      10.15 um                         10.15 um
SLVT cells                        tile 7.9%, top 12.5%             tile 7.9%, top 14.4%
RTL coverage, cluster             98.1% / 96.4%                    98.1% / 96.4%
Static drop, top                  VDD 1.01%, VSS 1.18%             VDD 1.56%, VSS 1.64%
Power, cluster and top            638.5 mW, 6.4 mW                 638.5 mW, 6.4 mW
Mutants, cluster                  28 of 30, 19 of 20               28 of 30, 19 of 20
Scan chains                       all 10 flush                     all 10 flush (see section 4)
Stations under their columns      4 of 8 centroids (open)          8 of 8, 97.9 to 99.8% of cells
Nets across a boundary, east      995 and 357                      668 and 625
Buffers added after placement     3,058 (2,808 hold)               3,107 (2,968 hold)
Placed cells of the top           26,909                           29,332
Flow slack before the ECO round   0 / +9.8 ps                      0 / +7.8 ps
Spine paths at SS, routed slack   not reported                     +155.2 ps chain, +175.6 select
                                                                   and take, +213.9 descriptor,
                                                                   +183.2 load
================================  ===============================  ===============================

The tile rows are those of release 1.0 in both, because the tile is tile run
33 in both. The spine path report was new in release 1.2, and on run F14's
build it gave +136.6 ps for the gather OR and +77.9 ps for the select and
take routed (runs/spine_release_1_2.rst).
