.. ============================================================================
.. spine_release_1_2.rst : the spine along the data flow, release 1.2
.. ============================================================================

=====================================
Spine along the data flow (1.2)
=====================================

1 Change and reason
===================

In release 1.1 (cluster run F14) the placer packed the spine's logic between
x = 60 and 340 um, and four stations sat outside their tiles' x-spans. Three
region floorplans that held the stations under their tiles (Y1 to Y3)
overflowed global routing by 10,101 to about 47,500 tracks, because
``kmte_cluster`` joined the eight stations' 256-bit gather outputs in one OR
expression, which synthesis built as a tree spanning the whole spine
(runs/cluster_floorplan.rst). The top's RTL was changed for that reason, and
only as far as doc/spec.rst section 4.1 describes:

- ``kmte_station`` gets a chain input and passes on the OR of it and its own
  masked beat. A parameter (``CHAIN_HEAD``) marks station 7, which passes its
  own beat only.
- ``kmte_cluster`` chains the stations in the order 7, 3, 6, 2, 5, 1, 4, 0 into
  the egress, in place of the 8-way OR. The egress protocol, the buses and
  the latencies are those of release 1.1, so the chain is combinational from
  the stations' beat registers to the egress's output register.
- Synthesis keeps ``kmte_station`` as a module of its own, so every cell of
  station N is named ``g_station[N].u_station/...`` in the layout.

The tile's RTL, netlist and layout are unchanged: its synthesized netlist is
byte for byte that of release 1.1 after the synthesis script changed.

2 Synthesis and the locked testbench
====================================

The locked testbench was run on the new RTL with the sign-off command's
``--only lock,design,bench,coverage,mutants`` (the cluster's function run of
``make test``). The figures are given in the table below.

=================================  ==================  ==================
Figure                             Release 1.1         New RTL
=================================  ==================  ==================
Bench runs                         15 of 15            15 of 15
Sustained workload (MACs/cycle)    97.48               97.48
Mutants                            pass                pass (2 of 2 items)
Top cells after synthesis          18,002              21,238
Top registers                      8,878               8,878
=================================  ==================  ==================

The mutant draw placed no mutant in the new lines, so no mutant of the chain
was judged. The top grows by 3,236 cells (area +139 um2, tiles included),
mostly the chain's AND-OR cells in each station, which the flat OR tree of
release 1.1 merged into wider gates.

3 Placement trials
==================

Each trial below ran the cluster from the floorplan to global routing on the
new netlist. Overflow is in tracks over the adjusted capacity, after the
first route's congestion rounds and after the last round (the figures of
``make targets``). Column group c (c = 1 to 3) took x0 + 16 to x0 + 84 um of
its column (x0 the tile's west edge) in every trial.

=====  ==========================================  ==========  =============  ====================
Run    Column group 0 and port group               Regions     Overflow       Clock tree latency
=====  ==========================================  ==========  =============  ====================
P1     24 to 80 um, full height; port free         kept        111 / 163      287 to 554 ps
P2     as P1, port units by name in a region       kept        stopped        not reached
P3     20 to 84 um in 14 um bands; port region     kept        10,930         290 to 734 ps
P4     24 to 80 um, full height; port region       kept        19,876         268 to 695 ps
P5     as P3                                       released    170 / 158      307 to 514 ps
P6     as P4                                       released    444 / 414      275 to 484 ps
P7     40 to 100 um in 14 um bands                 released    140 / 134      269 to 474 ps
P8     as P7, column group 1 14 um further east    released    169 / 155      294 to 492 ps
P9     40 to 100 um in 10 um bands                 released    294 / 330      308 to 513 ps
P10    48 to 108 um in 10 um bands                 released    57 / 90        292 to 495 ps
P11    64 to 124 um in 10 um bands                 released    151 / 161      290 to 503 ps
P12    64 to 124 um in 14 um bands                 released    116 / 140      281 to 490 ps
=====  ==========================================  ==========  =============  ====================

The maps and placements read from them:

- **Port group left free (P1).** The stations lay in their columns, but the
  ingress, decode and load units spread to x = 120 to 160 um and 240 to 280
  um, so ``in_data`` crossed column group 0's span. The overflow lay at x = 60
  to 100 um and 200 to 240 um, on the horizontal layers.
- **Regions kept through legalisation (P3, P4).** Synthesis names only the
  registers of the flattened port units, so P2's region held 3,672 of the
  port group's cells and barred the other 4,500 from it. The placement's
  wire length rose to 2,073,000 um and its slack to -973 ps, and the run was
  stopped. From P3 on, every logic cell outside the stations joins the port
  group. With the regions kept, the repair, clock and hold buffers, which join
  no group, were legalised outside them, in the channels at the die's top and
  bottom edges, and the tree's latency rose to 734 ps with 190 ps of slew at a
  register. From P5 on, post_global_place.tcl releases the regions after
  global placement.
- **Column group 0 (P5 to P12).** The overflow gathered at the east end of
  column group 0, in the middle band, where the port group's two parts meet
  and the east-going buses leave. Column group 0 further east gives the
  ingress room beside its pins, and P10 ended lowest. Thinner or thicker bands
  and a further shift moved the overflow without removing it, and its spread
  between neighbouring trials (57 to 330 tracks) is as large as any trend.

P10 is the floorplan of release 1.2 (flow/kmte_cluster/column_groups.tcl).

4 Routed runs
=============

From P10 on, each run went from the floorplan to the final database. The
figures of each are given in the table below (``make targets`` and ``make
hold-classes`` on its final database). The buffers are those that the flow
adds to the top after placement, and the hold slack before the ECO round is
the flow's own, at the end of detailed routing.

=====  ====================================================  ==============  ========  ============  ==============
Run    Change against the run before                          Overflow        Buffers   Hold before   Notes
                                                                                        ECO (ps)
=====  ====================================================  ==============  ========  ============  ==============
R1     P10's floorplan, routed                               57 / 90         6,175     10.1          4,913 tile pin
                                                                                                     to station
R2     repair at global routing only for ends that miss      57 / 52         3,606     6.2
R3     ingress port clock 20 ps ahead of the mean            53 / 42         3,558     7.1           trial
R4     as R3 with 40 ps, no rail stacks at 90 to 125 um      86 / 53         3,107     8.0           trial
R5     no rail stacks at 50 to 125 um                        27 / 11         3,076     1.0
R6     as R5, column group 0 at 40 to 100 um                 195 / 187       2,477     8.4
R7     as R5, no rail stacks at 20 to 140 um                 23 / 12         3,098     7.9
R8     R5 again at 8 threads, equal to R5                    27 / 11         3,076     1.0           sign-off fails
R9     R5 without the ingress port clock                     36 / 12         3,161     5.7           drop 4.7%
R10    R9 again at 8 threads, equal to R9                    36 / 12         3,161     5.7
C1     R9 with every second rail stack, as in release 1.1    57 / 52         3,606     6.2           equal to R2
C2     R9 with every third rail stack across column group 0  27 / 26         2,914     5.8           slew fails
C3     C2 with the port buffers set beside their pins        105 / 86        3,107     7.8           release 1.2
=====  ====================================================  ==============  ========  ============  ==============

- **Hold padding at global routing (R1 to R2).** With the stations beside
  their tiles, the paths from the tiles' drain outputs into the stations'
  gather slots are short, and without hold cells 4,638 of them met hold by 0
  to 20 ps (R1, FF). The repair at global routing pads such ends whenever its
  margin is 0 or more, and R1 gained 4,736 buffers there. From R2 on,
  flow/kmte_cluster/pre_global_route.tcl sets that repair's margin to
  -0.01 ps, so it only mends ends that miss. The tree's repair before it and
  the ECO round after it keep the 10 ps margin. The ECO round of R2 then
  added 2,539 hold buffers, where they were needed on the routed parasitics.
- **Rail stacks (R4, R5).** Every bus of the spine leaves the port group
  across column group 0, and the overflow of R2 lay at x = 110 to 120 um on
  M2, M4 and M6 in the spine's north half. Without rail stacks from 90 to
  125 um (R4) it moved to 80 to 100 um. Without them from 50 to 125 um (R5)
  it fell to 27 tracks after the first route and 11 after the last round,
  single tracks on scattered edges. A wider window (R7) gave the same. The
  sign-off drop check of R9 then found 4.67% on VDD and 3.88% on VSS at
  clock buffers in that window, against the 2.5% limit, because the rails
  there reached a strap only at the window's ends, 75 um apart. With a
  stack at every third strap in the window (C2) the drop was 1.06% on VDD
  and 1.17% on VSS, as in release 1.1, and the overflow 27 and 26 tracks.
- **Ingress port clock (R3, R4, R8).** After the tree, each leaf of the
  ``in_data`` port registers was replaced by a buffer fed one or two levels
  nearer the root, sized for a lead on the mean arrival. In R8 the in_data
  hold buffers fell to 198, but the sign-off command found 8 ``in_data``
  ports missing hold at FF by up to 1.9 ps, 22 port registers outside its
  port skew limit (52.1 against 47.2 ps), and flat timing found 162.6 ps of
  skew against 100. The change was taken out again (commits 816897d and
  5d22250).
- **Column group 0 further west (R6)** overflowed by 187 tracks, so P10's
  place stays.
- **Port buffers (C2, C3).** The port buffers join the port group's region
  before the pins are placed, and in C2 global placement left 105 of them
  more than 60 um from their pins, some in the first channel 250 um away.
  The sign-off command's electrical check then found two ``out_data``
  buffers over the slew limit in the shift mode, whose SDC loads each output
  with 10 fF (0.337 and 0.327 ns against 0.32). From C3 on,
  post_global_place.tcl sets each port buffer beside its pin after global
  placement, and all 437 lie within 4.4 um of their pins. Global routing of
  C3 ended 86 tracks over, at the same place as before, which shows how far
  these small changes move the overflow.

C3 is the layout of release 1.2. Before the release run, the sign-off command
ran on it with ``--only`` slack, electrical, clocks, drop and routing, and on
C2 with the other checks but drc and the bench (section 8).

5 Hold buffers
==============

The hold buffers of C3 by class (``make hold-classes``, FF) are given in the
table below beside release 1.1's run F14 (runs/hold_buffers.rst). The
figures without hold cells are the slack at each buffer's input less the
delay of the hold cells on its path.

======================  =====  =====  ============================================
Class                   F14    C3     C3 without hold cells
======================  =====  =====  ============================================
Scan link               637    179    28 below 0, 151 from 0 to 20 ps
in_data into ingress    672    370    353 below 0, median -37.7 ps
Other input port        6      1
Tile pin to station     1,321  2,418  12 below 0, 1,814 from 0 to 20, 592 above
Register to register    168    0
Other                   4      0
Total                   2,808  2,968
======================  =====  =====  ============================================

- **Tile pin to station.** With the stations beside their tiles, the tiles'
  drain outputs reach the gather slots over a few micrometres, and most of
  these paths meet hold by less than the 10 ps margin without hold cells.
  2,253 of the 2,418 buffers come from the ECO round, which repairs to that
  margin on the extracted parasitics.
- **in_data.** The port's minimum input delay of 0 counts from the clock of
  one reference register near the mean arrival, and the ``in_data`` port
  registers are clocked later than that reference once OCV is counted: in
  run R3 their clock at the slow corner lay within 1 ps of the mean after the
  tree, and the hold paths still missed by about 35 ps without hold cells at
  FF. Clocking them ahead of the mean (R3, R4, R8) is the fix at the clock
  tree. It cut this class to 198 buffers in R8, but there the sign-off
  command found 8 ``in_data`` ports missing hold by up to 1.9 ps at FF
  against its own reference register, 22 port registers outside its port
  skew limit, and flat timing 162.6 ps of skew against 100. The lead would
  have to hold to a few picoseconds against a reference that each timing
  session picks for itself, so the change is not kept and the class stays
  padded.

6 Wires across the column boundaries
====================================

``make targets`` counts the routed nets that cross the centre line of each
channel inside the spine. The counts of C3 are given in the table below
beside run F14 and the count that the RTL gives (doc/spec.rst section 6.3,
spine buses, reset and scan only).

=============================  =======  =====  =====  =====
Boundary                       x, um    F14    C3     RTL
=============================  =======  =====  =====  =====
Columns 0 and 1 (reported)     143.96   951    887    693
Columns 1 and 2 (at most 800)  282.64   995    668    656
Columns 2 and 3 (at most 800)  421.31   357    625    619
=============================  =======  =====  =====  =====

East of the port group the routed counts lie within 12 nets of the RTL's,
the clock tree's nets making up most of the rest. In F14 the stations of
columns 0 and 3 stood in column 1 and 2's spans, so their tile bundles ran
along the spine there. At the boundary of columns 0 and 1 the port group's
own nets cross as well, because its region reaches 16 um into column 1.

7 Spine paths
=============

``make paths`` reports the worst setup path of each spine group at SS. The
figures of C3 are given in the table below. "Used" is the period less the
slack, so it holds clock-to-output, wires, setup, uncertainty, skew and OCV,
and is the figure to set beside the estimate of doc/spec.rst section 4.2.

================  ==============  =================  =================  ==========================
Group             Estimate (ps)   Placed, used (ps)  Routed, used (ps)  Routed slack (ps)
================  ==============  =================  =================  ==========================
Gather chain      800 to 850      846.4              787.8              +155.2, from station 1
Select and take   long path       854.6              767.4              +175.6, to station 6
Descriptor bus    long path       785.9              729.1              +213.9, to station 7
Load bus          long path       790.5              759.8              +183.2, to station 3
================  ==============  =================  =================  ==========================

Every spine path meets setup at placement and routed, so the chain stays
combinational, as finding SP1 of the spine review asks. At placement the chain lies
within the estimate and the select and take 5 ps over its upper end, with
ideal clocks and estimated wires. Routed, the worst chain path starts at
station 1, and the paths from station 7 meet setup by more.

The report fails where a group finds no path. With ``out_data`` misspelt in
a copy of scripts/spine_groups.tcl, given as ``SPINE_GROUPS``, both stages
stopped with ``PATHS-ERROR: gather chain: to pattern u_egress.out_dat[*]*/D
matches no pin`` and make exited with status 2, on run F14's build and on
the new one. A placed database given as unplaced, a missing final database
and end patterns without a constrained path stopped it as well.

8 Sign-off before the release
=============================

Before the release run, the sign-off command ran on the candidate layouts
with ``--only``, each into a folder of its own. On C2 every check but drc,
the bench, coverage and mutants passed except three. The electrical check
found two port buffers over the slew limit in the shift mode, which C3
mends (section 4). The levels check found no run of the tile's own that had
judged the tile's GDS in that build, and goals found no bench or size figure
in a run without those checks, as expected of such a run. On C3 slack,
electrical, clocks, drop and routing passed, with a drop of 1.26% on VDD and
1.16% on VSS. The cluster's figures in runs/signoff.csv come from a
``--record --only size,placement,routing,slack,power,exceptions`` run on C3.
That run had no tile power, so its cluster power (6.39 mW, the top alone) was
not taken, and the power row keeps 638.94 mW.

9 Probes
========

The review row SP2 (doc/design_review.rst section 3) rests on a probe of the
RTL in a scratch copy outside the repository, which is not one of the
project's checks. With ``u_issue.half_blocked`` forced to 0, so that
SetOVNLayout and ExecuteStreaming of an output half no longer wait while a
tile drains it, the locked runs ``backpressure``, ``workload``, ``layouts``
and ``random_2`` still passed, and ``r8_two_layer`` failed at egress beat 9.
The one locked run that withholds egress credits across a layer boundary
that reuses a half (``backpressure``) therefore does not depend on the rule,
because its Write of four output VNs fits in the tile's drain skid and the
station's gather entries. The gap is listed for the next testbench change.

10 Not checked
==============

The placement trials P1 to P12 were judged at global routing and not
routed. No trial moved the column groups 1 to 3 from 16 to 84 um of their
tile spans but P8. The ingress port clock trial (R3, R4, R8) was not tried
with a lead below 20 ps. drc ran on the release layout only, in the release
run.
