.. ============================================================================
.. release_1_3.rst : release run of 1.3 from a clean checkout
.. ============================================================================

===========
Release 1.3
===========

1 Run
=====

Release 1.3 changes the testbenches, their cases and the records, and leaves
the RTL, the constraints and the layout scripts as released in 1.2. Commit
d038fc5 was cloned into an empty folder with an empty ``build/``, and ``make
signoff SIGNOFF_FLAGS=--release`` was run there once on 8 cores. It
synthesized and laid out the tile and the cluster, ran the sign-off command
with the release bars on the tile and then on the cluster, and then the own
checks (``make own-checks``). The run took 143 min 56 s and exited with status
0. ``make review-probes`` ran in the same clone beside it for its first
17 min 15 s (runs/review_probes.rst). signoff/pending held one project row,
the global-route overflow, which the sign-off command does not judge.

Both levels gave SIGNOFF PASS, and all five own checks passed in the same
run. The make target ended without a failure line.

2 Databases
===========

Every database of the run is byte for byte that of release 1.2, whose build
holds tile run 33 and cluster run C3 (runs/release_1_2.rst). The files
compared are listed in the table below. The GDS of each level differs only
in the date fields of its library and structure records: with those fields
set to zero, both files of each level have the same SHA-1.

====================================  ======================  ======================
File                                  Tile (run 33)           Cluster (run C3)
====================================  ======================  ======================
Synthesized netlist (1_2_yosys.v)     identical               identical
Routed database (5_route.odb)         identical               identical
Final database (6_final.odb)          identical               identical
Final DEF, netlist and SPEF            identical               identical
GDS (6_final.gds)                     dates only              dates only
LEF and slow, fast, typical Liberty   identical               not written
====================================  ======================  ======================

3 Sign-off
==========

The tile's run ended as below.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1057 s
   PASS  gatesim      24 of 24 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  mutants      2 of 2 items passed, 1459 s
   PASS  rtl          7 of 7 items passed, 1551 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmte_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The cluster's run ended as below.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 830 s
   PASS  ir           2 of 2 items passed, 1227 s
   PASS  lvs          7 of 7 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 2459 s
   PASS  drc          3 of 3 items passed, 5708 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 9 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmte_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

At a release only the design's own testbench counts for the mutants, so the
tile's draw is judged by the cluster testbench alone. The mutant and coverage
lines of both levels were these::

    kmte_tile    all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    kmte_tile    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
    kmte_tile    lines    98.923 % (at least 90), 1286 of 1300 covered
    kmte_tile    branches 97.473 % (at least 90), 540 of 554 covered
    kmte_cluster all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    kmte_cluster control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    kmte_cluster lines    98.075 % (at least 90), 1783 of 1818 covered
    kmte_cluster branches 96.415 % (at least 90), 753 of 781 covered

The survivors are those of release 1.2: tile mutants 2, 3, 15 and 20 in the
'all' draw and 91, 95 and 109 in the control draw, and cluster mutants 1, 29
and 104. Each is listed with its verdict in runs/tile_mutants.rst.

4 Own checks
============

The own checks of the run are given in the table below.

======================  ===================================================================
Check                   Result
======================  ===================================================================
``scan-shift``          SCAN PASS at both levels, the tile's 2 chains in 4,521 shift
                        cycles and the cluster's 8 chains of 9,574 or 9,575 flops, no
                        mismatch and no unknown bit
``reset-four-state``    BENCH PASS in four-state simulation, 6,758 cycles with the stall
                        and load rounds of release 1.3
``flat-timing``         FLAT PASS with the figures of release 1.2: setup 0 (the latches
                        borrow), hold +29.2 ps at SS and +11.6 ps at FF in both modes,
                        latest clock arrival 464.7 ps (limit 595), spread 51.9 ps (limit
                        100), every tile port group within its budget; its summary table
                        is byte for byte that of release 1.2
``targets``             Met at both levels, every figure as in release 1.2, with 1 miss
                        printed as PENDING under the row of signoff/pending (overflow of
                        86 tracks, 105 after the first route)
``latency``             LATENCY PASS: descriptors start 3 cycles after issue in
                        every tile, row sums reach their banks in 3 to 6 cycles
======================  ===================================================================

The sign-off figures of both levels equal those of release 1.2 and of
runs/signoff.csv: cluster setup 0 and hold +10.4 ps at FF, drop VDD 1.56%
and VSS 1.64%, power 638.53 mW, 97.48 MACs per cycle in 17,869 cycles. The
release compared every figure with runs/signoff.csv within its tolerance.

5 Continuous integration
========================

Continuous integration (``.ci/run`` in a fresh clone, HOME unset) passed on
commit 352feb0, which differs from d038fc5 only in records, in 17 min 45.9 s
on an otherwise idle machine right after the release run (load average 0.08
at the start), with ``make test`` as two jobs of seven threads. The same
checks on commit bff3893, with two jobs of six threads and the review probes
running beside them for their first eight minutes, had taken 18 min 41 s
(runs/ci_time.rst).
