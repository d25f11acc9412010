.. ============================================================================
.. cluster_route.rst : first routed cluster and its clock tree
.. ============================================================================

=================================
Cluster clock tree and routing
=================================

1 Flow
======

``make cluster-final`` takes the cluster from synthesis to GDS against the
views of the routed tile. The views are written from the tile's final
database with its extracted parasitics and its propagated tree, one layout
session per corner, from the tile constraints without driving cells
(``make tile-abstract``). Each view therefore carries the tile's own clock
insertion delay as its clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path``, and the tree builder of the cluster balances each tile
pin that much earlier than the spine's registers.

The tree is rooted at the clock pin in the southwest corner. Clock wires are
priced as M5 before the tree is built, as in the tile. After the tree the
constraints are read again, ``scan_en`` is buffered and setup and hold are
repaired at both corners. M8 and M9 get the platform's extraction resistance
before the final report, whose drop analysis stops on the mesh otherwise.

2 Causes and fixes
==================

2.1 Insertion delay (run I)
---------------------------

Run I was built with the stock buffer choice, RVT for the clock tree at both
levels. It routed with no router marker, but the clock reached the tile pins
at 347 to 358 ps at the slow corner and the top flops at up to 627 ps. The
tile's own tree then added 208 to 256 ps, so the tile flops were clocked at
about 611 ps, over the specification's 595 ps.

The path to ``u_tile_7/clk`` had seven buffers of 45 to 60 ps each (extracted,
slow corner):

.. code-block:: text

     1   12.8   25.0   25.3   28.6 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
     1   23.9   32.2   25.7   54.3 v clkbuf_1_0_0_clk/Y (INVx11_ASAP7_75t_R)
     1    9.0   52.0   60.9  115.2 ^ clkbuf_2_0_0_clk/Y (INVx6_ASAP7_75t_R)
     2   23.4   40.1   45.9  161.1 ^ clkbuf_3_0_0_clk/Y (BUFx12f_ASAP7_75t_R)
     2   17.4   28.6   52.6  213.7 ^ clkbuf_4_1_0_clk/Y (BUFx16f_ASAP7_75t_R)
     2   12.3   24.9   44.9  258.7 ^ clkbuf_5_2__f_clk/Y (BUFx12f_ASAP7_75t_R)
     2   16.8   26.6   43.0  301.7 ^ clkbuf_leaf_3_clk/Y (BUFx16f_ASAP7_75t_R)
                28.2    3.2  304.9 ^ u_tile_7/clk (kmte_tile)

The far tiles lie about 650 um from the clock pin, so the way there cannot be
much shorter. Cell delay is most of each stage, so both trees were given SLVT
buffers (``-buf_list`` of BUFx2 to BUFx16f, root BUFx16f). A trial of the
cluster's tree step alone on the placed database of run I, timed on placement
estimates, showed the tile pins at 312 to 323 ps and the median top flop at
522 ps. Run I's routed and extracted figures were 347 to 358 ps and 607 ps. The tile's own latency fell to 147 to 200 ps (tile run 26).

2.2 Result (run J)
------------------

Flat timing of run J (runs/flat_timing.rst) puts the latest clock arrival at
472.5 ps and the spread of the latest arrivals over all 76,694 flop and memory
clock pins at 62 ps, as the table below shows.

==============  =======  ===============  =============
Sinks           Count    Earliest (ps)    Latest (ps)
==============  =======  ===============  =============
Top flops       8,878    410.5            454.0
Tile flops      67,720   440.8            472.5
Memories        96       443.6            469.8
==============  =======  ===============  =============

The SLVT share stayed at 8.5% in the tile and 11.1% at the top
(``make targets``).

2.3 Routing
-----------

The first global route of run J left 2,033 tracks of overflow on 1,555 gcell
edges, and repair after it added 6,429 buffers on 580 long wires and 1,890
hold buffers, from 27,944 cells after the tree to 36,263. The router still
finished with no marker, and the sign-off routing check found no marker, open
or short. The congestion has not been located yet. The number of buffers that
repair adds after global routing is a sign of detours in the spine, and the
next cluster run is to be judged on it.

3 Runs
======

The figures below are those of the flow's final report, extracted, at the slow
corner with the fast corner's hold beside it.

=====  ===============================  ========  =============  ======  ============
Run    Change                           WNS (ps)  Hold (ps)      Cells   Latest
                                                  slow / fast            clock (ps)
=====  ===============================  ========  =============  ======  ============
I      routed tile views, RVT trees     0         +13.8 / +8.1   39,183  627 (top)
J      SLVT trees at both levels        0         +22.0 / +5.7   36,263  472.5 (flat)
K      tile pins cut, denser mesh       0         +40.1 / +15.2  36,280  492.4 (flat)
L      V6 cut pitch in the rail stacks  0         +46.9 / +15.5  35,539  487.2 (flat)
=====  ===============================  ========  =============  ======  ============

Sign-off on run J without the function and deck checks (``--only
logic,layout,timing``, run ``kmte_cluster.r2``) passed every check but equiv
and rtl. Both failed on the 16 tile scan inputs, which the RTL ties low and
the stitched layout drives from the lockup latches. They pass since the tile
scan inputs are held at 0 with ``scan_en`` under [[inserted]] (run
``kmte_cluster.eq``), which holds because a tile reads them only in shift.

4 Not done
==========

The congestion behind the overflow was not examined, and the drc and lvs
checks of the cluster are in the full sign-off run (runs/cluster_signoff.rst).
