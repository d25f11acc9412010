.. ============================================================================
.. flat_timing.rst : cluster timed flat through its routed tiles
.. ============================================================================

==========================
Flat timing of the cluster
==========================

1 Check
=======

``make -j 4 flat-timing`` times ``kmte_cluster`` flat, with the routed tile
netlist as the module of all eight ``kmte_tile`` instances. Both netlists are
written from the routed databases with the scan outputs kept and the cells
without a signal pin (taps, fill, decaps) left out. The design is linked from
Liberty, all three thresholds of one corner and the two memory views. The top
SPEF is read once and the tile SPEF once per instance with ``read_spef -path``.
The cluster constraints of the mode are then read with the clock tree taken as
built, so that ``at_mean_arrival`` names a reference register, and the clocks
are propagated. The cluster constraints hold no memory, so the 10% memory
derate of the tile constraints is set again in the session.

Each of the four sessions (SS func, SS shift, FF func, FF shift) holds one
corner, because a session with several corners mixes their clock latencies.
Each takes one thread, about 55 s and 1.9 GB, and the four run side by side.
The results go to ``build/flat/<session>/`` and the table to
``build/flat/summary.txt``.

The tile constraints count every port budget from the clock at one tile
register, the one that ``at_mean_arrival`` places nearest the mean latency
(``u_nest.g_row[0].g_col[2].u_pe.active[0][6]$_DFF_P_/CLK``). An input delay
starts from that register's late clock arrival (278.2 ps on the tile alone at
SS) and an output delay from its early arrival (233.4 ps). A figure taken
against the tile's ``clk`` pin would therefore be off by about 250 ps. The
flat figure of a port is the ``-max`` delay that, on the tile constraints,
gives the first cell behind an input (or the last cell before an output) the
arrival (or required time) that the same cell has in the flat cluster, both
counted from that register in the same instance. The session times the tile
alone on its constraints first to obtain both sides, and the table checks that
every budget line of the written constraints names that register.

The limits and read checks are listed in the table below. A session that
stops leaves no figures, and the table then fails.

====================================================== ========================
Check                                                  Limit
====================================================== ========================
Setup slack at SS                                      at least 0
Hold slack at SS and FF                                at least 0
Latest clock arrival at a flop or memory pin, SS       595 ps
Spread of the latest arrivals over those pins, SS      100 ps
Drivers with loads and no parasitics, per SPEF         10
Inputs present, SPEF of the right design               every file
Tile instances linked, with equal cell counts          8
Clock arrival at every flop and memory pin             every pin
Budget lines read, all on the reference register       every line
====================================================== ========================

The limits can be changed on the command line (``FLAT_INSERTION_LIMIT``,
``FLAT_SKEW_LIMIT``, ``FLAT_UNANNOTATED_LIMIT``), and the inputs default to the
routed databases and SPEF files of both levels (``FLAT_TILE_DB``,
``FLAT_TILE_SPEF``, ``FLAT_CLUSTER_DB``, ``FLAT_TOP_SPEF``).

2 Routed runs
=============

Run ``flat 3`` timed cluster run L with tile run 27 in all eight instances
(``make -j 4 flat-timing``, both levels routed and extracted). Runs ``flat 1``
and ``flat 2`` timed the earlier cluster runs J and K. The flat design of run
L has 333,315 cells (37,221 in each tile) and 76,694 clock sinks. All three
ended ``FLAT PASS``. The session figures of flat 3 are given in the table
below, in ps.

=========  =========  =========  ========  =========  ===========
Session    Setup WNS  Setup TNS  Hold WNS  Insertion  Spread of
                                                      arrivals
=========  =========  =========  ========  =========  ===========
SS func    0.0        0.0        +38.8     487.2      57.9
SS shift   +691.3     0.0        +38.8     487.2      57.9
FF func    0.0        0.0        +15.5     331.2      42.3
FF shift   +772.9     0.0        +15.5     331.2      42.3
=========  =========  =========  ========  =========  ===========

Setup at FF is listed and not judged. The worst setup end at SS is a lockup
latch behind ``scan_in[0]``, which borrows time. The tile alone on its own
constraints gives +20.9 ps of setup and +38.8 ps of hold at SS. The earlier
runs are compared in the table below.

=======  ========  ==========  ==========  =========  ======
Run      Cluster   Hold SS     Hold FF     Insertion  Spread
=======  ========  ==========  ==========  =========  ======
flat 1   J         +22.0 ps    +5.7 ps     472.5 ps   62.0 ps
flat 2   K         +38.8 ps    +15.2 ps    492.4 ps   70.2 ps
flat 3   L         +38.8 ps    +15.5 ps    487.2 ps   57.9 ps
=======  ========  ==========  ==========  =========  ======

The latest clock arrival at SS by kind of sink in flat 3 is given in the table
below, in ps.

==========  ======  ========  ======
Sinks       Count   Earliest  Latest
==========  ======  ========  ======
Top flops   8,878   429.3     487.2
Tile flops  67,720  442.3     481.1
Memories    96      445.1     478.4
==========  ======  ========  ======

The tile port table of the func mode at SS follows, in ps, for flat 1 and
flat 3. The flat figure is the worst over the eight instances, and the margin
is the budget less that figure. This is the table that the one rebudget of the
tile constraints is to use. A negative margin means that the top takes more
than its share in that instance, although the flat path still meets.

=========  =========  ======  ======  ======  ======  ======  =====  ==========================
Group      Direction  Budget  Flat 1  Margin  Flat 3  Margin  Timed  Worst port, flat 3
=========  =========  ======  ======  ======  ======  ======  =====  ==========================
desc       input      519     486.3   +32.7   492.4   +26.6   42/65  ``u_tile_7/desc_valid``
desc       output     519     488.6   +30.4   450.4   +68.6   3/3    ``u_tile_7/desc_ready[1]``
ld         input      519     573.0   -54.0   588.8   -69.8   66/66  ``u_tile_4/ld_data[17]``
ld         output     519     438.3   +80.7   453.1   +65.9   1/1    ``u_tile_7/ld_ready``
dr         input      519     487.4   +31.6   507.9   +11.1   1/1    ``u_tile_7/dr_ready``
dr         output     519     520.0   -1.0    518.0   +1.0    66/66  ``u_tile_0/dr_valid``
rst_n/sts  input      519     152.3   +366.7  205.0   +314.0  1/1    ``u_tile_6/rst_n``
rst_n/sts  output     519     459.9   +59.1   375.2   +143.8  2/2    ``u_tile_7/sts_idle``
scan       input      519     679.9   -160.9  629.9   -110.9  2/4    ``u_tile_4/scan_in[0]``
scan       output     519     476.1   +42.9   522.8   -3.8    2/2    ``u_tile_5/scan_out[1]``
=========  =========  ======  ======  ======  ======  ======  =====  ==========================

The 23 unread descriptor bits have no cell behind them, and ``scan_en`` and
``scan_mode`` are held by case analysis in the func mode, so they are not
timed there. The scan inputs come from the top's lockup latches, which pass
their data half a cycle late by design, so their func figure says nothing
about shift, where every group but ``scan_en`` meets its 4000 ps budget by
more than 3 ns. ``scan_en`` fans out to every scan flop and clock gate of the
tile, and its shift figure (5281.6 ps in flat 3) exceeds the placeholder
budget of the tile constraints, although the flat shift paths meet.

2.1 Development run
-------------------

Before the cluster was routed, the check was brought up on a snapshot of the
routed tile of run 23 and of the placed cluster of run H, with
``FLAT_TOP_SPEF=none``. The placed cluster had no clock tree, so ``clk``
drove 972 pins at the top with a slew of about 2.2 ns, and the run ended
``FLAT FAIL (9 limits, 0 errors)`` on setup, hold, insertion and skew. It
served the fault runs below.

3 Fault runs
============

The check was seen to fail on each bad input in the table below, from the same
development inputs. Every run ended with ``FLAT FAIL`` and make stopped with
an error.

============================================ ================================================================
Input                                        Report
============================================ ================================================================
Tile SPEF path that does not exist           ``FLAT-ERROR: missing input .../kmte_tile.spef`` in all sessions
Tile SPEF given as the top's SPEF            ``... is not a parasitics file of kmte_cluster``
Top SPEF with half of its nets removed       ``10950 unannotated drivers in top (at most 10)``
``FLAT_INSERTION_LIMIT=2000``                ``insertion delay 2054.8 ps ... (at most 2000)``
============================================ ================================================================

The half SPEF was cut from the placement estimate of the top. The SPEF that
``estimate_parasitics -spef_file`` wrote for the placed cluster gave a 2.3 fF
wire as 2.3e6 pF, and the timer refused it, so its capacitances were scaled
back and its resistances set to one value, which serves the annotation count
only. With
the full rewritten file every net crossing a tile boundary was annotated on
both sides (no driver left partly annotated). With ``FLAT_INSERTION_LIMIT=2100``
the insertion line was not reported. Before the design check on the SPEF
header was added, the tile SPEF read as the top's left 1130 top drivers without
parasitics, which the count caught.

4 Limits
========

The port figures are taken at the first and last cells of each port, so the
tile's wire between the pin and that cell is counted on both sides alike.
Hold budgets (the ``-min`` delays) are not tabulated. Lockup latches are not
counted as clock sinks. In the flat session the cluster constraints take their
reference register from every register of the cluster, which here is a tile
register, whereas the cluster's own timing with the tile views counts only
top registers.
