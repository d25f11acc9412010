.. ============================================================================
.. hold_buffers.rst : hold buffers of cluster run X by path
.. ============================================================================

============
Hold buffers
============

1 Report
========

The flow added 9,703 hold buffers to the top of cluster run X: 5,625 in the
hold repair after the clock tree, 3,032 at global routing and 1,046 in the ECO
round. They are the instances named ``hold*`` (BUFx2, BUFx4 and HB1 to HB4).
``make hold-classes`` follows each one through its chain of buffers up to the
driver and down to the loads, and classes it by the path that it serves. Where
the chain meets a gate, the start or end point of the worst hold path through
the buffer is taken instead. The stage that added a buffer is the first stage
database of the same build that holds its name. The final database is timed
with its extracted wires and the functional layout constraints
(``kmte_cluster.flow.sdc``), once at each corner, on the tile views of that
corner.

The figures below come from the release build, read with the command below,
where ``$release`` is the ``build/`` folder of the release 1.0 checkout.

.. code-block:: text

   make -j 4 hold-classes HOLD_EXPECTED=9703 \
     HOLD_RESULTS=$release/kmte_cluster/orfs/results/asap7/kmte_cluster/base \
     HOLD_TILE_VIEWS=$release/kmte_tile/abstract \
     HOLD_DIR=<output folder>

It writes ``fast.txt`` and ``slow.txt`` (tables and example paths) and
``fast.tsv`` and ``slow.tsv`` (one line for each buffer). The target fails
when the database holds no hold buffer, when the classes or the stages do not
add up to the number of hold buffers, when the last stage's buffers are not
those of the database, when a name list is incomplete, and when the count
differs from ``HOLD_EXPECTED``.

2 Classes
=========

The classes of the fast session are given in the table below by the stage
that added them. No buffer was first seen in ``5_3_fillcell.odb`` or
``6_final.odb``, and none was missing from a stage after its first.

======================  ========  ==========  =========  =====
Class                   4_1_cts   5_1_grt     5_4_eco    Total
======================  ========  ==========  =========  =====
Scan link               5,055     2,169       949        8,173
in_data into ingress    504       236         0          740
Other input port        3         4           0          7
Tile pin to station     56        562         0          618
Station to tile pin     0         0           0          0
Register to register    5         61          95         161
Other                   2         0           2          4
Total                   5,625     3,032       1,046      9,703
======================  ========  ==========  =========  =====

The other input ports are ``in_valid`` (3) and ``in_last`` (3), into the
ingress unit, and ``scan_in[4]`` into ``scan_lockup_in_4`` (1). The four
others are chains from ``u_load_dist`` and ``u_cfg_decode`` registers that
fan out to both a functional D pin and a scan input. The slow session agrees
except for four ECO buffers, which it puts under other instead of scan link,
because the worst path through a gate ends at a D pin there.

The table below gives the fast-corner hold slack of the paths through the
buffers, and the same slack less the delay of the hold cells on the path.
The second figure leaves out the change of wire and load that removing the
cells would bring, so it is an estimate.

======================  ==============  ===============  ========  =========  =======
Class                   Slack median    Without cells    Below 0   0 to 20    Over 20
======================  ==============  ===============  ========  =========  =======
Scan link               35.1 ps         6.6 ps           1,018     7,036      119
in_data into ingress    34.1 ps         -32.4 ps         726       8          6
Other input port        37.2 ps         -16.8 ps         6         1          0
Tile pin to station     92.8 ps         37.3 ps          6         172        440
Register to register    38.7 ps         19.9 ps          0         83         78
Other                   40.4 ps         20.0 ps          0         3          1
======================  ==============  ===============  ========  =========  =======

At SS the scan links keep a median of 35.7 ps without the cells and only 7
fall below 0, so the fast corner is the one that the scan buffers answer.

3 Scan links and clock leaves
=============================

A scan link is one register output and the scan input that it reaches. Of
the 5,694 links that carry hold buffers, 11 join two flops on the same clock
leaf net and 5,683 join registers on different leaves. The table below gives
the spread at FF of the tree difference (capture minus launch, early arrivals
at both clock pins) and of the skew that the hold check sees (late capture
minus early launch, less the reconvergence credit).

==========================  =====  =======  ======================  ======================
Links                       Links  Buffers  Tree difference         Check skew
==========================  =====  =======  ======================  ======================
Same leaf, flop to flop     11     11       -0.2 / 0.0 / 0.4 ps     0.0 / 0.4 / 0.9 ps
Other leaf, flop to flop    5,675  8,159    -12.0 / 0.3 / 14.4 ps   1.9 / 17.8 / 35.6 ps
Other leaf, tile to latch   8      8        61.8 / 96.0 / 96.6 ps   92.1 / 127.8 / 128.8 ps
==========================  =====  =======  ======================  ======================

Each cell gives the minimum, median and maximum. A buffer that serves two
links is counted with each. At SS the check skew of the flop-to-flop links on
different leaves is 5.4 / 32.5 / 57.4 ps. The eight links from the tiles'
``scan_out`` pins into the output lockup latches are held to the tile budget
(``set_min_delay -ignore_clock_latency``), so their skew does not enter their
check.

4 Causes
========

Scan links. The chains are stitched by location after global placement,
before the clock tree exists, and the tree then groups the flops into leaves
by its own measure. Only 11 of the 5,694 links end up on one leaf. Across
leaves the early and late derates apply to the branches below the common
point, and the hold check of a direct QN to SI link sees a median skew of
17.8 ps at FF against 0.4 ps on a shared leaf. With the 8 ps hold uncertainty,
a hold time of about 10 ps and the flow's hold margin of 20 ps, 7,036 of the
8,173 buffers sit on links that met hold without them but stayed under the
margin. The median path at FF is given below.

.. code-block:: text

      1.2  234.8 ^ u_issue.guard[2][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     41.3  276.1 v u_issue.guard[2][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     16.3  292.4 v hold8102/Y (HB1xp67_ASAP7_75t_R)
     13.0  305.5 v hold20910/Y (HB1xp67_ASAP7_75t_R)
      2.6  268.0 ^ u_issue.g_entry[0].stored[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  276.0   clock uncertainty
    -15.2  260.8   clock reconvergence pessimism
      9.5  270.4   library hold time
           35.1   slack (MET)

The capture flop sits behind the ``u_issue.g_entry[0]`` clock gate, and the
launch flop on a free-running leaf. Without the two cells the link has about
6 ps of slack.

in_data into ingress. The ingress inputs have a minimum input delay of 0
from the mean register arrival (237.3 ps at FF), and the ``u_ingress.port_data``
registers that capture them sit on leaves that arrive later (275.0 ps for
``port_data[96]``), with no common clock path to credit. The input buffer
alone leaves these paths about 32 ps short, so these buffers answer real
violations. The hold repair after the tree reported its worst end at one of them
(``u_ingress.port_data[174]``, -51.4 ps).

Tile pin to station. These 618 buffers are mostly on ``dr_data`` (503),
``desc_ready`` (42) and ``dr_valid`` (28), and 562 of them were added at global
routing. The paths start at the tile pins under the tile budgets
(``set_min_delay -ignore_clock_latency`` of -15 ps for the drain outputs), and
in the final database they keep 81.9 to 111.8 ps at FF and at least 146.2 ps
at SS. Without the cells 440 of them would still have more than 20 ps. The
final database does not show which check the repair at global routing
answered.

Register to register and ECO. The 161 register buffers run mostly from
``u_load_dist`` into ``g_station[4]`` and ``g_station[0]``, through gates,
with a median of 19.9 ps without the cells, so they are margin buffers too.
The ECO round repairs hold to 10 ps. Its log reports no hold violation before
the repair and still inserts 1,046 buffers on endpoints that met hold
narrowly, 949 of them on scan links.

.. code-block:: text

   4_1_cts.log   [INFO RSZ-0046] Found 5459 endpoints with hold violations.
   4_1_cts.log   [INFO RSZ-0032] Inserted 5625 hold buffers.
   5_1_grt.log   [INFO RSZ-0046] Found 1245 endpoints with hold violations.
   5_1_grt.log   [INFO RSZ-0032] Inserted 3032 hold buffers.
   5_4_eco.log   [INFO RSZ-0033] No hold violations found.
   5_4_eco.log   [INFO RSZ-0032] Inserted 1046 hold buffers.

5 Checks and limits
===================

The checks of the target were seen to fail on the bad inputs in the table
below, each run on the release build.

===============================================  ==============================================================
Input                                            Result
===============================================  ==============================================================
``HOLD_DB`` set to ``3_place.odb``               fails: the database holds no hold buffer
Copy of ``6_final.odb`` with inverter            fails: classes hold 9703 of 9704 hold buffers, not a buffer
``_23886_`` renamed ``hold_inverter``
Stage databases of the tile's results            fails: last stage differs, 8280 buffers in no stage database
Name list of ``5_1_grt`` without its count line  fails: name list incomplete
``HOLD_EXPECTED=9702``                           fails: 9703 hold buffers, 9702 expected
===============================================  ==============================================================

The fast session gives the same tables with the constraints of release 1.0
as with the current ones. The stage databases were compared by instance name
only. A buffer removed and added again under the same name would count at
its first stage, but no buffer is missing from a stage after its first.
The databases of the tree and global routing stages were not timed with
their own parasitics, so the slack that each repair saw is not reproduced
here, and the cause of the tile-pin buffers stays open.

6 Release 1.1
=============

Three changes act on the classes above. Hold is repaired to 10 ps after the
tree and at global routing, in place of 20 ps. The ECO round repairs hold
only when it is under its 10 ps target (runs/eco.rst). Once the tree exists,
``flow/kmte_cluster/scan_leaves.tcl`` links the top flops of each chain
again, leaf by leaf from east to west and nearest first within a leaf, with
the last flop of each chain left last, so that the links join flops of one
leaf: 8,203 of the 8,868 links in cluster run F14, against 1,558 before, and
33,275 um of links against 76,657 um. The classes of run F14 (``make
hold-classes`` on its final database, FF) are given in the table below,
beside run X.

======================  =============  ===================  ===============
Class                   Run X          Run F14, tree + GRT  Run F14 total
                                       + ECO
======================  =============  ===================  ===============
Scan link               8,173          135 + 288 + 214      637
in_data into ingress    740            468 + 0 + 204        672
Other input port        7              3 + 1 + 2            6
Tile pin to station     618            33 + 1,279 + 9       1,321
Register to register    161            22 + 143 + 3         168
Other                   4              0 + 4 + 0            4
Total                   9,703          661 + 1,715 + 432    2,808
======================  =============  ===================  ===============

- **Scan links** fell from 8,173 to 637 buffers. Of run F14's 450 links that
  still carry hold cells, 442 join flops on two leaves where one leaf's run
  ends and the next begins (check skew 14.0 ps median at FF), and 8 join a
  tile's ``scan_out`` to a lockup latch.
- **in_data into the ingress unit** stays a real miss: without the hold cells
  668 of these paths would fail hold. The port's minimum input delay of 0
  counts from the mean clock arrival, and the ingress registers behind
  ``in_data`` are clocked later than the mean. A tree that clocks them
  earlier would remove the class, which was not tried.
- **Tile pin to station** holds 1,321, almost all added at global routing.
  In the final database 428 of these paths keep more than 20 ps of hold
  without their hold cells and 35 would fail. Most are padding of endpoints
  that met the margin at global routing, which the router adds whenever the
  margin is not below 0, and which the flow keeps, since only a margin below
  0 turns it off.
- **Register to register** holds 168, and none of these paths would fail
  without its hold cells.

The ECO round of run F14 found hold at +9.8 ps, under its 10 ps target, and
added 432 hold buffers, 214 of them on scan links and 204 on ``in_data``.
