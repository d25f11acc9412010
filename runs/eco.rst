.. ============================================================================
.. eco.rst : timing ECO round on the routed databases
.. ============================================================================

==============
Timing ECO
==============

1 Stage
=======

``make tile-eco`` and ``make cluster-eco`` run flow/common/eco.tcl between
detailed routing and the final stage, and ``make tile-final`` and ``make
cluster-final`` depend on them. The round reads the router's filled database
(``5_3_fillcell.odb``) with the constraints of the routed stage, extracts the
wires with the platform's rules and reads them at both corners. It repairs
when setup slack is below 0, hold slack below 10 ps, or any slew or
capacitance limit is broken:

- fill is removed, global routing is opened for incremental changes, and
  ``repair_design``, setup repair and hold repair to 10 ps run;
- every cell that was not changed is locked while the new and resized cells
  are legalized;
- the wires of every net whose pins changed are removed, global routing is
  closed, detailed routing routes them, and fill goes back in.

The round writes ``5_4_eco.odb``, which the final stage reads as the routed
database, and its reports ``5_4_eco_before.rpt`` and ``5_4_eco_after.rpt``.
With nothing to repair it passes the database through. Because it always
starts from the router's database, a second round repeats the first, and a
new route always gets a new round.

2 Runs
======

The rounds of the runs on the 54% outline are given in the table below, with
the flow's own slack (extracted, both corners) before and after.

=========  ==============================  ==============================  ===============================
Run        Before                          After                           Change
=========  ==============================  ==============================  ===============================
tile 28    setup +21.1 ps, hold +16.7 ps   passed through                  none
tile 33    setup +19.1 ps, hold +16.4 ps   passed through                  none
cluster M  setup 0, hold +13.8 ps          passed through                  none
cluster R  setup -22.5 ps, hold +15.8 ps   setup -17.8 ps, hold +22.6 ps   5,210 hold buffers (to 20 ps)
cluster S  setup -25.6 ps, hold +11.9 ps   setup -25.0 ps, hold +18.7 ps   474 hold buffers, 7 nets routed
cluster W  setup -74.3 ps, hold +10.7 ps   setup -76.2 ps, hold +19.5 ps   1,047 hold buffers, 69 nets
                                                                           routed
cluster X  setup -96.5 ps, hold +12.2 ps   setup -96.5 ps, hold +17.7 ps   1,046 hold buffers, 87 nets
                                                                           routed
cluster    setup -0.0 ps, hold +10.6 ps    passed through                  none
F11
=========  ==============================  ==============================  ===============================

From run P on, the cluster's negative setup in the flow is that of the tile
budgets of constraints/kmte_cluster.flow.sdc, on the paths from the lockup
latches to the tiles' ``scan_in[0]`` pins. Such a path counts from the latch's
open edge and includes the time that the latch borrows at its input, which the
round cannot win back on the path itself. Flat timing measures these ports
within budget (runs/flat_timing.rst, flat 12 and 13), and sign-off times the real
paths. Round R repaired hold to the flow's 20 ps and added 5,210 buffers,
which led to the 10 ps of the later rounds.

3 Release 1.1
=============

Two changes took run X's round from -96.5 ps and 1,046 hold buffers to a
round that passes the database through (cluster run F11).

- **Latch paths.** The flow's budget from a lockup latch to a tile's
  ``scan_in[0]`` ignored clock latency, but the time that the latch borrows is
  measured against its own propagated clock. The skew between the latch and
  the reference register was therefore charged to the path: at tile 7 of run
  X the latch's clock came 76 ps ahead of the reference. The budget is
  dropped (constraints/kmte_cluster.flow.sdc), and the tile's own check at the
  pin, from its routed view, times these paths as sign-off does. On run X's
  database before its round, that check reads +26.2 ps at ``u_tile_7`` and
  +46.5 ps at ``u_tile_3``, where the budget read -96.5 and -75.7 ps. The
  setup WNS before the round is now that of the latches' own inputs, which
  borrow to exactly 0 (printed -0.0 ps).
- **Hold padding.** Run X's round found hold at +12.2 ps, above its 10 ps
  target, and still added 1,046 hold buffers. No constraint asked for them:
  the router pads endpoints that meet the hold margin narrowly, for coupling
  and variation, whenever the margin is not below 0 (1,252 endpoints in run
  X). The round now runs each repair only where its own target is missed, so
  hold repair runs only when hold is under 10 ps.

The tile's round passes its database through as before, and the tile's
``5_route.odb`` and ``6_final.def`` are byte for byte those of tile run 33.
