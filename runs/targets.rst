.. ============================================================================
.. targets.rst : utilization, channels, SLVT and the fixed latencies
.. ============================================================================

=====================================
Targets outside the sign-off command
=====================================

1 Checks
========

``make targets`` runs ``scripts/check_targets.tcl`` in a layout session on the
final database of each level (``6_final.odb``) and fails when either level
misses a target. The databases are the make variables
``TARGETS_TILE_DATABASE`` and ``TARGETS_CLUSTER_DATABASE``. The script prints
one ``FIGURE`` line per figure and one ``FAULT:`` line per miss. A database
that cannot be read, holds another level or has no standard cells is a fault.
The figures are counted as the table below gives them.

=================================== ====================================================================== ==============================
Figure                              Counted                                                                Limit
=================================== ====================================================================== ==============================
``utilization_pct``                 Standard cells and macros over the core, without fill, taps and decaps 54%, within 1 point, tile only
``utilization_with_physical_pct``   The same with fill, tap and decap cells                                Reported only
``channel_max_um``                  Widest free gap from a tile edge to the next tile or the core edge     12 um, cluster only
``spine_um``                        Gap between the south row and the flipped north row                    Reported only
``slvt_pct``                        Cells whose master name ends in ``_SL``, over all standard cells       28% at each level
=================================== ====================================================================== ==============================

Standard cells are all instances that are neither macros nor physical-only
cells. Fill and decap cells are found by their LEF class CORE_SPACER and taps
by CORE_WELLTAP, and the names FILLER, DECAP and TAPCELL are excluded as well.
Tie cells and clock tree buffers count. The judged utilization leaves out the
physical-only cells because fill brings every final database close to full
rows. The spine holds the top logic, so it is no channel and is not held to
12 um.

``make latency`` runs the testbench in the simulator with
``tb/kmte_latency_probe.sv`` bound into ``kmte_cluster``, for the sustained
workload (``+test=workload``) and for the edges run (``+test=edges``), which
plays the bank collision and multi-row cases. The testbench itself is not
changed. The probe finds the four events of the two latencies at the signals
listed in the table below.

==================== ===================================================== ==========================================
Event                Signal                                                Cycle
==================== ===================================================== ==========================================
Top issues           ``u_issue.issue_valid``                               Cycle 0, the issue register holds it
Starts in a tile     ``layout_start``, ``stream_start``, ``map_start`` or  The cycle after the strobe, when the
                     ``write_start`` of ``u_desc_port``                    engine's registers hold the descriptor
Leaves the array     ``u_nest.row_valid``, not held the cycle before       First cycle in the array's row register
Reaches its bank     ``acc_valid`` at the input of ``u_obank``             Cycle in the bank input register
==================== ===================================================== ==========================================

Every started descriptor is compared with the issued word, and a descriptor
passes when all eight tiles start it on one cycle at most 4 cycles after
issue. Each sum at a bank input is traced back by value to the oldest row of
the last 16 cycles that holds it as the sum of a group of its columns, never
to a row older than the last one traced. A sum that no row holds fails. A sum
that several rows hold (mostly zero) is counted as ambiguous and left out of
the figures, and it fails only when even the newest of those rows left more
than 6 cycles before. The probe prints ``LATENCY PASS`` or ``LATENCY FAIL``
and reports the first ten misses with ``$error``, so the simulator exits with
an error. The target fails unless every run prints both ``BENCH PASS`` and
``LATENCY PASS``.

The RTL asserts less than the probe measures. ``kmte_cluster`` asserts that
each station register holds the issued descriptor one cycle after issue, and
``kmte_seq`` asserts that pass k of a row is taken k cycles after the row
reaches the row register. Neither follows the descriptor into the tiles'
engines, compares the tiles, or sees the stages between the sequencer and the
banks. The probe observes other signals and counts the cycles itself, so a
fault that escapes the assertions still shows in its figures (section 3).

2 Results
=========

The figures of the runs are listed in the table below against their limits.
The tile was checked on a copy of the previous run's final database and on
the rebuilt tile's ``6_final.odb``. The cluster had no final database yet, so
its figures came from its placed database (``3_place.odb``), given in
``TARGETS_CLUSTER_DATABASE``.

=========================== ======================= =============== ================= ========
Target                      Run                     Measured        Limit             Result
=========================== ======================= =============== ================= ========
Tile utilization            Previous tile, final    56.3% (96.6%)   54%, 6 points     Met
Tile utilization            Rebuilt tile, final     56.1% (96.6%)   54%, 6 points     Met
Tile SLVT                   Previous tile, final    9.83%           28%               Met
Tile SLVT                   Rebuilt tile, final     6.92%           28%               Met
Cluster channels            Cluster, placed         10.15 um        12 um             Met
Cluster SLVT                Cluster, placed         5.84%           28%               Met
Descriptor start            Workload, 214 desc.     3 cycles        4 cycles          Met
Descriptor start            Edges, 74 desc.         3 cycles        4 cycles          Met
Row sums to bank            Workload                3 cycles        6 cycles          Met
Row sums to bank            Edges                   6 cycles        6 cycles          Met
=========================== ======================= =============== ================= ========

Every descriptor started in all eight tiles on the same cycle. In the workload
run, all 241,784 traced sums took 3 cycles, with 136 of 241,920 ambiguous. In
the edges run, 14,672 sums took 3 cycles, 5,048 took 4, 3,862 took 5 and 2,742
took 6, with 164 of 26,488 ambiguous. The cluster's channels are 10.15 um
between the tiles of a row and 9.29 um from the west tiles to the core edge,
and the spine is 39.96 um high. The rebuilt tile holds 37,437 standard cells,
2,592 of them SLVT. Both latency runs take about 5 seconds together, and each
level of ``make targets`` under a second.

2.1 The 54% outline
-------------------

The utilization check accepted 48% to 60% until the tile outline was sized
for 54%. It now accepts 53% to 55%, and with that limit it fails on tile run
27, the last run on the first outline, as the lines below show::

    FIGURE utilization_pct 56.0
    FAULT: utilization 56.0% is more than 1.0 points from 54.0%
    check_targets: 1 faults

On the 54% outline the check gives the figures in the table below.

=========================== ======================= =============== ================= ========
Target                      Run                     Measured        Limit             Result
=========================== ======================= =============== ================= ========
Tile utilization            tile run 28             54.1%           54%, 1 point      Met
Tile utilization            tile run 33             54.1%           54%, 1 point      Met
Tile SLVT                   tile run 33             7.88%           28%               Met
Cluster channels            cluster run W           10.15 um        12 um             Met
Cluster SLVT                cluster run W           6.57%           28%               Met
Cluster channels            cluster run X           10.15 um        12 um             Met
Cluster SLVT                cluster run X           13.76%          28%               Met
=========================== ======================= =============== ================= ========

Tile run 33 holds 37,561 standard cells of 5,824.4 um2 beside 2,528 um2 of
memories in a core of 15,425.6 um2, cluster run W 38,364 top cells of 5,747.1
um2, and cluster run X 38,956 top cells of 5,890.4 um2. The top's SLVT cells
went from 2,521 in run W to 5,362 in run X. Both runs leave the tree with
about as many (1,499 and 1,219), and the rest come from the repair after
global routing, which sizes all cells together for slack and area and took
another path in run X. The sign-off power of the cluster moved from 638.6 to
638.9 mW.

3 Fault runs
============

Each check was seen to fail once on a bad input, as the table below lists.
The limits were tightened through the environment, and a looser value is
ignored. The two RTL faults were patches applied to the copy of the RTL in
``build/latency`` with ``LATENCY_PATCH``.

=================================================== ===================================================== ===========================
Bad input                                           Report                                                Verdict
=================================================== ===================================================== ===========================
``UTILIZATION_POINTS=2``, previous tile             utilization 56.3% is more than 2.0 points from 54.0%  FAULT, exit 1
``CHANNEL_LIMIT=10``, placed cluster                channel east of u_tile_0 to u_tile_1 is 10.15 um      6 FAULT lines, exit 1
``SLVT_LIMIT=5``, both levels                       SLVT share 9.83% is over 5.0% (5.84% at the cluster)  FAULT at each level
Cluster's own ``6_final.odb``, which is missing     cannot read ...kmte_cluster/base/6_final.odb           FAULT, exit 1
Tile database given as the cluster                  does not hold the level kmte_cluster                  FAULT, exit 1
Tile 7 descriptor pins behind two registers         started 5 cycles after issue, 2 cycles apart          LATENCY FAIL, both runs
One register between the sequencer and the banks    received a sum 7 cycles after its row left            LATENCY FAIL, edges run
=================================================== ===================================================== ===========================

The first RTL fault moves ``desc_valid`` and ``desc_data`` of ``u_tile_7``
behind two registers in ``kmte_cluster``. The testbench passed both runs and
no RTL assertion fired, because the station registers still meet theirs. The
probe reported every descriptor:

.. code-block:: text

   ERROR: latency probe: descriptor 0d3f010000000000 started 5 cycles after issue (cycle 30)
   ERROR: latency probe: descriptor 0d3f010000000000 started in the tiles up to 2 cycles apart (cycle 30)
   desc_start 5 cycles: 214 descriptors
   FIGURE desc_start_cycles 5
   LATENCY FAIL 428 errors

The second puts one register on ``acc_valid``, ``acc_addr`` and ``acc_data``
in front of each output bank in ``kmte_tile``, with the drain's view of the
bank port moved behind it. The testbench again passed both runs without an
RTL assertion. The workload run measured 4 cycles for every sum and passed,
and the edges run failed on the rows with four bank passes:

.. code-block:: text

   ERROR: latency probe: tile 0 bank 0 received a sum 7 cycles after its row left the array (cycle 6800)
   bank_latency 7 cycles: 2742 sums
   FIGURE bank_latency_cycles 7
   LATENCY FAIL 2742 errors

A first version of that patch left the drain on the sequencer's side of the
new register. The banks then asserted a drain read in a cycle with an
accumulate and the testbench failed on egress data before any multi-pass
row, so that version was not used.

4 Not checked
=============

``make targets`` fails today on the cluster, because its final database does
not exist. The cluster's channel and SLVT figures above are those of placement
and must be taken again from the routed cluster, where clock tree and repair
cells change the SLVT share. The tile figures of the previous run and the
rebuilt run differ slightly, and neither has been through the full sign-off
command since the rebuild.

The bank latency trace works by value. Zero sums and values shared by several
rows cannot be told apart, which left 0.06% of the workload's sums and 0.6%
of the edges run's out of the figures. The small random cases give many such
sums (2,328 of 2,848 in ``random_1``), so they were not used for the figures.
The probe runs in the simulator only, and the sign-off testbench under
Verilator does not include it.
