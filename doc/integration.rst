.. ============================================================================
.. integration.rst : chip integration notes for the cluster
.. ============================================================================

===================================
Kanab-MTE cluster integration notes
===================================

1 Design
========

The cluster (``kmte_cluster``) is a hard block of 555.984 um by 297.0 um in
ASAP7 with one clock, ``clk``, at 943 ps. It contains eight instances of one
hardened tile (``kmte_tile``, 128.52 um square) in two rows of four, and the
top logic in a spine between the rows. The chip meets it at the west edge,
where the network port, reset, status, scan and clock pins are, and at the
M9 supply mesh.

The geometry in these notes is that of flow/common/geometry.mk and the two
level configurations (flow/kmte_tile/config.mk, flow/kmte_cluster/config.mk).
The measured figures come from the routed runs of the delivered build, tile
run 35 and cluster run C5, timed flat by that build's own check (runs/runs.rst,
runs/rtl_repair.rst).
Figures that rest on the memories' abstract, typical-only views are
estimates (section 10).

2 Floorplan
===========

2.1 Outline
-----------

The outlines of both levels are given in the table below.

======================  ==============================================================
Item                    Size
======================  ==============================================================
Cluster die             555.984 x 297.0 um, 165,127 um2
Cluster core            x = 1.08 to 554.904 um, full height
Tile outline            128.52 x 128.52 um
Tile core               124.2 um square at (2.16, 2.16), 2300 sites by 460 rows
Tile pitch              138.672 um, which leaves 10.152 um channels
West strip              10.368 um from the die edge to the first tile column
East margin             1.08 um from the last tile column to the die edge
Spine                   39.96 um, from y = 128.52 um to y = 168.48 um
======================  ==============================================================

2.2 Tile placement
------------------

Tile t sits in column t mod 4 from the west. Tiles 0 to 3 form the south row
in orientation R0, and tiles 4 to 7 form the north row, flipped about the
horizontal axis (MX), so that each tile faces the spine with its pin edge. The
flip keeps x, so the pins and supply shapes of both rows stand at the same x.
Origins lie on a 0.432 um grid in x and a 2.16 um grid in y, where the tile
pins and rows fall on the top's tracks and rows in both orientations.

The placement that flow/kmte_cluster/macros.tcl makes is given in the table
below, as the lower left corner of each instance.

==========  =====  ===========  =========  =========  ============
Instance    Row    Orientation  x (um)     y (um)     Pin edge y
==========  =====  ===========  =========  =========  ============
u_tile_0    south  R0            10.368      0.0      128.52
u_tile_1    south  R0           149.040      0.0      128.52
u_tile_2    south  R0           287.712      0.0      128.52
u_tile_3    south  R0           426.384      0.0      128.52
u_tile_4    north  MX            10.368    168.48     168.48
u_tile_5    north  MX           149.040    168.48     168.48
u_tile_6    north  MX           287.712    168.48     168.48
u_tile_7    north  MX           426.384    168.48     168.48
==========  =====  ===========  =========  =========  ============

The tiles are placed FIRM, and the top grid keeps a halo of 0.5 um around
each of them (flow/kmte_cluster/pdn.tcl).

2.3 Top logic
-------------

The top's cells are placed in the spine by group. Synthesis keeps each
station as a module of its own, and placement regions hold the two stations
of each tile column under that column and the other top units at the west
end, beside the network pins (doc/spec.rst section 6.4). The regions steer
global placement only and are released after it. The paths between the
stations and the tiles are held to the tile port budgets during layout
(section 5.3).

3 Pins
======

At both levels every signal port meets a buffer or an inverter on its net,
which repair keeps (flow/common/place_repair.tcl). ``clk`` has no port buffer
and feeds the clock tree directly.

3.1 Cluster pins
----------------

Every signal pin of the cluster is on the west edge. ``clk`` is on M4, 1.0 um
above the southwest corner. The other 545 pins lie within the spine's height,
from y = 129.02 um to y = 167.98 um, on M4 and M6 at least one track apart
(flow/kmte_cluster/pins.tcl). Their order is left to the pin placer, so their
positions are read from the cluster layout (GDS or DEF). The ports themselves
are given in doc/interface.rst, section 2.

The port delays of the cluster constraints are given in the table below. Each
is a ``-max`` delay with a ``-min`` of 0, counted from the clock at a cluster
register near the mean clock arrival (section 5.1). Inputs are driven by
BUFx2_ASAP7_75t_R and ``clk`` by BUFx4_ASAP7_75t_R.

==================================================  =====  =========  ========  =====
Ports                                               Mode   Direction  Delay     Load
==================================================  =====  =========  ========  =====
in_valid, in_last, in_data, out_ready, out_credit   func   input      380 ps
in_ready, in_credit, out_valid, out_last, out_data  func   output     380 ps    4 fF
status_idle, status_error, status_code              func   output     470 ps    10 fF
rst_n, scan_in                                      func   input      377.2 ps
scan_out                                            func   output     377.2 ps  10 fF
scan_en, scan_in                                    shift  input      4000 ps
scan_out                                            shift  output     4000 ps   10 fF
Functional ports, held by the tester                shift  both       4000 ps   10 fF
==================================================  =====  =========  ========  =====

``scan_en`` and ``scan_mode`` are held at 0 in the func mode, and
``scan_mode`` at 1 in the shift mode.

3.2 Tile pins
-------------

All tile pins are on the pin edge, which is the north edge in tile
coordinates and faces the spine in both rows. Signal pins are on M5 at the
edge. ``clk`` is placed in the middle of the edge, with 2.0 um kept free on
each side of it and 3.0 um at each corner. The other groups follow each other
from west to east in the order of the table below, each bus least significant
bit first. Each group gets a stretch of the edge in proportion to its pin
count (flow/kmte_tile/pins.tcl), and the pin placer puts its pins on M5 tracks
inside it. In tile run 35 the pins of each group were packed at the 0.096 um
track pitch, and the last column gives the centres of the first and last pin
of each group. The positions can change from run to run, so they are read from
the tile LEF.

==========  =====================================  =====  ==================  ==================
Group       Pins, west to east                     Count  Stretch (um)        Run 35 (um)
==========  =====================================  =====  ==================  ==================
Reset       rst_n                                  1        3.000 to   3.436    3.372
Descriptor  desc_valid, desc_data, desc_ready      68       3.436 to  33.066   26.604 to  33.036
Load        ld_valid, ld_first, ld_data, ld_ready  67      33.066 to  62.260   55.884 to  62.220
Clock       clk                                    1       64.260              64.284
Drain       dr_valid, dr_last, dr_data, dr_ready   67      66.260 to 119.199   66.348 to  72.684
Status      sts_idle, sts_error                    2      119.199 to 120.779  119.244 to 119.340
Scan        scan_en, scan_mode, scan_in, scan_out  6      120.779 to 125.520  121.644 to 122.124
==========  =====================================  =====  ==================  ==================

In the cluster, the pins of the south row stand at y = 128.52 um and those of
the north row at y = 168.48 um, at the tile's origin x plus the position
above. The tile ports are given in doc/interface.rst, section 6.

4 Clock
=======

4.1 Entry and distribution
--------------------------

The clock enters at ``clk`` in the southwest corner. Both constraint sets
assume that the chip drives it through BUFx4_ASAP7_75t_R or stronger. The
cluster's tree runs north in the west strip to the spine and east along the
spine, built of SLVT buffers from BUFx2 to BUFx16f with a BUFx16f root. Its
sinks are the spine's registers and the eight tile ``clk`` pins. Each tile
view carries the insertion delay of the tile (section 4.2), so the tree
reaches each tile pin that much earlier than the spine's registers.

The latest clock arrival at the flop and memory clock pins, counted from the
cluster ``clk`` pin, is given in the table below for the slow corner (flat
timing of cluster run C5 with tile run 35 in all eight instances,
runs/rtl_repair.rst).

==========  ======  ==============  ============
Sinks       Count   Earliest (ps)   Latest (ps)
==========  ======  ==============  ============
Top flops    8,878  413.9           446.5
Tile flops  67,720  423.8           456.7
Memories        96  422.6           460.2
==========  ======  ==============  ============

The latest arrival is 460.2 ps at SS and 316.3 ps at FF, against the limit of
595 ps. The spread of the latest arrivals is 46.4 ps at SS and 42.7 ps at FF,
against 100 ps. For the chip's clock tree the cluster ``clk`` pin is one sink,
with 413.9 ps to 460.2 ps of latency behind it at SS.

4.2 Tile insertion delay
------------------------

The tile views give the insertion delay from the tile's ``clk`` pin to its
registers and memories as ``min_clock_tree_path`` and ``max_clock_tree_path``.
The rising-edge values at a clock transition of 20 ps at the pin are given in
the table below, from the views of tile run 35 (``make tile-abstract``). From
0 ps to 40 ps of transition they grow by about 7 ps at SS.

=========  ==================  ==========  =========
Corner     Conditions          Early (ps)  Late (ps)
=========  ==================  ==========  =========
slow       SS, 0.63 V, 100 C   142.3       176.8
fast       FF, 0.77 V, 0 C      89.0       116.5
typical    TT, 0.70 V, 25 C    108.2       137.4
=========  ==================  ==========  =========

The tile tree is built with a skew bound of 40 ps, which leaves 60 ps of the
cluster's 100 ps to the top (runs/tile_route.rst).

5 Tile port budgets
===================

5.1 Budgets
-----------

One tile constraint set (constraints/kmte_tile.sdc for the func mode,
constraints/kmte_tile.shift.sdc for shift) holds for all eight placed tiles.
Every functional input is registered at the tile pin and every output leaves a
flop, so each port is one register-to-register path to a station register in
the spine. Each port carries a budget, the share of the period that the top
takes on that path. An input budget is the latest (``-max``) and earliest
(``-min``) arrival at the pin, and an output budget is the time that the top
needs after the pin before its register captures (``-max``) or may change
(``-min``). Inputs are driven by BUFx2_ASAP7_75t_R and outputs load 10 fF.

The delays count from the clock at one tile register that the procedure
``at_mean_arrival`` picks nearest the mean clock arrival, not from the ``clk``
pin, because the top's tree reaches that register and the station registers
at about the same time. The procedure comes from the sign-off command's SDC
library, which the constraint sets source, so a timing session that reads
them needs that library. The hand-off constraints name the register instead,
one file for each corner (section 11.2).

The budgets were set once from flat timing of the cluster through its routed
tiles on the 54% outline (flat 4). Each ``-max`` budget is the group's worst
figure over the eight instances at SS plus 60 ps, and each ``-min`` budget is
its worst hold figure at SS or FF less 25 ps, both rounded outwards to 5 ps.
No budget gives the top less than its planned share, so a
``-max`` never falls below 519 ps (55% of the period) in the func mode or
4000 ps (40%) in shift, and a ``-min`` never rises above 0 (doc/spec.rst,
section 5.1). The budgets are given in the table below, in ps.

========================================== ========= ======== ======== ========= =========
Ports                                      Direction func max func min shift max shift min
========================================== ========= ======== ======== ========= =========
``desc_valid``, ``desc_data``              input     519      0        4000      0
``desc_ready``                             output    525      0        4000      0
``ld_valid``, ``ld_first``, ``ld_data``    input     630      0        4000      0
``ld_ready``                               output    520      -5       4000      -5
``dr_ready``                               input     519      0        4000      0
``dr_valid``, ``dr_last``, ``dr_data``     output    540      -25      4000      -25
``rst_n``                                  input     519      0        4000      0
``sts_idle``, ``sts_error``                output    519      -10      4000      -10
``scan_in``                                input     700      0        5140      0
``scan_out``                               output    615      0        5145      0
``scan_en``                                input     held     held     5345      0
========================================== ========= ======== ======== ========= =========

``scan_en`` and ``scan_mode`` are held at 0 by case analysis in the func mode,
where they keep the scan inputs' budget so that no port is unconstrained, and
``scan_mode`` is held at 1 in shift. The scan data reach the tile through the
top's lockup latches, which pass them half a period after the edge, so the
shift budgets of the scan ports lie above half of the 10 ns period.

5.2 Before and after the rebudget
---------------------------------

The flat figure of a port is the ``-max`` or ``-min`` delay that gives the
port's first or last cell in the tile the arrival or required time that it has
in the flat cluster (runs/flat_timing.rst, section 1). The table below gives,
for each port group, the budget and the worst flat figure before the rebudget
(flat 4, first constraints) and after it (flat 13), in ps, with the instance
of the worst figure after. Setup is at SS, hold the worse of SS and FF. A
margin is the budget less the figure for setup and the figure less the budget
for hold.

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

Flat 13 meets setup at SS with a worst slack of 0 ps, at a lockup latch behind
``scan_in`` that borrows the time it needs, and hold with +31.6 ps at SS and
+16.4 ps at FF, in both modes, and every port group holds its budget in all
eight instances. The least margin is 3.0 ps, at ``u_tile_7/scan_in[0]`` in
the func mode, where scan data are not used; the same pin keeps 71.4 ps in
shift. The two misses of flat 12 (``scan_en`` in shift -67.1 ps, one scan
output's hold -8.1 ps) were mended in the cluster flow (section 5.3). The 23
unread descriptor bits have no cell behind them and are not timed.

5.3 Budgets in the cluster flow
-------------------------------

From the clock tree on, the cluster's layout flow reads
constraints/kmte_cluster.flow.sdc, which adds the tile budgets to the cluster
constraints. It takes the budget lines of constraints/kmte_tile.sdc and makes
each tile pin the end (inputs) or start (outputs) of a path of its own, timed
without clock latency. The limits are given in the table below.

=====================================  ===========================================================
Paths                                  Limits
=====================================  ===========================================================
From the top to a tile input           ``-max`` budget less 30 ps, ``-min`` budget plus 10 ps
From a tile output into the top        ``-max`` budget less 30 ps, ``-min`` budget plus 10 ps
Lockup latch to a tile ``scan_in``     ``-max`` budget less 30 ps less half a period
Tile ``scan_out`` to a lockup latch    ``-max`` budget less 30 ps less half a period, ``-min`` budget plus 10 ps
Cluster ``scan_en`` to a tile          shift budget less the cluster's shift input delay less 30 ps, at least 10 ps
=====================================  ===========================================================

The 30 ps leave room for the skew between the top's registers and the tile's
reference register. The tile's own check at an input pin is switched off in
the flow, because the budget takes its place. The scan paths count from the
latches' open edge, half a period after the budgets' edge, and a scan output
that feeds the same tile's next chain (``scan_out[0]`` to ``scan_in[1]``)
keeps its own check. ``scan_en`` is held by case analysis until the clock
tree is built and freed after it, and the eight tile ``scan_en`` pins then get
a buffer and net of their own behind the port buffer, held to their shift
budget (flow/kmte_cluster/scan_en.tcl). ``scan_mode`` gets no budget in the
flow.
The sign-off command, flat timing and the hand-off views use
constraints/kmte_cluster.sdc without these lines.

6 Reset
=======

``rst_n`` resets the whole cluster, which has one clock domain. It is
asserted asynchronously and released through a two-flop synchronizer, and a
pipeline of equal depth takes the released reset to the eight tiles and to
the top logic, so all of them leave reset on the same cycle. The tile
``rst_n`` pins are synchronous and are driven only by that pipeline. While
``scan_mode`` is high the synchronized reset is held released, so ``rst_n``
has no effect during test.

What the router sees around a reset is given in the table below
(doc/interface.rst, sections 2.1 to 2.3).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Cluster
     - Router and program
   * - ``rst_n`` falls
     - ``in_ready``, ``in_credit`` and ``out_valid`` are low from the first
       clock edge after it until the synchronized reset ends. Every queue,
       buffer and counter is cleared.
     - Takes a low ``in_ready`` as a reset of the cluster, drops the ingress
       credits it holds and abandons the packets it was sending and receiving.
   * - Reset ends
     - ``in_ready`` rises and stays high. The cluster returns 8 ingress
       credits, one per cycle, then one for every beat that leaves its packet
       buffer. The egress credit counter starts at 0.
     - Grants its egress credits again.
   * - First cycle after reset
     - Takes a beat in the first cycle in which ``in_ready`` is high and the
       router holds a returned credit. Raises ``out_valid`` only after an
       egress credit has arrived.
     - Starts with a new packet.
   * - Contents
     - Streaming and stationary buffers keep their contents, which are
       undefined to a program. Every output sum reads as 0 until it is
       accumulated, and ``status_error`` and ``status_code`` are cleared.
     - A program loads the buffers again before it reads them.

No port takes a transfer while the logic behind it is in reset, because
``in_ready`` is low for the whole reset and ``out_valid`` waits for a credit
granted after it.

7 Scan
======

Each tile has two scan chains and the cluster has eight. Cluster chain n
enters at ``scan_in[n]``, passes a lockup latch into ``u_tile_n``, runs
through tile chain 0 and tile chain 1, leaves through a second lockup latch
and then runs through its share of the spine's scan flops to a buffer beside
``scan_out[n]`` (flow/kmte_cluster/scan_stitch.tcl). Once the clock tree is
built, the spine flops of each chain are ordered leaf by leaf from east to
west, so that most links join flops of one clock leaf
(flow/kmte_cluster/scan_leaves.tcl). The latches
(DLLx1_ASAP7_75t_L, named ``scan_lockup_in_n`` and ``scan_lockup_out_n``) sit
beside the tile pins and are open while the clock is low, so the tile's later
clock cannot take a bit that the top is still holding. Shift runs at 100 MHz
with ``scan_en`` and ``scan_mode`` high.

Every scan flop is an SDFH whose QN output drives the next SI, so each flop
inverts and a chain of odd length inverts its stream. The latches do not
invert. Inside the tile each chain takes one half of the scan flops sorted from
west to east, and snakes down and up through eight columns, so it starts and
ends at the pin edge (flow/common/scan_stitch.tcl). The order follows
placement and changes from run to run, so it is read from the hand-off
netlists. No scan DEF is written.

The chains are given in the table below (``make scan-shift`` on tile run 35
and cluster run C5, runs/scan_shift.rst and runs/rtl_repair.rst). All ten chains flushed with their traced length and
polarity.

=========  ==========  ===========  ==========  =========
Level      Chains      Spine flops  Length      Inverting
=========  ==========  ===========  ==========  =========
tile       0                        4,233       yes
tile       1                        4,232       no
cluster    0 to 3      1,110        9,575       yes
cluster    4 to 7      1,109        9,574       no
=========  ==========  ===========  ==========  =========

A full load therefore takes 9,575 shift cycles (95.75 us at 100 MHz). The
reset synchronizer's two flops are not scan flops.

8 Power
=======

8.1 Supply pins and straps
--------------------------

The tile brings VDD and VSS on its horizontal M6 straps. Each strap is cut
into shapes centred on the parent's M7 straps of its net
(flow/kmte_tile/pin_segments.tcl), so that the current of each shape enters at
a via in the cluster's drop analysis. The tile therefore expects the M7 straps
of its parent at fixed places relative to its west edge, as the table
below gives (flow/common/geometry.mk).

=========================  ========================================================
Item                       Value
=========================  ========================================================
Tile supply pins           VDD and VSS on M6, 0.288 um wide, one pair every 5.4 um
Parent straps              M7, vertical, 0.544 um wide
Strap pitch                10.667 um, one VSS and one VDD strap in each
First VSS strap            centre 5.0 um east of the tile's west edge
VDD strap                  centre 1.024 um east of each VSS strap
Pin shapes                 one per crossing, 276 per net in tile run 35
Vias M6 to M7              arrays with a 78 nm cut pitch
=========================  ========================================================

In the cluster the first VSS strap has its centre at x = 4.701 um, 3.621 um
from the core's west edge (flow/kmte_cluster/pdn.tcl), and the straps repeat
every 10.667 um across the die. Thirteen pitches make 138.671 um, 1 nm short of
the tile pitch, so the straps stand 1, 2 and 3 nm from the shapes of the tiles
in columns 1, 2 and 3. A parent that places the tile at other x positions must
keep its M7 straps at these places relative to each tile, or the tile must be
built again with the ``KMTE_SUPPLY_*`` settings of geometry.mk.

The top grid also has M1 and M2 followpins in the spine and channels, M8
(horizontal) and M9 (vertical) straps 1.6 um wide every 12.5 um for each net,
and its supply pins on M9. In the spine each M2 rail is joined to the M7
straps at every second strap of its net, staggered from strap to strap, so
that the spine's east-west wires find tracks on M4 and M6
(flow/kmte_cluster/spine_stacks.tcl). Rails that the tiles' halo cuts short
keep all their stacks. Each spine rail is therefore fed every 21.3 um.

8.2 Bumps and the drop split
----------------------------

The static drop limit of 3% is shared between the levels, because their drops
add. The tile has 0.5% (3.5 mV at 0.7 V) and the top grid 2.5% (17.5 mV), as
signoff/kmte_tile.limits.toml and signoff/kmte_cluster.limits.toml set them
(doc/spec.rst, section 7). The cluster's drop analysis feeds the grid from an
assumed bump array, which scripts/bump_sources.tcl turns into the feed points
of signoff/kmte_cluster.bumps.toml (``make bump-sources``). The assumption is
given in the table below. A chip bump map that is coarser, or aligned
otherwise, voids the drop figures until the cluster is analysed again with
feed points from that map.

=========================  ===============================================================
Item                       Assumption
=========================  ===============================================================
Pads                       16 um square, on M9
Pitch                      50 um for each rail, in both directions
VSS pads                   25 um from the VDD pads in x and in y
Alignment                  first VDD column on the first VDD M9 strap, first row at 25 um
Feed points                on each M9 strap of the pad's net under the pad, 2 um apart
Committed feed points      66 VDD pads (528 points) and 55 VSS pads (440 points)
=========================  ===============================================================

The committed points were taken from the floorplan of cluster run L. The top
grid and the core's west edge have not moved since, so the M9 straps stand at
the same places on the current die (the first VDD strap at x = 9.28 um), and
the array places the same 66 VDD and 55 VSS pads on 555.984 um by 297.0 um.

The drops measured by the sign-off command in the delivered build, on the
sustained workload's activity at the typical corner, are given in the table
below. The cluster's analysis counts each tile at the power of the tile's
sign-off run, fed at its pin shapes.

=========  ======  =========  =========  =========================================
Level      Share   VDD        VSS        Run
=========  ======  =========  =========  =========================================
Tile       0.5%    0.39%      0.39%      tile run 35, runs/rtl_repair.rst
Top        2.5%    1.61%      1.27%      cluster run C5, runs/rtl_repair.rst
Sum        3%      2.00%      1.66%
=========  ======  =========  =========  =========================================

The power behind them is 78.9 mW a tile, of which 63.4 mW are memories, and
637.3 mW for the cluster, 6.2 mW of it in the top (same runs).

9 Routing layers
================

The layers that each level uses, and those that it leaves to its parent, are
given in the table below (flow/kmte_tile/config.mk,
flow/kmte_cluster/config.mk, the pdn.tcl of each level).

=========  ==========  ==========  ===========================  ======================  ==============
Level      Signals     Clock       Power                        Pins                    Left free
=========  ==========  ==========  ===========================  ======================  ==============
Tile       M2 to M6    M4 to M6    M1, M2 rails, M5, M6 straps  M5 signals, M6 supply   M7 and above
Cluster    M2 to M7    M4 to M7    M1, M2 rails, M7, M8, M9     M4, M6 signals, M9      none to M9
=========  ==========  ==========  ===========================  ======================  ==============

The tile abstract blocks M1 to M6 over the whole outline, so the top crosses a
tile only on M7, between its straps, and all east-west buses of the top run
in the spine on M2, M4 and M6. Chip wiring over the cluster is not planned,
because its M8 and M9 carry the supply mesh to the bumps.

10 Estimates
============

The kit's memories (fakeram7_256x32 and fakeregfile_128x64) have an abstract
LEF and a typical Liberty view only, and no layout. The figures in the table
below rest on those views and are estimates.

===================================  ==============================================================
Figure                               Reason
===================================  ==============================================================
Memory paths at SS and FF            The typical view, derated by 10% each way in the tile constraints
Tile insertion delay (section 4.2)   Memory clock pin loads from the typical view
Power, 79.0 mW a tile, 638.5 mW      The specification's 3 and 4 mW a memory on top of the view's power
Static drop (section 8.2)            That power, and the memories' abstract supply pins
DRC and LVS inside the memories      The GDS holds the memories as empty cells
===================================  ==============================================================

11 Hand-off views
=================

Both levels end their layout with a scripted ECO round on the routed database
(flow/common/eco.tcl). When the extracted database has negative setup, hold
below 10 ps, or a slew or capacitance violation, it repairs them, places the
changed cells and routes their nets again, and the final views are written
after it.

11.1 Views
----------

``make handoff`` builds the views below from the routed databases into
build/handoff (``HANDOFF_DIR``), after ``tile-final``, ``tile-abstract`` and
``cluster-final``. MANIFEST.txt beside them gives the size and SHA-256 of each
file and the commit (``git describe --always --dirty``). The target fails when
any view is missing or empty, or when a constraint file fails its check
(section 11.2). The inputs can be pointed at another build with
``HANDOFF_TILE_DIR``, ``HANDOFF_CLUSTER_DIR`` and ``HANDOFF_TILE_VIEWS``.

=============================================  ===============================================================
File                                           Content
=============================================  ===============================================================
kmte_cluster.gds                               Cluster layout, with the tile layout merged in
kmte_tile.gds                                  Tile layout
kmte_tile.lef                                  Tile abstract
kmte_tile_slow.lib, kmte_tile_fast.lib         Tile timing views at SS and FF
kmte_tile_typical.lib                          Tile timing view at TT
kmte_cluster.v, kmte_tile.v                    Routed netlists with the scan ports, without taps, fill and decaps
kmte_cluster.spef, kmte_tile.spef              Extracted parasitics
kmte_cluster.CORNER.sdc                        Cluster constraints, func mode, one file for each corner
kmte_cluster.shift.CORNER.sdc                  Cluster constraints, shift mode, one file for each corner
kmte_tile.CORNER.sdc                           Tile constraints, func mode, one file for each corner
kmte_tile.shift.CORNER.sdc                     Tile constraints, shift mode, one file for each corner
=============================================  ===============================================================

CORNER is ``slow``, ``fast`` or ``typical``, the corners of the tile's
Liberty views.

The kit's extraction rules have one corner, so each level has one SPEF, which
serves the slow, fast and typical timing alike. The cluster netlist
instantiates ``kmte_tile``, which the tile netlist defines. The layout
constraints of section 5.3 are not handed off.

11.2 Constraints
----------------

The port budgets of both levels count from the clock at the register that
``at_mean_arrival`` picks, the one nearest the mean clock arrival of the
routed tree (section 5.1). That register is not the same at every corner, so
the hand-off constraints are written for each level, mode and corner
(``make handoff-sdc``). A timing session of the project's constraint file
reads the routed netlist of the level, its SPEF and the corner's Liberty
files, with the tile as its Liberty view in the cluster, and takes the
register that the procedure returns. scripts/handoff_sdc.tcl then writes the
constraint file again with that register named in each port delay
(``-reference_pin``), with ``set_propagated_clock`` where the library was
sourced, and with a header that gives the constraint file, the database and
the corner. Nothing else in the file changes. A plain timing session with the
netlist, the SPEF and the corner's Liberty files reads it alone.

``make handoff-sdc-check`` reads each hand-off file in such a session, one
corner a session (scripts/handoff_timing.tcl), and fails unless it gives the
figures below exactly as the project's constraint file gives them in the
session above.

* the reference register of every port delay
* the worst setup and hold slack, to 0.001 ps
* the number of unconstrained endpoints
* the constraints as the session writes them back

A missing file, a line that the session rejects, or a file that still loads
the sign-off library fails the check as well. The check takes the files as
they stand, so it is run after ``make handoff-sdc`` and not in the same make
command. Both targets take one thread a session and are run with
``make -j 4``. The registers and slack of the
release build are given in runs/handoff_sdc.rst.

