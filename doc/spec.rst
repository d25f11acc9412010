.. ============================================================================
.. spec.rst : Kanab-MTE cluster specification
.. ============================================================================

===============================
Kanab-MTE cluster specification
===============================

1 Design
========

Kanab-MTE is an INT8 matrix engine cluster for a data-center inference
accelerator, which carries 256 of them. It is built in ASAP7 for one clock of
943 ps (1.06 GHz). Eight copies of one hardened tile (level ``kmte_tile``) sit
in two rows of four around a horizontal spine that holds the common top logic
(level ``kmte_cluster``). The cluster holds 64 SRAM macros and is planned at
about 214,000 placed cells.

The top takes 256-bit packets from the network router that abuts its west
edge. It decodes configuration packets into 64-bit descriptors, broadcasts
each descriptor to all eight tiles, spreads load data to the tiles over 64-bit
ports and returns their results on a 256-bit egress port. Every tile runs the
same descriptor stream on its own data, so a layer is split across the tiles
by output rows.

The tile follows the FEATHER+ organisation and the MINISA descriptors of
"MINISA: A Minimal Instruction Set Architecture for Next-Generation
Reconfigurable Inference Accelerators" (sections III and IV), with AW = 4
columns, AH = ``ROWS`` PE rows and D = 256 rows per buffer bank. The port,
packet and descriptor formats and every ordering rule are given in
doc/interface.rst. This document gives the structure, the budgets and the
floorplan.

2 Parameters
============

The size parameter is ``ROWS`` in ``kmte_pkg``, the number of PE rows per
column and the VN size. The planned value is 4, and 3 to 5 are legal. The
derived sizes are listed in the table below, with their values at ``ROWS`` = 4.

=================== ========================= ======= ===========================================
Name                Size                      Value   Meaning
=================== ========================= ======= ===========================================
ROWS                                          4       PE rows per column, elements per VN
COLS                                          4       Columns, buffer byte lanes, output banks
BUF_DEPTH                                     256     Rows of one streaming or stationary bank
VN_SLOTS            4 x floor(256 / ROWS)     256     VNs per streaming or stationary bank (204 at ``ROWS`` = 5)
OB_SUMS                                       256     32-bit sums per output bank
OVN_SLOTS_HALF      4 x floor(128 / ROWS)     128     Output VNs per output half, four banks (100 at ``ROWS`` = 5)
IN_DEPTH                                      8       Ingress packet buffer entries
=================== ========================= ======= ===========================================

Full rate is ROWS x 4 MACs per cycle per tile (16 at ``ROWS`` = 4), 128 for
the cluster. The sustained workload must keep at least 88 MACs per cycle busy
across the cluster (section 8).

3 Tile
======

3.1 Data path
-------------

The tile is a pipeline from the buffers through the array to the output
banks. Its units are listed in the table below.

===================== ====================================== =====================================================================
Unit                  Module                                 Function
===================== ====================================== =====================================================================
Descriptor port       kmte_desc_port                         Registers the descriptor, starts its engine, drives desc_ready
Sequencer             kmte_seq, kmte_addr_gen                Layouts, mapping fill, stream walk, output addresses, holds
Load engine           kmte_load                              Writes load beats into a streaming or stationary bank
Streaming buffer      kmte_sbuf                              Two 256x32 single-port banks, ping-ponged
Stationary buffer     kmte_wbuf                              Two 256x32 single-port banks, ping-ponged
Streaming crossbar    kmte_stream_xbar                       Any byte lane to any column head, with multicast
Stationary crossbar   kmte_stat_xbar                         Any byte lane to any PE shadow set, with multicast
Array                 kmte_nest, kmte_pe                     4 columns by ROWS rows of PEs, row-output multiplexer per column
Reduction network     kmte_birrd, kmte_birrd_switch          Three registered stages of two 2x2 switches over four sums
Output banks          kmte_obank                             Four 128x64 banks, each with its accumulate pipeline
Drain engine          kmte_drain                             Runs Write descriptors, two sums per 64-bit drain beat
Wrappers              kmte_sram_sp, kmte_sram_tp,            fakeram7_256x32, fakeregfile_128x64 and the clock gate cell
                      kmte_clock_gate
===================== ====================================== =====================================================================

A streaming VN enters a column head and moves down one PE row per cycle, one
byte per cycle. Each PE multiplies the byte by the stationary byte of the same
element and accumulates. A PE is two stages deep: an 8x8 signed multiply into
a 16-bit product register, then a 20-bit accumulator that restarts at each VN.
A PE row finishes a ROWS-element dot product every ROWS cycles, and the rows
finish in successive cycles, so one row leaves the array each cycle. Each
element carries a valid tag, so a cycle without a streaming byte travels down
the column as a bubble and rows never finish together.

Each PE holds an active and a shadow set of ROWS bytes. The stationary
crossbar fills the shadow set while the active set computes, and the swap
travels down the column with the first element of the next stream. Filling all
16 PEs with distinct VNs in four VN rows takes 16 buffer reads, and a stream of
at least 12 steps hides it (8 steps for a fill from one VN row).

The row-output multiplexer of every column passes the finishing row,
sign-extended to 32 bits, into the reduction network. Its three registered
stages add the sums of columns that share one output and steer each result to
the lane of its bank. The sequencer computes each bank's address and valid in
a parallel pipeline of the same depth, so no bank address depends on the last
switch stage. A row's sums reach their bank input register 3 cycles after
leaving the array, and each extra pass of a bank collision adds one cycle, so
the 6-cycle requirement holds for up to four passes.

3.2 Output bank
---------------

Each bank holds 256 partial sums, two per 64-bit word, and writes one half of a
word by mask. The bank input register drives the macro read address (cycle 0),
the read word is registered (cycle 1), the adder writes the result register
(cycle 2) and the result register drives the masked write (cycle 3). The macro
returns the old word when a read and a write meet on one address, so an
accumulate misses the three accumulates before it. The bank keeps the
addresses and values of its last three results and the adder takes the
newest match. Consecutive hits on one sum use the loop from the result
register through the forwarding multiplexer and the 32-bit adder, which is the
only one-cycle loop. The address compares are made one stage early and
registered.

SetOVNLayout clears by a flag per sum, so a clear costs no write cycles. The
flag makes the adder and the drain take zero and is removed by the first
accumulate. The clear command travels with the accumulates, so it is ordered
with them.

3.3 Sequencer
-------------

The tile has no descriptor queue. Each of the three engines takes its
descriptor on the cycle it arrives and reports idle on ``desc_ready``. Layout
descriptors load the layout registers and form the split-factor products during
their own busy time. ExecuteMapping and ExecuteStreaming are walked with
incremental mixed-radix counters, so no divider or multiplier sits in a
per-cycle path. The Write descriptor runs in the drain engine beside the
sequencer.

Some legal descriptors ask for more than one access to a resource in one
cycle. A streaming step can need VNs in several buffer rows, and a finished
row can send several sums to one bank. The sequencer sees both from the
descriptors. It spends one extra cycle per extra buffer row of a step, and
one per pass of a row after the first, where a row takes as many passes as
the most sums it sends to one bank (section 5 of doc/interface.rst). So every
legal program computes the right sums and only its rate falls. The holds depend only on descriptors, so all tiles stay in
step.

4 Top
=====

The top logic sits in the spine in five groups from west to east. The port
group holds the ingress, configuration decode, issue, load distribution,
egress, status and reset units at the west end, beside the network pins.
Column group c (c = 0 to 3) holds the stations of tile c in the south row and
tile c + 4 in the north row, under tile column c. Synthesis keeps
``kmte_station`` as a module of its own and flattens the other units, so the
netlist keeps the gather chain and the stations keep their names
(``g_station[N].u_station``) for the floorplan (section 6.4). The paths
between the stations and the tiles are held to the tile port budgets during
layout (constraints/kmte_cluster.flow.sdc). The units are listed in the table
below.

===================== ================== ============ ==========================================================
Unit                  Module             Group        Function
===================== ================== ============ ==========================================================
Ingress               kmte_ingress       Port         Registered ready, packet buffer, credit return
Configuration decode  kmte_cfg_decode    Port         Packet checks, descriptor and load header extraction
Descriptor issue      kmte_issue         Port         In-order queue, issue when the engine is idle in all tiles
Load distribution     kmte_load_dist     Port         Load beats east to the stations of the tiles in the mask
Egress                kmte_egress        Port         Result packets, tile interleave, egress credits
Status                kmte_status        Port         Status outputs
Reset synchronizer    kmte_reset_sync    Port         Asynchronous assertion and synchronous release of rst_n
Reset pipeline        kmte_cluster       Port         Equal-depth reset registers for each column and each tile
Station               kmte_station       Column c     Drop register, 256-to-64-bit load serializer, drain
                                                      gather, one link of the gather chain
===================== ================== ============ ==========================================================

The synchronized reset reaches all tiles and stations through a pipeline of
equal depth, so every tile leaves reset on the same cycle. A descriptor leaves
the issue register in cycle 0, is held in the stations' drop registers in
cycle 1 and in the tiles' port registers in cycle 2, and starts in all eight
tiles in cycle 3. The 4-cycle limit leaves one spare cycle, which stays
unused. A register stage in it would move each start to cycle 4, and because the frozen
tile raises its ready flags early by the released issue and return latency,
each descriptor would then cost one idle cycle, which the throughput budget of
section 8 would have to count.

4.1 Spine buses
---------------

Three buses run east from registers in the port group to registers in the
stations, each within one cycle. They are listed in the table below with
their widths in the RTL. Each station takes one bit of ``bus_mask`` and one of
``gather_select``, and the other wires go to all eight stations.

==================== ============================================= ===== ==================================================
Bus                  Signals                                       Wires Registers in the station
==================== ============================================= ===== ==================================================
Descriptor broadcast ``issue_valid``, ``issue_data[63:0]``         65    Drop register (``desc_valid``, ``desc_data``)
Load bus             ``bus_valid``, ``bus_first``,                 266   Header and entry registers
                     ``bus_mask[7:0]``, ``bus_data[255:0]``
Select and take      ``gather_select[7:0]``, ``gather_take``       9     ``gather_selected``, ``gather_count``,
                                                                         ``gather_closed``, ``dr_ready``
==================== ============================================= ===== ==================================================

Result data return west on one 256-bit gather chain. Each station drives its
output ``gather_out`` with the OR of its input ``gather_in`` and the station's
beat, which is zero unless the station is selected. The chain visits the stations in
the order 7, 3, 6, 2, 5, 1, 4, 0, so it leaves each column group westward as
one 256-bit bus, and station 0's output is the egress's gather bus. Station 7
is the head of the chain. Its parameter ``CHAIN_HEAD`` leaves out the chain
input, so the head passes its beat without OR gates on a constant input,
which synthesis could not remove from a module that it keeps.

The chain is combinational from the stations' beat registers (the four gather
slots and ``gather_selected``) to the egress's output and skid registers. The
egress protocol of release 1.1 is kept. The station registers its select, and
the egress reads the beat in the cycle in which it raises ``gather_take``. The
chain has no registers, because a registered chain would need one common
latency from take to arrival for all stations, the east-going take included.
With a register at each group's edge, beats of different groups taken on
nearby cycles would meet in one register or arrive out of tile order. A
registered chain is used only if the combinational chain fails placed timing,
and then with each station's beat delayed to one common latency and the egress
buffer sized for it.

Each station returns 13 flags west to the port group, 104 wires for the eight
stations, as listed in the table below. All are station registers except
``station_idle``, which is formed from them.

================================ ===== =========================================
Flag                             Wires Read by
================================ ===== =========================================
``ready_seen``                   3     Issue, engine ready in all tiles
``bank_busy``                    4     Issue, banks being loaded
``header_free``, ``data_free``   2     Load distribution, load credits
``gather_ready``                 1     Egress, gathered beat ready
``tile_idle``, ``tile_error``    2     Status
``station_idle``                 1     Status
================================ ===== =========================================

4.2 Spine timing
----------------

The longest paths of the top run between the ends of the spine, as listed in
the table below.

===================== ===================================== ============================================ ===================================
Path                  Launch                                Capture                                      Length
===================== ===================================== ============================================ ===================================
Gather chain          Station 7's beat registers,           Egress output and skid registers,            At least 470 um, the head's mask
                      at about x = 490 um                   at the west pins                             and seven OR stages
Select and take       Egress packet and credit registers    Station 7's gather registers                 About 480 um
Descriptor broadcast  Issue register                        Drop registers of column group 3             About 400 um
Load bus              Load distribution registers           Header and entry registers of column group 3 About 400 um
===================== ===================================== ============================================ ===================================

Each of these paths joins registers on branches of the clock tree that share
only its trunk, so up to the 100 ps skew limit and about 50 ps of OCV on the
unshared branches count against it. The gather
chain, with up to seven crossings of the spine's height, is the longest. Its
setup budget at SS (0.63 V, 100 C) is given in the table below, as estimated
before placement.

====================================================================== ==============
Item                                                                   ps
====================================================================== ==============
Clock-to-output, eight gate stages, repeaters and setup                622 to 672
Clock skew                                                             up to 100
OCV on the unshared clock branches                                     about 50
Setup uncertainty                                                      28
Total, estimate                                                        800 to 850
Period                                                                 943
====================================================================== ==============

The other three paths carry less logic than the chain. ``make paths`` reports
the worst path of each of the four groups with setup at SS, on the placed
database and at sign-off. The placed figures decide, before routing starts,
whether the chain stays combinational.

5 Clocks, modes and test
========================

There is one clock, ``clk``, and no other clock domain. The modes are listed
in the table below.

====== ========= ==================================================================
Mode   Period    Use
====== ========= ==================================================================
func   943 ps    Functional operation, setup at SS with 5% OCV, hold at SS and FF
shift  10 ns     Scan shift at 100 MHz, ``scan_en`` high
====== ========= ==================================================================

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 28 ps of setup
uncertainty, and hold at SS and FF with 8 ps. The clock enters at the
southwest corner, runs north in the west strip to the spine and east along
the spine as a balanced tree to the clock pin in the middle of each tile's pin
edge and to the spine registers. The top's tree arrives at each tile pin early
by the tile's own insertion delay. Insertion delay must stay within 595 ps and
skew within 100 ps across every register and macro of the cluster.

All flops except the reset synchronizer's are scan flops with synchronous
reset, because ASAP7 has no scan flop with asynchronous reset. Clock gates are
instantiated through ``kmte_clock_gate`` with the test enable on ``scan_en``.
Each tile has two chains, and each of the eight cluster chains runs through
one share of the top's flops and the two chains of one tile, with a lockup
latch where it enters and leaves the tile. ``scan_mode`` holds the
synchronized reset released during shift. ``scan_en`` and ``scan_mode`` are not
registered at the tile pins, because a registered scan enable would capture on
the first shift edge.

5.1 Tile port budgets
---------------------

The tile is closed alone on its own constraints, so each tile port carries a
budget: the share of the period that the top takes on the path between the
tile pin and the top's station register. Every budget counts from the clock
at one tile register, the register that ``at_mean_arrival`` finds nearest the
mean clock arrival, because the top's tree reaches that register and the
station registers at about the same time. An input budget is the latest
(``-max``) and earliest (``-min``) arrival at the pin after that clock, and an
output budget the time that the top needs after the pin before its register
captures (``-max``) or may change (``-min``).

The first set gave every port the top's planned share, 55% of the period
(519 ps) in the func mode and 40% (4000 ps) in the shift mode, and an
earliest arrival of 0. The sign-off configuration holds these shares as the
least that the top gets (signoff/kmte_tile.toml). It was set once more from flat timing of the
cluster through its routed tiles on the 54% outline (flat 4 in
runs/flat_timing.rst): each group's ``-max`` budget is the worst figure of its
eight instances at SS plus 60 ps, and each ``-min`` budget is the group's
worst hold figure at SS or FF less 25 ps, both rounded outwards to 5 ps. No
budget gives the top less than that share, so a ``-max``
never falls below 519 ps (4000 ps in shift) and a ``-min`` never rises above
0. The 60 ps cover the largest rise of a group's worst figure between two
routed cluster runs (the reset input rose by 52.7 ps from flat 1 to flat 3).
The 25 ps are the 20 ps margin that hold repair works to plus 5 ps. The
budgets are given in the table below, in ps.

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

Scan data are timed in the func mode as well. No register of the tile
captures them there, since ``scan_en`` is held low, but their paths are short,
so a budget costs nothing and no exception is needed. The scan data reach the
tile through the top's lockup latches, which pass them half a period after
the edge, and the shift budgets of the scan ports therefore lie above half of
the 10 ns shift period. ``scan_en`` and ``scan_mode`` are held by case
analysis in the func mode and keep the scan inputs' budget there, so that no
port is unconstrained.

6 Floorplan
===========

6.1 Tile
--------

The tile outline follows from the placed size of the frozen RTL and the 54%
utilization, which counts standard cells and macros over the core. The first
outline was sized from the synthesized netlist with 12% growth allowed for
repair and the clock tree. The routed tile of run 27 grew by 18% instead and
used 56.0% of that core, so the outline was derived again from run 27's
areas, as the table below shows.

========================== ===============================================
Item                       Size
========================== ===============================================
Standard cells             5,819 um2 placed (run 27), 4,920 um2 synthesized
Streaming, stationary      4 x fakeram7_256x32, 8.36 x 42.0 um, 1,404 um2
Output banks               4 x fakeregfile_128x64, 8.36 x 33.6 um, 1,124 um2
Cells and macros           8,347 um2
Core at 54%                15,457 um2, 124.33 um square
Core chosen                124.2 um square (2300 sites, 460 rows), 54.1%
Tile outline               128.52 um square, 2.16 um margin on every side
Die area                   16,517 um2
========================== ===============================================

The core side is a multiple of both the 0.054 um site and the 0.27 um row,
and the 2.16 um margin keeps the core corner on both the row grid and the M4
track grid. The side just above 124.2 um that meets both grids (124.47 um)
gives 53.9%. The first outline (126.36 um, core 122.04 um) is recorded in
runs/runs.rst with runs 1 to 27.

With the pin edge at the top, the two streaming banks are stacked on the west
edge with their pins facing east towards the column heads. The two stationary
banks are stacked on the east edge with their pins facing west towards the
stationary crossbar. The four output banks sit in a row along the south edge
between the stacks, in facing pairs, under the reduction network. The array
occupies the middle, and the descriptor port, sequencer, load engine and drain
engine sit in the band along the pin edge. Macros keep a halo for pin access.
Tiles route on M1 to M6.

6.2 Cluster
-----------

The south tiles are placed unflipped and the north tiles flipped about the
horizontal axis, so both rows present their pin edge to the spine with the
same pin order. Tile origins sit on a 0.432 um grid in x and a 2.16 um grid
in y, so that the pins and rows of a tile land on the top's tracks and rows in
both orientations. The cluster sizes follow in the table below.

========================== ========================================================
Item                       Size
========================== ========================================================
Tile                       128.52 x 128.52 um
West strip                 10.368 um
Channels                   10.152 um between tiles, so the tile pitch is 138.672 um
East margin                1.08 um
Spine                      39.96 um (148 rows)
Die width                  10.368 + 4 x 128.52 + 3 x 10.152 + 1.08 = 555.984 um
Die height                 2 x 128.52 + 39.96 = 297.0 um
Die area                   165,127 um2
========================== ========================================================

The M7 straps of the top grid run north over tiles and spine alike, one VSS
and one VDD strap every 10.667 um, which is a thirteenth of the tile pitch to
within 1 nm. The first VSS strap over each tile is 5.0 um from the tile's west
edge and VDD follows 1.024 um east of every VSS strap, so the tile's M6 supply
pins are cut into shapes centred on those places (section 7). At the fourth
column the straps stand 3 nm from the tile's shapes. The M7 offset of the top
grid follows from the same figures (flow/common/geometry.mk).

The network port, ``rst_n``, the status and the scan pins are on the west edge
within the spine's height, and ``clk`` is at the southwest corner. The top
routes on M1 to M7.

6.3 Spine wires
---------------

Top signals cannot cross the tiles, because the tiles use M1 to M6 and M8
carries power, so the top's east-west wires run in the spine on M2, M4 and M6.
With the stations under their columns, the 204 wires between each tile and its
station run north or south only. The east-west wires are then the spine buses
of section 4.1, the reset wires of the stations and tiles, and the scan wires.
Their count at each boundary between tile columns follows from the RTL and the
scan stitching, as given in the table below. The first column gives each bus
in full as it leaves the port group.

==================== ========= ============ =============== =============== ===============
Bus                  Direction All stations Columns 0 and 1 Columns 1 and 2 Columns 2 and 3
==================== ========= ============ =============== =============== ===============
Gather chain         West      256          256             256             256
Descriptor broadcast East      65           65              65              65
Load bus             East      266          264             262             260
Select and take      East      9            7               5               3
Returning flags      West      104          78              52              26
Reset                East      12           9               6               3
Scan                 Both      18           14              10              6
Total                          730          693             656             619
==================== ========= ============ =============== =============== ===============

From one boundary to the next, the load bus and the select wires lose the
bits of the two stations left behind, and the returning flags lose their 26
flags. Reset counts one wire to the two stations of
each column east of the boundary and one to each tile. Scan counts
``scan_en``, ``scan_mode``, and one wire into and one out of each tile east of
the boundary, because each cluster chain runs from its ``scan_in`` pin through
its tile and then west through its share of the top's flops to ``scan_out``.
The clock tree's nets are not counted, and at the boundary of columns 0 and 1
the port group's own nets cross as well, because its region reaches 16 um
into column 1.

The spine's 39.96 um give 832 tracks on M4 and 624 on M6, less the power
stacks, so the buses fit on those two layers with M2 left to the cells.
``make targets`` counts the routed nets that cross the centre line of each
channel inside the spine (x = 143.96, 282.64 and 421.31 um). It holds the
boundaries of columns 1 and 2 and of columns 2 and 3 to at most 800 nets each,
and reports the boundary of columns 0 and 1 only.

.. note::

   The routed net counts at each boundary are recorded in
   runs/spine_release_1_2.rst.

6.4 Spine groups
----------------

Each spine group is held to its place by a placement region, which finds the
stations by their instance names ``g_station[N].u_station`` and gives every
other logic cell of the top to the port group
(flow/kmte_cluster/column_groups.tcl). The regions steer global placement
only. They are released after it, so that the repair, clock and hold
buffers, which belong to no group, can also stand in the spine. The regions
are given in the table below, where the spine runs from y = 128.52 to
168.48 um.

========================== ================= ================= ===========
Region                     x, um             y, um             Area, um2
========================== ================= ================= ===========
Port group, west           1.08 to 58.32     128.52 to 168.48  2,287
Port group, middle band    58.32 to 118.37   138.51 to 158.49  1,200
Port group, east           118.37 to 165.02  128.52 to 168.48  1,864
Column group 0, station 0  58.32 to 118.37   128.52 to 138.51  600
Column group 0, station 4  58.32 to 118.37   158.49 to 168.48  600
Column group 1             165.02 to 233.01  128.52 to 168.48  2,717
Column group 2             303.70 to 371.68  128.52 to 168.48  2,717
Column group 3             442.37 to 510.35  128.52 to 168.48  2,717
========================== ================= ================= ===========

The port group holds 8,253 cells (1,769 um2) before repair, a third of its
regions, and each column group about 3,300 cells (634 um2), a quarter of
its region, or half of each band in column 0.

Column groups 1 to 3 take 16 to 84 um from their tiles' west edge, around the
tiles' pins, which lie 26.6 to 72.7 um from that edge. Column 0 is the
crowded part of the spine, because it also holds the port group, whose
ingress unit must sit beside the 256 ``in_data`` pins. Column group 0 takes
a band of 37 rows (9.99 um) along each tile row's pin edge, from 48 to 108 um
east of tile 0's west edge, and the port group takes the spine west of it,
the middle band between the bands and the spine east of it up to column
group 1. With column group 0 further west the ingress unit was split across
the span, and global routing overflowed where the two parts met
(runs/spine_release_1_2.rst).

Every bus of the spine leaves the port group across column group 0, so the
rails in the spine from 50 to 125 um east of tile 0's west edge carry no via
stack up to the M7 straps (flow/kmte_cluster/spine_stacks.tcl). Elsewhere in
the spine each rail keeps a stack at every second strap.

A station is under its tile column when the centroid of its cells lies within
its tile's x-span and at least 90% of its cells lie within that span widened
by half a channel on each side. ``make targets`` checks both. In release 1.1
the top was placed without regions, and in cluster run F14 the centroids of
stations 0, 3, 4 and 7 lay outside their tiles' spans (runs/targets.rst).

7 Power
=======

The tile grid uses the M1 and M2 followpins, M5 and M6 straps and M5 straps
over the macros' M4 supply pins, with the tile supply pins on M6. The top adds
M7 straps over the tiles and spine, and M8 and M9 straps for power only, 1.6 um
wide every 12.5 um for each net. In the spine each M2 rail is joined to the M7
straps at every second strap of its net, staggered from strap to strap,
because full stacks at every strap closed the M4 and M6 tracks that the
spine's east-west wires cross (runs/cluster_congestion.rst). Each spine rail
is then fed every 21.3 um. Power comes from the chip's bump array, taken as
16 um pads on M9 on a 50 um pitch for each rail, with VDD and VSS offset by
25 um in both directions.

The estimate behind the IR split is given in the table below, at the typical
corner.

================================= ===============================================
Item                              Estimate
================================= ===============================================
Macros per tile                   4 x 3 mW + 4 x 4 mW = 28 mW
Macro power density over a tile   28 mW / 0.0165 mm2 = 1.7 W/mm2
Tile logic at 1.06 GHz            about 15 mW, 0.9 W/mm2
Cluster, tiles and spine          under 4 W/mm2 over the tiles
================================= ===============================================

A mesh fed from this bump pitch is expected to drop about 1.3% at 1.6 W/mm2,
so about 3.3% would follow at 4 W/mm2. The static drop limit of 3% is therefore
split as 0.5% inside the tile and 2.5% at the top. The drops of the two levels
add.

The power run of the sustained workload gives 78.9 mW a tile (tile run 35,
runs/rtl_repair.rst). The logic takes 15.5 mW, as estimated.
The memories take 63.4 mW, because the sign-off power adds the 3 and 4 mW of
each memory to the access power of its Liberty view, so the power and drop
figures err on the high side. Over the 128.52 um outline that is 4.8 W/mm2.
The M8 and M9 pitch of 12.5 um was chosen for this power, where a resistance
model of one bump's cell gave 1.5% of drop in the mesh against 3.6% at 25 um
(runs/cluster_signoff.rst). In the delivered build the sign-off drop is 0.39%
in the tile on both rails (tile run 35) and 1.61% at the top on VDD, against
1.27% on VSS (cluster run C5), so the two levels together drop 2.00% at most.
Figures that rest on the abstract SRAM views are estimates.

8 Sustained throughput
======================

The sustained workload has a reduction depth of 36 and 72 output columns. The
output rows are split across the eight tiles, 7 rows per tile in each chunk,
which fills one output half (504 of 512 sums). Chunks alternate between the two
output halves, so the Write of one chunk drains while the next chunk computes.
The weights are multicast to all tiles.

Each chunk runs the eight main reduction VNs as four input-stationary streams
of 72 steps (Gr = 2, the seven rows on the PE rows), and the ninth reduction
VN as five weight-stationary mappings of 7 steps (Gr = Gc = 4), each of which
serves both chunks of a pair, one stream into each output half. One W and one
I layout serve the whole run, and loads follow the long streams only. The
budget per chunk at ``ROWS`` = 4 is given in the table below, from
model/budget.py, which times the program with the costs measured on the RTL.

================================ ===========================================
Item                             Cycles or beats per chunk
================================ ===========================================
Main streams                     4 x 299 cycles (288 reads, setup, hand-off)
Leftover streams                 5 x 44 cycles, each serving two chunks
Loads                            397 words per tile, behind the streams
Drain                            252 beats per tile, beside the next chunk
Egress                           505 beats of 256 bits
================================ ===========================================

The predicted and measured rates for each ``ROWS`` are given in the table
below, for 12 chunks (runs/rows_study.rst, runs/workload.rst).

====== =============== ========== ================ ==================
ROWS   Rows per chunk  Predicted  Measured on RTL  Tile cells
====== =============== ========== ================ ==================
3      6               86.7       86.17            29,587
4      7               97.6       97.48            31,531
5      6               79.7       79.26            34,349
====== =============== ========== ================ ==================

Only ``ROWS`` = 4 reaches the 88 MACs per cycle of the specification with
margin, so it is the size chosen, although ``ROWS`` = 3 lies nearer the
25,000-cell estimate. The testbench prints the measured rate as
``FIGURE macs_per_cycle``. In the delivered build the workload took 17,869
cycles at 97.48 MACs per cycle in the sign-off runs of both levels, and the
tile synthesized to 31,280 cells (tile run 35 and cluster run C5,
runs/rtl_repair.rst, runs/signoff.csv).
