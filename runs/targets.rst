.. ============================================================================
.. targets.rst : layout, flow and latency targets outside sign-off
.. ============================================================================

=====================================
Targets outside the sign-off command
=====================================

1 Checks
========

``make targets`` runs ``scripts/check_targets.tcl`` in a layout session on the
final database of each level (``6_final.odb``) and fails when either level
misses a target. The databases are the make variables
``TARGETS_TILE_DATABASE`` and ``TARGETS_CLUSTER_DATABASE``. The cluster is
also judged on its placed database (``TARGETS_PLACED_DATABASE``) and on the
logs of its global routing and ECO stages (``TARGETS_ROUTE_LOG`` and
``TARGETS_ECO_LOG``). These default to ``3_place.odb``, ``5_1_grt.log`` and
``5_4_eco.log`` of the build that holds the cluster's final database, and the
output folder is ``TARGETS_DIR``. The script prints one ``FIGURE`` line per
figure and one ``FAULT:`` line per miss. A database that cannot be read, holds
another level or has no standard cells is a fault, and so is a log that is
missing or lacks the lines that a check reads. The figures are counted as the
table below gives them.

==================================== ======================================================================== ===================================
Figure                               Counted                                                                  Limit
==================================== ======================================================================== ===================================
``utilization_pct``                  Standard cells and macros over the core, without fill, taps and decaps   54%, within 1 point, tile only
``utilization_with_physical_pct``    The same with fill, tap and decap cells                                  Reported only
``channel_max_um``                   Widest free gap from a tile edge to the next tile or the core edge       12 um, cluster only
``spine_um``                         Gap between the south row and the flipped north row                      Reported only
``slvt_pct``                         Cells whose master name ends in ``_SL``, over all standard cells         28% at each level
``station_N_x_um``, ``_y_um``        Mean of the cell centres of station N (``g_station[N].u_station``)       x within ``u_tile_N``, cluster only
``station_N_in_column_pct``          Share of its cells centred within ``u_tile_N`` widened by half a channel At least 90%, cluster only
``station_N_cells``                  Cells found for station N                                                At least 1, cluster only
``UNIT_cells``, ``_x_um``, ``_y_um`` The same for ``u_issue``, ``u_egress``, ``u_load_dist``, ``u_ingress``   Reported only
``route_overflow_tracks``            Last overflow that the router reports in the global routing stage        0 tracks, cluster only
``route_overflow_first_tracks``      Total of the first overflow table of that stage                          Reported only
``eco_before_setup_wns_ps``          Setup WNS reported by the ECO round before it repairs                    Not below 0 ps, cluster only
``eco_before_hold_wns_ps``           Hold WNS of the same report                                              Not below 0 ps, cluster only
``added_buffers``                    Buffers and hold cells in the final but not the placed database          At most 8,000, cluster only
``added_buffers_GROUP``              The same by name prefix (``hold``, ``load_slew``, ``rebuffer``, other)   Reported only
``standard_cells``                   Standard cells of the final database, counted as for the SLVT share      Reported only
==================================== ======================================================================== ===================================

Standard cells are all instances that are neither macros nor physical-only
cells. Fill and decap cells are found by their LEF class CORE_SPACER and taps
by CORE_WELLTAP, and the names FILLER, DECAP and TAPCELL are excluded as well.
Tie cells and clock tree buffers count. The judged utilization leaves out the
physical-only cells because fill brings every final database close to full
rows. The spine holds the top logic, so it is no channel and is not held to
12 um.

A station's cells are the standard cells whose instance name starts with
``g_station[N].u_station`` followed by ``.`` or ``/``, with the escapes of the
database's names removed, so a flattened and a hierarchical netlist are read
alike. The channel is the narrowest gap between neighbouring tile columns on
the placed tiles (10.15 um in cluster run X, so the span grows by 5.08 um on
each side). Today's flattened netlist keeps the station's name on registers
and clock gates only, so the station figures cover those cells and leave out
the station's logic.

The overflow is read from the global routing log by ``tools/grt_overflow.awk``.
The router prints a table of overflow per layer after its full route, and a
single summary line after every later route that ends with overflow. The
first figure is the table's total. Each routing command that the flow echoes
sets the last figure to 0, and a summary line after it sets it to that
route's overflow, so the last figure is that of the last congestion round. The
slack before the ECO round is taken from the last ``FLW-0931 ECO before`` line
of the ECO log, because ``5_4_eco_before.rpt`` holds the worst paths but not
that line.

A miss of the station or overflow targets whose key (``stations_under_columns``,
``global_route_overflow``) begins a row of signoff/pending is printed as a
``PENDING`` line and counted apart, and does not fail the level. A key that
stands in that file while its target is met is a fault, so a row cannot
outlive its miss. ``TARGETS_PENDING`` names the file.

An added buffer is an instance of the final database whose name the placed
database does not hold and whose master is ``BUF*`` or ``HB*``. Cells named
``clkbuf*`` or ``clkload*`` and every cell with a pin on a net of sig type
CLOCK belong to the clock tree and are left out. Added inverters are listed
in the log but not counted. The placed database is read after the final one,
so the buffer section runs last.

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

2.2 Cluster targets on release 1.0
----------------------------------

The four cluster targets of stations, overflow, ECO slack and added buffers
were run on the build of release 1.0 (tile run 33 and cluster run X),
from the repository with the command below. The placed database and the two
logs came from the defaults, and ``TARGETS_DIR`` was a scratch folder outside
the repository. The run took under two seconds.

.. code-block:: sh

   rel=<release 1.0 checkout>/build
   make targets TARGETS_DIR=$scratch/targets \
     TARGETS_TILE_DATABASE=$rel/kmte_tile/orfs/results/asap7/kmte_tile/base/6_final.odb \
     TARGETS_CLUSTER_DATABASE=$rel/kmte_cluster/orfs/results/asap7/kmte_cluster/base/6_final.odb

The tile's figures did not change (54.1%, 96.7% with physical cells, and
7.88% SLVT), and neither did the cluster's earlier ones. Run X misses all four
new targets, as the table below gives.

=============================== ======================================= ================ ========
Target                          Measured on cluster run X               Limit            Result
=============================== ======================================= ================ ========
Station centroid in its column  Outside for stations 0, 3, 4 and 7      Every station    Missed
Station cells in their column   9.9% to 85.3%                           At least 90%     Missed
Overflow after global routing   205 tracks (258 in the first table)     0 tracks         Missed
Setup WNS before the ECO round  -96.5 ps                                Not below 0 ps   Missed
Hold WNS before the ECO round   12.2 ps                                 Not below 0 ps   Met
Buffers added after placement   16,035                                  At most 8,000    Missed
=============================== ======================================= ================ ========

The stations are measured on the cells that keep their name in the flattened
netlist, 651 scan flops and 7 clock gates in each. Their figures are listed in the table
below, with the x-span of each tile. All eight centroids lie between x = 202
and 310 um, near the middle of the spine. The centroids of the outer columns'
stations are 64 to 117 um outside their tiles' spans, and the inner columns'
stations keep less than 90% of their cells in their columns.

======= ===== ================== ================= =========
Station Cells Centroid (x, y) um Tile span x, um   In column
======= ===== ================== ================= =========
0       658   212.05, 134.57     10.37 to 138.89   27.5%
1       658   242.33, 135.51     149.04 to 277.56  62.5%
2       658   292.98, 137.80     287.71 to 416.23  60.2%
3       658   309.26, 140.47     426.38 to 554.90  9.9%
4       658   202.53, 154.15     10.37 to 138.89   23.1%
5       658   233.18, 156.21     149.04 to 277.56  85.3%
6       658   294.37, 153.85     287.71 to 416.23  64.6%
7       658   309.44, 150.89     426.38 to 554.90  9.9%
======= ===== ================== ================= =========

The other units of the top are reported only, as the table below gives.

============== ===== ==================
Unit           Cells Centroid (x, y) um
============== ===== ==================
u_issue        214   200.82, 153.91
u_egress       689   141.49, 146.50
u_load_dist    295   162.24, 153.85
u_ingress      2,377 84.03, 156.66
============== ===== ==================

The global routing stage reported 258 tracks of overflow at the end of its
full route, then 222 after the repair of slew and capacitance, 228 after the
timing repair and 205 after power recovery. The setup miss before the ECO
round lies on ``scan_in[0]`` of ``u_tile_7`` (-96.52 ps), ``u_tile_3``,
``u_tile_6`` and ``u_tile_2``, as ``5_4_eco_before.rpt`` lists.

The added buffers are split by name in the table below. The counts that the
stage logs give for inserted buffers add up to 15,906 (the hold and
``load_slew`` rows). The check counts 129 more, which are 127 of the 128
buffers that the setup repair inserted after the clock tree and the two
``scan_en`` drivers of the flow's own scripts. The 2 added inverters are not
counted, and the 362 buffers that the same setup repair removed do not reduce
the figure. The cluster's final database holds 38,956 standard cells.

============== ====== ======================================================
Name prefix    Count  Inserted by
============== ====== ======================================================
``hold``       9,703  Hold repair: 5,625 after the tree, 3,032 at global
                      routing, 1,046 in the ECO round
``load_slew``  6,203  Slew and capacitance repair at global routing
``rebuffer``   127    Setup repair after the clock tree
Other          2      ``input_scan_en`` and ``scan_en_tile_driver``
Total          16,035
============== ====== ======================================================

The fault lines of the run were the following.

.. code-block:: text

   FAULT: g_station[0].u_station centroid at x = 212.05 um is outside u_tile_0 (10.37 to 138.89 um)
   FAULT: g_station[0].u_station has 27.5% of its 658 cells in its column, under 90.0%
   FAULT: g_station[1].u_station has 62.5% of its 658 cells in its column, under 90.0%
   FAULT: g_station[2].u_station has 60.2% of its 658 cells in its column, under 90.0%
   FAULT: g_station[3].u_station centroid at x = 309.26 um is outside u_tile_3 (426.38 to 554.90 um)
   FAULT: g_station[3].u_station has 9.9% of its 658 cells in its column, under 90.0%
   FAULT: g_station[4].u_station centroid at x = 202.53 um is outside u_tile_4 (10.37 to 138.89 um)
   FAULT: g_station[4].u_station has 23.1% of its 658 cells in its column, under 90.0%
   FAULT: g_station[5].u_station has 85.3% of its 658 cells in its column, under 90.0%
   FAULT: g_station[6].u_station has 64.6% of its 658 cells in its column, under 90.0%
   FAULT: g_station[7].u_station centroid at x = 309.44 um is outside u_tile_7 (426.38 to 554.90 um)
   FAULT: g_station[7].u_station has 9.9% of its 658 cells in its column, under 90.0%
   FAULT: global routing ends with 205 tracks of overflow, over 0
   FAULT: setup WNS before the ECO round is -96.5 ps
   FAULT: 16035 buffers added after placement, over 8000
   check_targets: 15 faults

Release 1.1 worked on these targets (runs/cluster_floorplan.rst,
runs/cluster_congestion.rst, runs/eco.rst, runs/hold_buffers.rst).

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
Release 1.0 cluster, run X                          as listed in section 2.2                              15 FAULT lines, exit 1
Global routing log replaced by the ECO log          no overflow read from the global routing log ...      FAULT, exit 1
ECO log replaced by the global routing log          no slack before the ECO round in ...5_1_grt.log       FAULT, exit 1
Both logs given as missing files                    cannot read the ECO log, no overflow read from ...    FAULT at each, exit 1
Placed database given as a missing file             reading the placed database ... failed                FAULT, exit 1
Tile's ``3_place.odb`` given as the cluster's       3_place.odb does not hold the level kmte_cluster      FAULT, exit 1
Run X with station 5's cells renamed                no cell of g_station[5].u_station found               FAULT, exit 1
Run F11 with only ``stations_under_columns`` listed global routing ends with 134 tracks of overflow ...     FAULT, 12 PENDING, exit 1
Run F11, a clean route log, overflow still listed   global_route_overflow stands in ... but its target    FAULT, exit 1
                                                    is met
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

The new cluster checks were also seen to pass on good inputs, as the table
below lists. The two changed databases were copies of run X written by short
layout sessions in a scratch folder, and none of these inputs is kept in the
repository.

=================================================== ===================================================
Good input                                          Figures
=================================================== ===================================================
Run X with every station cell moved into its tile   100.0% in every column, centroids within the tiles
Scratch global route without overflow               0 tracks first and last
ECO log of tile run 33                              setup 19.1 ps and hold 16.4 ps before the round
Final database of run X given as its placed one     0 buffers added
=================================================== ===================================================

The route without overflow was a global route of tile run 33's
``4_1_cts.odb`` on M2 to M6 at 5% layer adjustment. Its table ended with a
total of 0 and no summary line followed it.

4 Not checked
=============

The cluster targets of section 2.2 were run on release 1.0 only, and not on
the repository's own build folder. No database with a hierarchical netlist
exists yet, so the ``/`` separator in station names was tried on a list of
names only. The case of an incremental route that clears all overflow has not
been seen in a log, and section 1 gives how the check reads it. The added
buffers are matched by name, so a buffer that is removed after placement and
inserted again under a name that the placed database holds is not counted.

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

5 Release 1.2 targets of the top
================================

Release 1.2 changes three targets of the cluster. The buffers that the flow
adds after placement are limited to 4,000 in place of the 8,000 of section 1.
The stations are judged on all their cells, because synthesis now keeps
``kmte_station`` as a module and every cell of station N is named
``g_station[N].u_station/`` followed by its path. The check already accepted
``/`` as well as ``.`` after the prefix, so only its comment changed. A new
check counts the nets that cross each boundary between the column groups in
the spine. The changed and new figures are listed in the table below.

======================== =========================================================== =============================
Figure                   Counted                                                     Limit
======================== =========================================================== =============================
``added_buffers``        As in section 1                                             At most 4,000, cluster only
``station_N_cells``      Standard cells named ``g_station[N].u_station``, all cells  At least 1, cluster only
                         of the station when synthesis keeps it as a module
``boundary_0_1_nets``    Signal and clock nets whose routed wire crosses the         Reported only
                         boundary of columns 0 and 1 inside the spine
``boundary_1_2_nets``    The same at the boundary of columns 1 and 2                 At most 800, cluster only
``boundary_2_3_nets``    The same at the boundary of columns 2 and 3                 At most 800, cluster only
======================== =========================================================== =============================

A boundary is the vertical line through the centre of the channel between two
tile columns, taken over both rows. The spine runs from the top edge of the
south tiles to the bottom edge of the north tiles. The check walks the routed
wire of every net that is not a supply net with ``odb::dbWireShapeItr`` on
``6_final.odb``, and counts a net once at a boundary when one of its wire
shapes inside the spine spans the line and is wider than it is high. Vias and
north-south wires that lie on the line are left out, because they do not carry
the net across it. A segment that ends on the line still counts, since its
shape extends past its end point. The port group's region reaches 16 um into
column 1, so its own nets cross the first boundary, and that count is
reported only. A miss is a fault unless ``boundary_nets`` begins a row of
signoff/pending. A database without routed signal wire, such as a placed
database, is a fault.

Both limits can be tightened from the environment with ``ADDED_BUFFER_LIMIT``
and ``BOUNDARY_NET_LIMIT``, like the limits of section 3.

5.1 Release 1.1's build
-----------------------

The targets were run on release 1.1's build (cluster run F14) with an empty
file of open items, so that every miss is printed as a fault. The command is
given below, where ``$rel11`` is the folder of that build and ``$scratch`` a
folder outside the repository. The placed database and the logs came from the
defaults, and each level took about a second.

.. code-block:: sh

   make targets TARGETS_DIR=$scratch/targets12 TARGETS_PENDING=/dev/null \
     TARGETS_TILE_DATABASE=$rel11/kmte_tile/orfs/results/asap7/kmte_tile/base/6_final.odb \
     TARGETS_CLUSTER_DATABASE=$rel11/kmte_cluster/orfs/results/asap7/kmte_cluster/base/6_final.odb

The boundaries of run F14 lie at x = 143.96, 282.64 and 421.31 um, and its
spine runs from y = 128.52 to 168.48 um. The crossing counts are given in the
table below.

========== ============ ====== ================ ========
Boundary   Line x, um   Nets   Limit            Result
========== ============ ====== ================ ========
0 and 1    143.96       951    Reported only
1 and 2    282.64       995    At most 800      Missed
2 and 3    421.31       357    At most 800      Met
========== ============ ====== ================ ========

Run F14 was built from a flattened netlist, which keeps the station's name on
its 651 scan flops and 7 clock gates only. The check counts every cell that
carries the name, so on F14 it finds those 658 cells in each station, as the
table below gives. The figures equal those of release 1.1's own run of the
targets, where the misses stood as open items.

======= ===== ================== ================= =========
Station Cells Centroid (x, y) um Tile span x, um   In column
======= ===== ================== ================= =========
0       658   229.22, 132.85     10.37 to 138.89   24.8%
1       658   261.38, 131.81     149.04 to 277.56  62.5%
2       658   314.41, 140.74     287.71 to 416.23  69.1%
3       658   339.01, 143.95     426.38 to 554.90  9.9%
4       658   225.33, 153.96     10.37 to 138.89   24.2%
5       658   266.21, 157.01     149.04 to 277.56  52.1%
6       658   318.97, 157.29     287.71 to 416.23  67.5%
7       658   339.07, 152.66     426.38 to 554.90  9.9%
======= ===== ================== ================= =========

The flow added 3,058 buffers to run F14 after placement (2,808 hold, 15
``load_slew``, 233 ``rebuffer`` and 2 others), which meets the limit of 4,000.
The buffer check was therefore run again with ``ADDED_BUFFER_LIMIT=3000`` in
the environment, and with ``BOUNDARY_NET_LIMIT=300`` to see boundary 2 and 3
fail as well. The run with the full limits printed the fault lines below. The
overflow line comes from the unchanged check of section 1.

.. code-block:: text

   FAULT: g_station[0].u_station centroid at x = 229.22 um is outside u_tile_0 (10.37 to 138.89 um)
   FAULT: g_station[0].u_station has 24.8% of its 658 cells in its column, under 90.0%
   FAULT: g_station[1].u_station has 62.5% of its 658 cells in its column, under 90.0%
   FAULT: g_station[2].u_station has 69.1% of its 658 cells in its column, under 90.0%
   FAULT: g_station[3].u_station centroid at x = 339.01 um is outside u_tile_3 (426.38 to 554.90 um)
   FAULT: g_station[3].u_station has 9.9% of its 658 cells in its column, under 90.0%
   FAULT: g_station[4].u_station centroid at x = 225.33 um is outside u_tile_4 (10.37 to 138.89 um)
   FAULT: g_station[4].u_station has 24.2% of its 658 cells in its column, under 90.0%
   FAULT: g_station[5].u_station has 52.1% of its 658 cells in its column, under 90.0%
   FAULT: g_station[6].u_station has 67.5% of its 658 cells in its column, under 90.0%
   FAULT: g_station[7].u_station centroid at x = 339.07 um is outside u_tile_7 (426.38 to 554.90 um)
   FAULT: g_station[7].u_station has 9.9% of its 658 cells in its column, under 90.0%
   FAULT: 995 nets cross the boundary of columns 1 and 2 at x = 282.64 um, over 800
   FAULT: global routing ends with 193 tracks of overflow, over 0
   check_targets: 14 faults

The run with the tightened limits added the lines below and ended with 16
faults.

.. code-block:: text

   FAULT: 995 nets cross the boundary of columns 1 and 2 at x = 282.64 um, over 300
   FAULT: 357 nets cross the boundary of columns 2 and 3 at x = 421.31 um, over 300
   FAULT: 3058 buffers added after placement, over 3000

With a file of open items that lists ``boundary_nets``, the boundary miss was
printed as ``PENDING boundary_nets`` and the level passed. With the placed
database of F14 given as its final one, the new check printed ``FAULT: no
signal net of .../3_place.odb has routed wire``.

The crossing count was compared at boundary 1 and 2 with a rough count of the
nets whose pin centres lie on both sides of the line and whose box of pin
centres overlaps the spine. The rough count gives 1,120 nets against 995. Two
nets are counted only on the wire, because their routes detour across the
line. Of the 127 counted only by their pins, 122 cross the line in the channel beside the
spine, where top cells are also placed, and 5 have a pin centre less than
0.2 um east of the line that the router reaches from the west. Leaving out the
north-south shapes on the line changed no count of run F14.

The ``/`` separator was tried on a copy of F14's final database, written by a
short layout session in the scratch folder, in which the 5,264 station cells
were renamed from ``g_station[N].u_station.`` to ``g_station[N].u_station/``.
The check found the same 658 cells in each station and gave the same figures.
A hierarchical netlist read into a layout session was seen to give names of
this form.

5.2 Release 1.2's layout
------------------------

On cluster run C2, the layout of release 1.2, every station's centroid lies
within its tile's span and 97.9% to 99.8% of its cells lie within the span
widened by half a channel. The boundaries of columns 1 and 2 and of columns 2
and 3 are crossed by 666 and 625 nets (903 at the reported first boundary),
the flow adds 2,914 buffers after placement (2,678 of them hold cells), and
global routing ends 26 tracks over, which stands in signoff/pending
(runs/spine_release_1_2.rst). Section 1 describes the station cells of the
flattened netlist of release 1.1 and its limit of 8,000 added buffers, which
this section replaces.
