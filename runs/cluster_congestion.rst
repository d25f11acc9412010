.. ============================================================================
.. cluster_congestion.rst : global-route overflow of the cluster spine
.. ============================================================================

=====================================
Global-route overflow of the cluster
=====================================

1 Finding
=========

Cluster runs J to M ended global routing with 2,033 to 3,029 tracks of
overflow, which detailed routing then cleared. The overflow of run L was
located on its congestion map and its route guides, from copies of its
databases (first global route on ``4_cts.odb``, the same figures as the run).
Almost all of it lies on the horizontal layers M2, M4 and M6 of the spine, at
x = 100 to 140 um and 200 to 290 um, over the full height of the spine. The
channel mouths hold almost none (1 track at x = 140 to 149 um). The overflow
per layer is given in the table below, in tracks.

======  =====  ====  =====  ====  =====  =====
Run     M2     M3    M4     M5    M6     Total
======  =====  ====  =====  ====  =====  =====
L       503    80    774    5     1,010  2,372
======  =====  ====  =====  ====  =====  =====

Two causes meet there.

- **Rail via stacks.** The top grid joins every M2 rail to every M7 strap
  with a full stack, with separate pads on M5 and M6. Under each pair of M7
  straps (every 10.501 um in run L) the stacks take 135 of the 820 M4 tracks
  and 167 of the 615 M6 tracks across the spine. These strap columns cover
  23% of the spine's length and hold all of the M2, M4 and M6 overflow (494 of
  496, 774 of 774 and 999 of 1,001 tracks), because every east-west wire must
  cross them.
- **Packed placement.** At a target density of 0.55 the placer packed the
  top's 5,400 um2 of cells into x = 80 to 300 um at about 80% local density
  and left the east 45% of the spine empty. The stations of tiles 3 and 7 sat
  near x = 260 um, 160 to 280 um west of their tiles' pins, and the egress
  unit at x = 223 um, so its 256 output wires ran back to the west pins.
  Between 1,050 and 1,170 wires crossed each vertical cut at x = 110 to 130
  um and 230 to 280 um, against 1,020, 820 and 615 tracks on M2, M4 and M6.

The nets over the worst edges (632 edges with an overflow of 2 or more,
10,542 crossings) are grouped in the table below by what they connect.

=================================================  =========  =====
Group                                              Crossings  Share
=================================================  =========  =====
Stations to the egress unit (drain data)           1,786      17%
Stations to their tiles                            1,784      17%
Tiles to their stations                            1,736      16%
Load distributor to the stations (load bus)        987        9%
Issue unit to the stations (descriptors)           844        8%
Egress unit to the ``out_data`` ports              626        6%
Clock tree                                         593        6%
Ingress unit to configuration and load units       428        4%
Ingress unit, internal                             354        3%
Reset, ``scan_en`` and ``scan_mode`` fan-out       332        3%
Scan chains                                        71         1%
=================================================  =========  =====

2 Repair after global routing
=============================

Repair after global routing inserted 6,567 buffers on 6,182 nets in run L.
They are not detour repair. The router buffers every net that runs into or
over a tile and needs a sharper edge there, 6,515 nets in run L, and 502 of
them were counted as long wires. By half perimeter, 3,074 of the buffers sit
on nets of 50 to 100 um, 1,724 on 20 to 50 um, 705 under 20 um, 402 on 100 to
200 um and 14 above 200 um. The 290 nets of 100 um or more are tile-to-station
nets (169, 155 of them of tiles 3 and 7, whose stations sat far west),
descriptor fan-out from the issue unit (83), egress output (23) and
``scan_en`` and ``scan_mode`` (4). With these buffers left out, the overflow
did not change, so they are kept.

Hold repair after global routing added 1,621 buffers in run L: 1,257 on scan
chain links (a flop's output to the next scan input), 322 on ``in_data`` into
the ingress unit and 21 on issue-to-egress nets. They do not depend on the
congestion.

3 Fix
=====

Both causes were removed.

- ``flow/kmte_cluster/spine_stacks.tcl`` runs after the grid is built and
  keeps, in the spine, the stack of every second rail of each net under each
  M7 strap, staggered from strap to strap, with its pads. Rails that the
  tiles' halo cuts short keep all their stacks. Each spine rail is then fed
  every 21.3 um instead of 10.7 um.
- The placement density of the cluster is 0.32 instead of 0.55, so the top's
  cells spread over the spine.

Candidates were judged at global routing on copies of run L's databases
before the flow was changed, as the table below gives (tracks of overflow on
gcell edges after the last congestion round). The copies had the buffers for
sharper edges left out, which does not change the overflow.

=====================================================  ==============  ============
Candidate                                              After routing   After repair
=====================================================  ==============  ============
Run L as it is                                         2,372 / 2,285   2,856
Half the stacks, placement of run L                    139 / 139       173
Half the stacks, placed again at 0.55                  122 / 122       131
Half the stacks, placed again at 0.40                  389 / 383       395
Half the stacks, placed again at 0.32                  22 / 22         24
Half the stacks, placed again at 0.30                  64 / 62         48
Density 0.30 alone                                     919 / 903       867
Horizontal layers with 15% reserve instead of 25%      239 / 237       302
Signals on M8 over the spine                           288 / 281       302
Nets over 40 um held to M4 to M7                       3,102 / 3,007   3,838
Stations fenced under their tiles                      over 11,000     stopped
=====================================================  ==============  ============

A smaller reserve only hides the overflow, since all of run L's overflow lay
within the reserve. Signals on M8 break the rule that the top routes on M1 to
M7. Fences failed because synthesis flattens the top, so the stations' logic
cannot be named and is crowded out of the fenced regions. The stations
therefore stay where the placer puts them, and the flow holds the top to the
tile port budgets instead (constraints/kmte_cluster.flow.sdc,
runs/flat_timing.rst).

4 Runs
======

The flow runs L and those on the 54% outline are compared in the table below.
Runs N and later use the rebudgeted tile (runs/flat_timing.rst), and P and
later hold the top to the tile budgets as well. Overflow is
the number of tracks by which gcell edges exceed their adjusted capacity after
the last congestion round of global routing (all within the reserve, with
free tracks left). The buffers are those added by repair at global routing,
for sharper edges and long wires, and by hold repair after the tree and at
global routing. Run W is the state that the sign-off from a clean checkout built
again, and run X that of the release run (runs/release.rst).

=======  ================================================  ========  ======  ===========  =========  ==========  ======
Run      Change                                            Overflow  Long    Nets with    Edge and   Hold        Top
                                                                     wires   sharper      long-wire  buffers,    cells
                                                                             edges        buffers    tree + GRT
=======  ================================================  ========  ======  ===========  =========  ==========  ======
L        126.36 um tiles, density 0.55                     2,372     502     6,515        6,567      5,171 +     35,539
                                                                                                     1,621
M        54% outline, density 0.55                         2,521     623     6,186        6,125      5,218 +     35,798
                                                                                                     1,469
N        density 0.32                                      758       753     7,295        7,347      5,441 +     not kept
                                                                                                     4,557
P        half the spine's rail stacks, flow budgets        82        731     6,615        6,278      5,610 +     not kept
                                                                                                     3,574
S        a buffer at every port, ECO hold to 10 ps         25        not     not kept     6,236      5,433 +     not kept
                                                                     kept                            2,382
W        budgets within the planned port shares            200       507     6,663        6,219      5,609 +     38,364
                                                                                                     3,082
X        the tiles' scan_en on a net of its own            258       509     6,577        6,203      5,625 +     38,956
                                                                                                     3,032
=======  ================================================  ========  ======  ===========  =========  ==========  ======

Detailed routing ended with no marker in every run. The spread placement
lengthens the wires: the long wires rose from 623 in run M to 753 in run N,
and the top holds 38,364 cells in run W against 35,798 in run M. Hold repair
after global routing rises too, since the spine's registers lie further apart and the tree's skew
between them grows. The overflow moves with the placement of the logic
between runs at one setting (25 in S, 200 in W, 258 in X), and it stays within
the reserve. In run X it falls to 205 tracks on 204 edges after the repairs at
global routing (the last congestion report in ``5_1_grt.log``), and the ECO round adds 1,046
hold buffers on the routed database (runs/eco.rst).

5 Worst functional path
=======================

The cluster's setup WNS is exactly 0, because the worst end is always a
lockup latch behind a ``scan_in`` port, which borrows the time it needs. The
worst path that neither ends at nor passes a lockup latch is given in
runs/worst_paths.rst for the release build.

6 Release 1.1
=============

Release 1.1 turned off the router's buffering against coupling at the top
(tools/cluster_router.tcl), which had added 6,203 buffers at global routing
in run X, and repairs hold to 10 ps. The layouts of the table below start from
run X's placement settings. Each was judged at global routing, with the
overflow of the first route and of the last congestion round
(``tools/grt_overflow.awk``) and the hold buffers added after the tree and at
global routing. Runs F1 to F6 bound the tree's skew at 30 ps. The region
layouts Y1 to Y3 are given in runs/cluster_floorplan.rst.

=====  ===================================================  =====  =====  ===============
Run    Change                                               First  Last   Hold buffers,
                                                                          tree + GRT
=====  ===================================================  =====  =====  ===============
F1     run X's placement                                    214    249    2,496 + 4,414
F2     F1, the spine's rail stacks at every third strap     315    263    2,341 + 4,842
F3     F1, 100 congestion rounds in place of 30             214    249    as F1
F4     F1, placement density 0.26                           146    156    2,201 + 4,821
F5     F4, soft blockages in the channels between tiles     158    222    2,067 + 5,316
F6     F5, placement density 0.22                           94     80     2,282 + 7,348
F7     F4, skew bound of 0                                  149    164    2,270 + 5,427
F8     F4, no skew bound                                    87     103    1,947 + 4,325
F9     F8, soft strips of 1.08 um along the tiles' pin      38     152    2,195 + 5,638
       edges
F10    F8, chains by clock leaf, by x within a leaf         282    360    596 + 2,228
F11    F8, chains by clock leaf, nearest first in a leaf    97     134    672 + 2,457
F12    F11, each chain's last flop left last                106    209    668 + 2,168
F13    F12, a buffer of its own on each scan_out port       111    110    629 + 1,733
F14    F13 with those buffers beside the ports              167    193    661 + 1,715
=====  ===================================================  =====  =====  ===============

The overflow of runs F1 to F5 lay at the M7 strap columns of the spine
(x = 165, 176, 197, 208, 218 and 229 um), on horizontal edges whose
adjusted capacity was 16 to 21 tracks, against 20 to 27 elsewhere. Fewer rail
stacks (F2) did not move it, nor did more congestion rounds (F3 gave the same
database as F1). A lower density spread the logic east (F4, F6) and took the
first route down, and at 0.26 it moved the overflow to the mouth of the channel
between the second and third columns, where the placer had put cells in the
channel. Blocking the channels (F5) moved them back into the spine at the pin
edges. F9 shows the largest single cause that is left: its first route
overflowed by 38 tracks, and the 5,638 hold buffers that the repair then
placed took it to 152. Ordering the chains by clock leaf (F11) cut those hold
buffers by half and the scan links' length from 76,773 um to 33,218 um, but the
first route of that placement overflowed by 97 tracks.

Hold repair at global routing found 296 endpoints under 10 ps in run F11 and
inserted 2,457 buffers. Most of them pad endpoints that meet the margin, which
the router does for coupling and variation whenever the margin is not below
0. That padding and the first route's overflow keep global routing from
ending without overflow. Run F11's scan order moved the way to a chain's
``scan_out`` port onto the new last flop, through a buffer that also fed
functional loads, and its final netlist failed the workload in the sign-off
command's power run. Run F12 leaves each chain's last flop last, and its
final netlist is equal to the synthesized one, but two ``scan_out`` ports met
logic with no buffer between, since without the coupling buffers no repair
gave them one. Run F13 gives each port a buffer of its own, which run F14
places beside the port, where F13's buffers at the last flops broke the slew
limit on the way west. Release 1.1 is built as run F14, with 193 tracks left
after the last round, all within the reserve, and the target stays open in
signoff/pending.
