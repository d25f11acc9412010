.. ============================================================================
.. cluster_floorplan.rst : stations under their tiles, three layouts
.. ============================================================================

=====================================
Stations under their tile columns
=====================================

1 Aim
=====

Each station ``g_station[N].u_station`` serves tile N alone, through about
400 wires to the tile's pin edge. The aim was to place every station in the
spine under the column of its tile: its centroid within the tile's x-span and
at least 90% of its cells within that span widened by half a channel. In
release 1.0 (cluster run X) the placer packed the spine's logic west of about
x = 350 um, and ``make targets`` finds 9.9% to 85.3% of each station's
registers in its column, with the centroids of stations 0, 3, 4 and 7 at
x = 202 to 310 um (runs/targets.rst).

Synthesis flattens the top, so only registers keep a station's name. For these
layouts synthesis kept the ingress, issue, load, station and egress units
apart and wrote a flat netlist whose cell names carry each unit's path
(19,915 cells against 17,994). ``flow/kmte_cluster/station_regions.tcl``
(commit b7951a4) then held each station's cells to a band of the spine along
its tile, by a region and group of its own before the first global
placement. Other cells could still be placed in the bands.

2 Layouts
=========

The three layouts and the first global route of each are given in the table
below. Run F1 is the same flow without regions, on the flat netlist, for
comparison. Overflow is in tracks over the adjusted capacity, wire length is
the router's total after the first route.

====  =====================================  ================  ==========  ===========
Run   Regions                                 Egress unit       Overflow    Wire (um)
====  =====================================  ================  ==========  ===========
Y1    stations in the outer thirds            free              10,101      895,866
Y2    stations in the outer quarters          west, column 0    46,728      1,033,998
Y3    stations in the outer thirds            middle, column 1  about       not reached
                                                                47,500
F1    none                                    free              214         625,954
====  =====================================  ================  ==========  ===========

Y3's global route was stopped in its congestion rounds, which read 47,415 to
49,016 tracks. Y1 ran to the end with the router's buffering against coupling
still on (the setting did not take effect in that run), and its global
routing added 13,133 buffers and 8,000 hold buffers.

3 Cause
=======

With the stations under their tiles, the buses that serve all stations run
the length of the spine: the 256-bit load bus and the 64-bit descriptor bus
out to every station, and the 256-bit gather data of all eight stations into
the egress unit, which synthesis builds as a tree of OR gates. In run X these
buses were short, because the stations sat beside the ingress, issue, load
and egress units in the west half, and the long wires were those from the
stations to their tiles. Placement wire length (half perimeter) rose from
503,000 um in run X to 700,000 um in Y1, almost all of it on nets that the
placement repair had buffered for length.

In Y1 the egress unit settled in the channel between the second and third
columns, where the gather tree and the 256 ``out_data`` wires met: 8,736 of
the 10,101 tracks lay at x = 240 to 300 um. Holding the egress unit at the
west end (Y2) pushed the ingress unit, the largest unit at 3,807 cells, out
of the west end into the middle of the spine, away from its 256 ``in_data``
pins, and the overflow spread over x = 100 to 280 um. Holding it beside the
ingress unit under the second column (Y3) overflowed as much. The clock trees
of Y2 and Y3 also degraded (404.6 and 371.9 ps of skew at the tree, register
slews up to 191 ps), against 204.2 ps and 38.0 ps in F1.

4 Outcome
=========

The floorplan of release 1.0 is kept, and the station target stays open in
``signoff/pending`` with the figures of the release run. Meeting it needs the
spine's buses arranged for it, for example a gather chain that ORs each
column's two stations and passes the result west column by column, which is a
change of the RTL that no failing test asks for.
