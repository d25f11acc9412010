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
(in flat 3 ``u_nest.g_row[0].g_col[2].u_pe.active[0][6]$_DFF_P_/CLK``; each
build has its own). An input delay starts from that register's late clock
arrival (278.2 ps on the tile alone at SS in flat 3) and an output delay from
its early arrival (233.4 ps). A figure taken
against the tile's ``clk`` pin would therefore be off by about 250 ps. The
flat figure of a port is the ``-max`` delay that, on the tile constraints,
gives the first cell behind an input (or the last cell before an output) the
arrival (or required time) that the same cell has in the flat cluster, both
counted from that register in the same instance. The session times the tile
alone on its constraints first to obtain both sides, and the table checks that
every budget line of the written constraints names that register.

The ``-min`` side is taken the same way. An input's hold figure is the
``-min`` delay that gives its first cell the earliest arrival it has flat,
counted from the reference register's early clock arrival, and an output's is
the ``-min`` delay that gives its last cell the earliest time it may change,
counted from the late arrival. Since the rebudget each session times the tile
alone in its own corner and mode, and a negative setup margin at SS or a
negative hold margin at SS or FF fails the run, as the port table is then not
met in that context.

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
Setup margin of every port group at SS                 at least 0
Hold margin of every port group at SS and FF           at least 0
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

2.2 Rebudget on the 54% outline
-------------------------------

Flat 4 timed cluster run M with tile run 28, both on the 54% outline and still
on the first tile constraints (every port 519 ps and 0 ps). Its table, with
the ``-min`` side added, gave the one rebudget (doc/spec.rst 5.1): each group's
worst figure plus 60 ps for ``-max``, and its worst hold figure at SS or FF
less 25 ps for ``-min``. The runs that followed are listed in the table below.

========  ==========  ===========  ==================================================  ====================
Run       Tile run    Cluster run  Change                                              Result
========  ==========  ===========  ==================================================  ====================
flat 4    28          M            first constraints, 54% outline                      ld, scan over budget
flat 5    29          N            rebudgeted tile, cluster placed at density 0.32     4 groups over budget
flat 6    30          P            cluster flow held to the budgets, all pins          scan over budget,
                                                                                       setup -111.4 ps
flat 7    31          R            scan budgets counted from the latches' open edge    scan inputs -17.5 ps
flat 8    32          S            clock port left without a port buffer               scan_en -10.2 ps
flat 9    32          T            two delay buffers before every tile's ``scan_en``   scan_en -34.6 ps
flat 10   32          U            the same before the two west tiles only             scan_en -108.2 ps
flat 11   32          V            ``scan_en`` tree held to its shift budget            shift hold fails
flat 12   33          W            budgets kept within the planned port shares         scan_en -67.1 ps,
                                                                                       scan out hold -8.1 ps
flat 13   33          X            ``scan_en`` of the tiles on a net of its own,       FLAT PASS, every
                                   latched scan outputs held to their ``-min``         margin positive
========  ==========  ===========  ==================================================  ====================

Flat 5 showed that the top does not keep to a budget by itself. The cluster
flow times the whole path through the tiles' views, and after its placement
was spread (runs/cluster_congestion.rst) the wires from the stations to far
tiles grew, so the descriptor inputs came 64.1 ps and the drain outputs 34.4
ps over budget although every flat path met. From run P on, the cluster flow
reads constraints/kmte_cluster.flow.sdc, which makes each tile pin the end or
start of a path of its own, timed without clock latency against the tile's
budget less 30 ps. The paths between the lockup latches and the tile scan
pins are counted from the latches' open edge, half a period after the
budgets' edge (run R on), and a scan output that feeds the same tile's next
chain keeps its own check. ``scan_en`` is held by case analysis in the
functional mode, so its tree is not timed in the flow. Delay buffers before
the near tiles (T, U) and a flow constraint on the tree (V) each moved another
``scan_en`` figure over its budget or broke shift hold, and were taken out
again.

The sign-off check of the constraints then refused the budgets of tile run
32: the sign-off configuration gives the top at least 55% of the period (519 ps) at
every tile port in the func mode and 40% (4000 ps) in shift, with an earliest
arrival of at most 0, and the first rebudget had cut the budgets of the
descriptor inputs, ``dr_ready``, ``rst_n`` and the status outputs below that
share and raised some ``-min`` budgets above 0. The rebudget therefore takes
the larger of its figure and the share, and the smaller of its hold figure and
0 (doc/spec.rst 5.1), which only gives the top more room than the first
step.

Flat 12 timed cluster run W with tile run 33 on this set. It ended ``FLAT
FAIL`` on two port margins while every flat path met: ``scan_en`` reached
``u_tile_0`` in shift at 5412.1 ps against its 5345 ps budget (-67.1 ps), and
``scan_out[1]`` of ``u_tile_0`` could change 8.1 ps earlier than its ``-min``
budget of 0 allows at SS. The causes, read on the routed database of run W,
were these:

- ``scan_en`` was one net to every scan flop of the top and the eight tile
  pins. The layout flow holds it by case analysis until the tree is built and
  then left its setup out, so repair buffered it for slew alone, and the tile
  pins sat at the far ends of the chains: 24 buffers and 1,400 ps from the
  port to ``u_tile_0`` at SS. Delay buffers (T, U) and a flow limit on the
  shared tree (V) moved the figure without holding it. In run V the tiles'
  ``-min`` budget for ``scan_en`` was still 290 ps, and flat 11 gives a hold
  figure of 1180.2 ps and a setup figure of 6144.6 ps there, so the
  ``-min`` side padded the same chains.
- The flow's ``-max`` limit from a latched scan output starts the path at the
  tile pin and cuts every other path from it, so no hold check reached the
  lockup latch behind ``scan_out[1]`` and hold repair never saw it.

Run X mends both in the cluster flow (flow/kmte_cluster/scan_en.tcl,
constraints/kmte_cluster.flow.sdc). After the tree, the eight tile pins get a
buffer and net of their own behind the port buffer, with a limit of the tile
shift budget less the cluster's shift input delay and the 30 ps guard (1315
ps from the port), and at least 10 ps; the other ``scan_en`` paths get a setup
limit of three quarters of what the shift period leaves in place of the
flow's false path. The latched scan outputs get the same ``-min`` limit as
every other tile output. The tile is unchanged: its databases with the new
flow scripts are bit-identical to run 33's.

Flat 13 timed cluster run X with tile run 33 and ended ``FLAT PASS``: setup 0
at SS (the worst end is again a lockup latch behind ``scan_in``, which
borrows), hold +31.6 ps at SS and +16.4 ps at FF in both modes (both inside
``u_tile_1``), insertion 460.2 ps and a spread of 58.5 ps, with every port
margin positive. The table below gives, for each port group, the budget and
the worst flat figure before the rebudget (flat 4, first constraints) and
after it (flat 13), in ps, with the instance of the worst figure after. Setup
is at SS, hold the worse of SS and FF. A margin is the budget less the figure
for setup and the figure less the budget for hold.

=========== ====== ====== ===== ======= ======= ===== ======= ======= ========= ===== ====== ====== ==== ====== ====== =========
Group       Dir    Mode   Max   Flat 4  Margin  Max   Flat 13 Margin  Worst     Min   Flat 4 Margin Min  Flat13 Margin Worst
=========== ====== ====== ===== ======= ======= ===== ======= ======= ========= ===== ====== ====== ==== ====== ====== =========
desc        in     func   519   395.1   123.9   519   382.2   136.8   u_tile_0  0     26.6   26.6   0    21.5   21.5   u_tile_7 FF
desc        out    func   519   460.7   58.3    525   350.6   174.4   u_tile_4  0     26.7   26.7   0    109.7  109.7  u_tile_1 FF
ld          in     func   519   565.1   -46.1   630   513.9   116.1   u_tile_5  0     51.4   51.4   0    30.8   30.8   u_tile_6 FF
ld          out    func   519   457.4   61.6    520   335.2   184.8   u_tile_0  0     20.9   20.9   -5   109.1  114.1  u_tile_5 FF
dr          in     func   519   431.8   87.2    519   370.3   148.7   u_tile_4  0     63.0   63.0   0    81.5   81.5   u_tile_6 FF
dr          out    func   519   475.7   43.3    540   484.1   55.9    u_tile_3  0     2.2    2.2    -25  68.9   93.9   u_tile_1 FF
rst_n, sts  in     func   519   173.0   346.0   519   189.4   329.6   u_tile_5  0     34.1   34.1   0    26.6   26.6   u_tile_6 FF
rst_n, sts  out    func   519   407.9   111.1   519   334.4   184.6   u_tile_0  0     18.7   18.7   -10  95.3   105.3  u_tile_5 FF
scan        in     func   519   637.2   -118.2  700   697.0   3.0     u_tile_7  0     80.3   80.3   0    52.2   52.2   u_tile_3 FF
scan        out    func   519   554.6   -35.6   615   565.7   49.3    u_tile_7  0     25.9   25.9   0    27.4   27.4   u_tile_1 FF
scan        in     shift  4000  5075.6  -1075.6 5140  5068.6  71.4    u_tile_1  0     80.3   80.3   0    52.2   52.2   u_tile_3 FF
scan        out    shift  4000  5083.1  -1083.1 5145  5094.2  50.8    u_tile_7  0     25.9   25.9   0    27.4   27.4   u_tile_1 FF
scan_en     in     shift  4000  5281.2  -1281.2 5345  4866.0  479.0   u_tile_7  0     319.2  319.2  0    141.0  141.0  u_tile_0 FF
=========== ====== ====== ===== ======= ======= ===== ======= ======= ========= ===== ====== ====== ==== ====== ====== =========

The scan inputs in the func mode keep the least margin, 3.0 ps at
``u_tile_7/scan_in[0]``. Scan data reach a tile only in shift, where the same
pins keep 71.4 ps, and the func figure comes from the lockup latch, which
opens half a period late and passes data that arrives while it is open. The
cluster flow itself reports that path group 96.5 ps over its budget
(``5_4_eco_before.rpt`` of run X, ``u_tile_7/scan_in[0]``), because its limit
from the latch counts from the latch's opening edge with the 30 ps guard, so
its figure is a bound and not the flat figure.

The runs are recorded in this folder as follows: flat 13 is ``make -j 4
flat-timing`` on tile run 33 and cluster run X, and its summary and port
figures are those of the release build, which rebuilt both runs from a clean
checkout (runs/release.rst).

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
A port that feeds the same tile's next chain directly (``scan_out[0]`` to
``scan_in[1]``) counts the tile's own output timing as the top's share.
Lockup latches are not
counted as clock sinks. In the flat session the cluster constraints take their
reference register from every register of the cluster, which here is a tile
register, whereas the cluster's own timing with the tile views counts only
top registers.
