.. ============================================================================
.. runs.rst : table of flow runs and early checks
.. ============================================================================

=========
Flow runs
=========

1 Conditions
============

Every timing figure is taken at the slow corner (SS, 0.63 V, 100 C) with a
943 ps clock, 28 ps of setup uncertainty and 5% derates on cells and nets,
before the clock tree (ideal clock). Hold is given at the slow and at the fast
corner. A placed run is ``3_place.odb`` after detailed placement and setup
repair, with the scan flops swapped in and the chains stitched. Area counts
standard cells without macros or tiles. Runs 1 to 3 and 7 give the area after
synthesis and the later runs the area as placed. Cluster runs use the views of
the tile run named in the record.

From run 18 on, the tile is timed with its clock tree propagated, on the
parasitics of the stage reached: placement estimates after the tree, global
routes after global routing, and extraction by the platform's rules, read at
both corners, after detailed routing. Area and cells then leave out taps and
fill. Overflow is that of the last global route, and DRC counts the router's
markers after detailed routing. Run 13 was a trial of the tree alone.

2 Runs
======

The table below lists every run of the flow and of the early sign-off check.
Runs 1 and 2 were made on a throwaway stub of the tile. Runs 15 to 17, F and G
were made on the committed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 9 22 9 10 13 9 7 9 9

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 1
     - tile stub
     - placed
     - +39.5
     - 0
     - not taken
     - not run
     - not run
     - 1,249
     - 8,984
   * - 2
     - tile stub
     - placed, ci-flow pass
     - +51.5
     - 0
     - not taken
     - not run
     - not run
     - 2,100
     - 14,963
   * - 3
     - tile
     - placed (core 122 um)
     - +29.3
     - 0
     - +21.6 / -8.8
     - not run
     - not run
     - 4,919
     - 33,976
   * - 4
     - tile
     - global placement, equivalence failed
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - not taken
   * - 5
     - tile
     - global placement, equivalence inconclusive
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - not taken
   * - 6
     - tile
     - global placement, ci-flow pass
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - 30,798 synthesized
   * - 7
     - tile
     - placed
     - +16.7
     - 0
     - not taken
     - not run
     - not run
     - 5,011
     - 34,523
   * - 8
     - tile
     - placed
     - +16.6
     - 0
     - +20.6 / -5.3
     - not run
     - not run
     - not taken
     - 33,076
   * - A
     - cluster
     - placed
     - -340.7
     - -3,300.5
     - not taken
     - not run
     - not run
     - not taken
     - 18,574
   * - B
     - cluster
     - placed
     - -244.2
     - -2,603.0
     - +20.6 / +5.5
     - not run
     - not run
     - not taken
     - 18,446
   * - 9
     - tile
     - placed
     - +20.4
     - 0
     - not taken
     - not run
     - not run
     - not taken
     - 33,596
   * - C
     - cluster
     - placed
     - -195.6
     - -1,034.0
     - +19.4 / +2.9
     - not run
     - not run
     - not taken
     - 18,276
   * - 10
     - tile
     - placed
     - +21.9
     - 0
     - +21.5 / -11.8
     - not run
     - not run
     - not taken
     - 33,738
   * - D
     - cluster
     - placed
     - -217.7
     - -1,188.9
     - +20.7 / +5.4
     - not run
     - not run
     - not taken
     - 18,735
   * - 11
     - tile
     - placed
     - +25.7
     - 0
     - +21.4 / -10.4
     - not run
     - not run
     - not taken
     - 33,603
   * - E
     - cluster
     - placed
     - -213.5
     - -1,138.6
     - -31.1 / -22.6
     - not run
     - not run
     - not taken
     - 22,227
   * - 12
     - tile
     - global placement, ci-flow pass
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - not taken
   * - 13
     - tile
     - clock tree trial, repaired
     - +14.1
     - 0
     - +20.0 (after 4,073 hold buffers)
     - not run
     - not run
     - not taken
     - not taken
   * - 14
     - tile
     - placed, ci-flow pass
     - +19.5
     - 0
     - +21.3 / +0.1
     - not run
     - not run
     - not taken
     - 32,888
   * - 15
     - tile
     - placed, views written
     - +27.3
     - 0
     - +21.5 / -8.5
     - not run
     - not run
     - 5,533
     - 32,825
   * - F
     - cluster
     - placed
     - -0.02
     - -0.02
     - +7.5 / -1.5
     - not run
     - not run
     - 4,805
     - 22,333
   * - early 1
     - tile
     - early check on run 15: FAIL (sdc)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - 32,825
   * - early 1
     - cluster
     - early check on run F: FAIL (no typical tile view)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - 22,333
   * - 16
     - tile
     - placed, views written
     - +29.0
     - 0
     - +21.7 / 0.0
     - not run
     - not run
     - 5,539
     - 32,797
   * - G
     - cluster
     - placed
     - -5.5
     - -5.5
     - +20.7 / +5.9
     - not run
     - not run
     - 4,804
     - 22,333
   * - early 2
     - tile
     - early check on run 16: FAIL (sdc, port budgets)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - 32,797
   * - early 2
     - cluster
     - early check on run G: PARTIAL
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - 22,333
   * - early 3
     - tile, cluster
     - early checks on runs 16 and G with the tile port budgets added: PARTIAL at both levels (``make early``)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - 32,797 / 22,333
   * - 17
     - tile
     - global placement, ci-flow pass
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - not taken
   * - 18
     - tile
     - clock tree, repaired (memory clocks on copies of the nearest leaf)
     - +5.7
     - 0
     - +30.0 / +19.1
     - not run
     - not run
     - 5,820
     - not taken
   * - 19
     - tile
     - global route (memory clocks sized to the mean latency)
     - +14.3
     - 0
     - +27.5 / +20.0
     - 0
     - not run
     - 5,850
     - 38,002
   * - 20
     - tile
     - detailed route of run 19
     - +20.8
     - 0
     - +27.8 / +16.2
     - 0
     - 2
     - 5,850
     - 38,002
   * - 21
     - tile
     - routed, GDS written (memory stacks parted)
     - +21.1
     - 0
     - +39.4 / +15.5
     - 0
     - 0
     - 5,866
     - 38,014
   * - timing 1
     - tile
     - sign-off timing checks on run 21: FAIL (shift hold and port buffer of scan_en)
     - +27.2
     - 0
     - -48.4 (worst)
     - not run
     - not run
     - 5,866
     - 38,014
   * - 22
     - tile
     - global route (scan_en freed with its setup)
     - +9.6
     - 0
     - +41.5 / +20.0
     - 0
     - not run
     - 5,918
     - 38,677
   * - 23
     - tile
     - routed, GDS written (scan_en buffered and hold-repaired)
     - +17.7
     - 0
     - +36.7 / +15.3
     - 0
     - 0
     - 5,860
     - 37,909
   * - timing 2
     - tile
     - sign-off timing checks on run 23: PARTIAL, all timing checks pass
     - +23.5
     - 0
     - +35.5 / +15.4
     - not run
     - not run
     - 5,860
     - 37,909
   * - 24
     - tile
     - global placement, ci-flow pass
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - not taken
   * - H
     - cluster
     - placed, on tile views of the parted stacks
     - -9.9
     - -9.9
     - not taken
     - not run
     - not run
     - not taken
     - not taken
   * - early 4
     - tile, cluster
     - early checks on the placed tile of runs 21 to 23 and on run H: PARTIAL at both levels (``make early``)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - not taken
   * - sign-off 1
     - tile
     - full sign-off run on run 23, extracted: FAIL on gatesim, structure and ir (runs/tile_signoff.rst)
     - +23.5
     - 0
     - +15.4 (worst corner)
     - 0
     - 0
     - 5,860
     - 31,523 synthesized
   * - sign-off 2
     - tile
     - full sign-off run on run 23 with --record: FAIL on ir only (1.19%), mutants open (runs/tile_signoff.rst)
     - +23.5
     - 0
     - +15.4 (worst corner)
     - 0
     - 0
     - 5,860
     - 31,523 synthesized
   * - 25
     - tile
     - routed, GDS written; M5 straps every 2.16 um
     - +21.0
     - 0
     - +30.0 / +10.4
     - 1
     - 0
     - 5,826
     - 37,437
   * - ir 1
     - tile
     - sign-off power and ir on run 25: ir 0.40% (runs/tile_ir_grid.rst)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - 5,826
     - 37,437
   * - 26
     - tile
     - routed, GDS written; SLVT clock buffers
     - +20.9
     - 0
     - +38.8 / +16.7
     - 1
     - 0
     - 5,819
     - 37,213
   * - I
     - cluster
     - routed, GDS written; routed tile views (run 25), RVT trees
     - 0
     - 0
     - +13.8 / +8.1
     - 2,033
     - 0
     - 5,853
     - 39,183
   * - J
     - cluster
     - routed, GDS written; tile run 26, SLVT trees (runs/cluster_route.rst)
     - 0
     - 0
     - +22.0 / +5.7
     - 2,033
     - 0
     - 5,602
     - 36,263
   * - flat 1
     - tile, cluster
     - flat timing of run J with run 26 in every tile: FLAT PASS (runs/flat_timing.rst)
     - 0
     - 0
     - +22.0 / +5.7
     - not run
     - not run
     - not taken
     - 334,039 flat
   * - sign-off 3
     - tile
     - sign-off without function checks on run 26 (``kmte_tile.r25``): every check passes, ir fails only on its stale pending row
     - +26.4
     - 0
     - +16.2 (worst corner)
     - 0
     - 0
     - 5,819
     - 31,523 synthesized
   * - sign-off 4
     - cluster
     - sign-off of logic, layout and timing on run J (``kmte_cluster.r2``): equiv and rtl fail on the tile scan inputs, the rest pass
     - 0
     - 0
     - +6.8 (worst corner)
     - 0
     - 0
     - 5,602
     - 18,174 synthesized
   * - sign-off 5
     - tile
     - full sign-off run on run 26: SIGNOFF PASS, 27 checks (runs/tile_signoff.rst)
     - +26.4
     - 0
     - +16.2 (worst corner)
     - 1
     - 0
     - 5,819
     - 31,523 synthesized
   * - sign-off 6
     - cluster
     - full sign-off run on run J: ir fails at 8.8%, drc stopped, every other check passes (runs/cluster_signoff.rst)
     - 0
     - 0
     - +6.8 (worst corner)
     - 2,033
     - 0
     - 5,602
     - 18,174 synthesized
   * - 27
     - tile
     - run 26 with its supply pins cut at the top's M7 straps
     - +20.9
     - 0
     - +38.8 / +16.7
     - 1
     - 0
     - 5,819
     - 37,213
   * - K
     - cluster
     - tile run 27, M7 every 10.501 um, M8 and M9 every 12.5 um
     - 0
     - 0
     - +40.1 / +15.2
     - 3,727
     - 0
     - 5,613
     - 36,280
   * - sign-off 7
     - tile
     - full sign-off run on run 27: SIGNOFF PASS, 27 checks (runs/tile_signoff.rst)
     - +26.4
     - 0
     - +16.2 (worst corner)
     - 1
     - 0
     - 5,819
     - 31,523 synthesized
   * - flat 2
     - tile, cluster
     - flat timing of run K with run 27: FLAT PASS (runs/flat_timing.rst)
     - 0
     - 0
     - +38.8 / +15.2
     - not run
     - not run
     - not taken
     - 334,056 flat
   * - sign-off 8
     - cluster
     - full sign-off run on run K: 29 checks pass, drc fails on 39,523 V6.S markers of the rail stacks, drop 0.98% (runs/cluster_signoff.rst)
     - 0
     - 0
     - +15.1 (worst corner)
     - 3,727
     - 0
     - 5,613
     - 18,174 synthesized
   * - L
     - cluster
     - run K with a 78 nm V6 cut pitch in the rail stacks
     - 0
     - 0
     - +46.9 / +15.5
     - 3,029
     - 0
     - 5,535
     - 35,539
   * - flat 3
     - tile, cluster
     - flat timing of run L with run 27: FLAT PASS (runs/flat_timing.rst)
     - 0
     - 0
     - +38.8 / +15.5
     - not run
     - not run
     - not taken
     - 333,315 flat
   * - sign-off 9
     - cluster
     - full sign-off run on run L: 26 checks pass, drc stopped at 228 of 330 windows with no V6.S marker (runs/cluster_signoff.rst)
     - 0
     - 0
     - not taken
     - 3,029
     - 0
     - 5,535
     - 18,174 synthesized
   * - 28
     - tile
     - 54% outline (128.52 um), output banks on run 27's strap phase (a first try left 684 router markers)
     - +21.1
     - 0
     - not kept / +16.7
     - not kept
     - 0
     - 5,815
     - 37,532
   * - M
     - cluster
     - 54% outline, views of run 28
     - 0 (latch)
     - 0
     - not kept / +13.8
     - 2,521
     - 0
     - 5,598
     - 35,798
   * - flat 4
     - tile, cluster
     - run M with run 28, first constraints: port table for the rebudget
     - 0
     - 0
     - +38.8 / +16.6
     - not run
     - not run
     - not taken
     - flat
   * - 29
     - tile
     - rebudgeted constraints (doc/spec.rst 5.1)
     - +24.3
     - 0
     - not kept / +16.5
     - not kept
     - 0
     - 5,842
     - 37,882
   * - N
     - cluster
     - placement density 0.32, views of run 29
     - 0 (latch)
     - 0
     - not kept / +3.2
     - 758
     - 0
     - not kept
     - not kept
   * - O
     - cluster
     - stations fenced under their tiles: stopped in global routing (583,682 tracks over on the first routes)
     - not reached
     - 
     - 
     - 
     - 
     - 
     - 
   * - P
     - cluster
     - half the spine's rail stacks, flow held to the tile budgets, views of run 30
     - 0 (latch)
     - 0
     - not kept / +17.0
     - 82
     - 0
     - not kept
     - not kept
   * - 30
     - tile
     - port buffers kept through repair
     - +16.9
     - 0
     - not kept / +16.2
     - not kept
     - 0
     - not kept
     - not kept
   * - 31
     - tile
     - a buffer for every port without one
     - not kept
     - 
     - 
     - 
     - 0
     - 
     - 
   * - R
     - cluster
     - scan budgets from the latches, views of run 31
     - -22.5 flow budget, 0 (latch)
     - 
     - +15.8 to +22.6 by the ECO round
     - 48
     - 0
     - 
     - 
   * - 32
     - tile
     - the clock port left out of the port buffers
     - +22.2
     - 0
     - not kept / +16.6
     - not kept
     - 0
     - 5,842
     - 37,800
   * - S
     - cluster
     - views of run 32; the ECO round repairs hold to 10 ps
     - -25.6 flow budget, 0 (latch)
     - 
     - +11.9 to +18.7 by the ECO round
     - 25
     - 0
     - 
     - 
   * - T
     - cluster
     - two delay buffers before each tile's scan_en
     - -54.0 flow budget
     - 
     - +13.2 to +14.9
     - 77
     - 0
     - 
     - 
   * - U
     - cluster
     - the same before the two west tiles only
     - -31.5 flow budget
     - 
     - +13.0 to +18.8
     - 30
     - 0
     - 
     - 
   * - V
     - cluster
     - scan_en tree held to its shift budget in the flow
     - -29.4 flow budget
     - 
     - +12.8 to +18.2
     - 30
     - 0
     - 
     - 
   * - flat 8
     - tile, cluster
     - run S with run 32: FLAT FAIL on one port margin (scan_en shift hold, -10.2 ps)
     - 0
     - 0
     - +38.7 / +16.6
     - not run
     - not run
     - not taken
     - flat
   * - 33
     - tile
     - budgets within the planned port shares
     - +19.1
     - 0
     - not kept / +16.4
     - not kept
     - 0
     - not kept
     - not kept
   * - W
     - cluster
     - views of run 33; the state of the sign-off build
     - -74.3 flow budget, 0 (latch)
     - 
     - +10.7 to +19.5 by the ECO round
     - 200
     - 0
     - 5,747
     - 38,364
   * - flat 12
     - tile, cluster
     - run W with run 33: FLAT FAIL on two port margins (runs/flat_timing.rst)
     - 0
     - 0
     - +31.6 / +16.4
     - not run
     - not run
     - not taken
     - flat
   * - X
     - cluster
     - views of run 33; the tiles' scan_en on a net of its own, latched scan outputs held to their -min budget; the state of the release build
     - -96.5 flow budget, 0 (latch)
     - 
     - +12.2 to +17.7 by the ECO round
     - 258
     - 0
     - 5,890
     - 38,956
   * - flat 13
     - tile, cluster
     - run X with run 33: FLAT PASS, every port margin positive (runs/flat_timing.rst)
     - 0
     - 0
     - +31.6 / +16.4
     - not run
     - not run
     - not taken
     - flat
   * - Y1
     - cluster
     - views of run 33; stations held to the outer thirds of the spine along their tiles (runs/cluster_floorplan.rst), routed
     - -132.2 flow
     - 
     - +10.7 before the ECO round
     - 10,101
     - not taken
     - not taken
     - 51,843 at global routing
   * - Y2
     - cluster
     - Y1 with the stations in the outer quarters and the egress unit at the west, global routing
     - -237.6 flow
     - 
     - +8.2 / +4.6
     - 46,728
     - not run
     - not taken
     - 44,738
   * - Y3
     - cluster
     - Y1 with the egress unit under the second column; stopped in global routing
     - not taken
     - 
     - not taken
     - about 47,500
     - not run
     - not taken
     - not taken
   * - F1 to F11
     - cluster
     - run X's placement without coupling buffers, hold to 10 ps; global routing trials (runs/cluster_congestion.rst)
     - -17.1 to -67.4 at global routing
     - 
     - 
     - 38 to 315 first, 80 to 360 last
     - not run
     - not taken
     - not taken
   * - F11
     - cluster
     - F8 with the chains ordered by clock leaf, routed; failed the workload on its final netlist
     - -0.0 (latch)
     - 
     - +10.6 before the ECO round
     - 134
     - 0
     - not taken
     - 26,984
   * - F12
     - cluster
     - F11 with each chain's last flop left last; two scan_out ports without a buffer of their own
     - -0.0 (latch)
     - 
     - +10.8 before the ECO round
     - 209
     - 0
     - not taken
     - 26,855
   * - F13
     - cluster
     - F12 with a buffer of its own on each scan_out port, at the last flop; three of them broke the slew limit
     - -0.0 (latch)
     - 
     - +10.2 before the ECO round
     - 110
     - not taken
     - not taken
     - not taken
   * - F14
     - cluster
     - F13 with the port buffers beside the ports; the state of the release 1.1 build
     - -0.0 (latch), 0 at sign-off
     - 
     - +9.8 before the ECO round, +7.7 at sign-off (FF)
     - 193
     - 0
     - 4,934
     - 26,909
   * - P1 to P12
     - cluster
     - release 1.2 RTL (gather chain, stations kept as modules) on run 33's views; region trials for the column groups and the port group to global routing (runs/spine_release_1_2.rst)
     - -0.0 to -973 at placement
     - 
     - 
     - 57 to 19,876 first, 52 to 414 last
     - not run
     - not taken
     - not taken
   * - R1
     - cluster
     - P10's floorplan, regions released after global placement, routed
     - -0.0 (latch)
     - 
     - +10.1 before the ECO round
     - 90
     - 0 (sign-off routing)
     - not taken
     - 32,365
   * - R2
     - cluster
     - R1 with hold repair at global routing only for ends that miss
     - -0.0 (latch)
     - 
     - +6.2 before the ECO round
     - 52
     - not run
     - not taken
     - 27,257 at global routing
   * - R3 to R8
     - cluster
     - R2 with the ingress port clock ahead of the mean (R3, R4, R8, not kept), no rail stacks across column group 0 (R4 to R8), column group 0 further west (R6); R8 failed sign-off hold and flat skew
     - -0.0 (latch)
     - 
     - +1.0 to +8.4 before the ECO round
     - 11 to 187
     - not run
     - not taken
     - 28,630 to 29,349
   * - R9, R10
     - cluster
     - R5 without the ingress port clock, at 7 and 8 threads (equal); drop 4.7% at sign-off
     - -0.0 (latch)
     - 
     - +5.7 before the ECO round
     - 12
     - not run
     - not taken
     - 29,255
   * - C1
     - cluster
     - R9 with every second rail stack, as in release 1.1 (equal to R2)
     - -0.0 (latch)
     - 
     - +6.2 before the ECO round
     - 52
     - 0 (sign-off routing)
     - not taken
     - not taken
   * - C2
     - cluster
     - R9 with a rail stack at every third strap across column group 0; two port buffers over the slew limit at sign-off
     - -0.0 (latch)
     - 
     - +5.8 before the ECO round
     - 26
     - 0 (sign-off routing)
     - 4,950
     - 28,897
   * - C3
     - cluster
     - C2 with the port buffers set beside their pins; the state of the release 1.2 build
     - -0.0 (latch), 0 at sign-off
     - 
     - +7.8 before the ECO round, +10.4 at sign-off
     - 86
     - 0 (sign-off routing)
     - 5,005
     - 29,332
   * - 34
     - tile
     - the mended RTL of runs/rtl_repair.rst, flow as released; scan_out[1] without a port buffer at sign-off
     - +26.3 at sign-off
     - 
     - +14.8 at sign-off (FF)
     - 
     - 0 (sign-off routing)
     - 5,818
     - not kept
   * - C4
     - cluster
     - the mended RTL on run 34's views; the scan_mode net over the slew limit at sign-off, which was stopped before drc
     - 0 (latch) at sign-off
     - 
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - 35
     - tile
     - 34 with port buffers judged by driver or loads; the state of the delivered build
     - +12.6 at sign-off
     - 
     - +41.3 / +17.1 at sign-off
     - 
     - 0 (sign-off routing)
     - 5,826
     - 37,171
   * - C5
     - cluster
     - C4 on run 35's views, scan_mode freed for repair after the tree; the state of the delivered build
     - -0.0 (latch), 0 at sign-off
     - 
     - +7.9 before the ECO round, +9.2 at sign-off
     - 23
     - 0 (sign-off routing)
     - 4,994
     - 29,432

3 Records
=========

The runs that decided something have a record of their own.

=============================  ==============================================
Record                         Runs
=============================  ==============================================
``tile_first_placement.rst``   3, sizing of the tile core
``cluster_scan_enable.rst``    B to E, F and G, scan_en in the functional mode
``early_checks.rst``           early 1 and 2, the early sign-off check
``tile_route.rst``             18 to 23, timing 1 and 2, tile tree and routing
``tile_signoff.rst``           sign-off 1 and 2, first full sign-off of the tile
``tile_ir_grid.rst``           25 and ir 1, denser M5 straps for the tile's drop
``cluster_route.rst``          I and J, cluster tree and routing
``cluster_signoff.rst``        sign-off 6, 8 and 9, full runs of the cluster, K and L
``flat_timing.rst``            flat 1 to 13, flat timing, the tile port table and the rebudget
``cluster_congestion.rst``     L to X and F1 to F12, the spine's global-route overflow
``cluster_floorplan.rst``      Y1 to Y3, the stations held under their tiles
``spine_release_1_2.rst``      P1 to P12, R1 to R10, C1 to C3, the spine along the data flow (release 1.2)
``hold_buffers.rst``           the hold buffers of runs X and F12 by path
``eco.rst``                    the ECO rounds of runs 28 to 33, M to X and F11
``handoff_sdc.rst``            the hand-off SDC resolved and read back on the release 1.0 build
``checkout_signoff.rst``       make signoff from a clean checkout of cfd4c3a (runs 33 and W)
``release.rst``                release 1.0, make signoff --release from a clean checkout of 0b7d49c (runs 33, X, flat 13)
``release_1_1.rst``            release 1.1, make signoff --release from a clean checkout of 7809a26 (runs 33, F14)
``release_1_2.rst``            release 1.2, make signoff --release from a clean checkout of 49588ff (runs 33, C3)
``release_1_3.rst``            release 1.3, make signoff --release from a clean checkout of d038fc5 (runs 33, C3)
``rtl_repair.rst``             34, 35, C4 and C5, four RTL repairs laid out, make signoff from a clean checkout of b3716b5
``worst_paths.rst``            the worst paths of runs 33 and X
``ci_time.rst``                time of make test before and after parallel jobs
``tile_mutants.rst``           the tile's mutants against the cluster testbench
``review_probes.rst``          each review fix taken out of a copy of the RTL (release 1.3)
``sp2_credits.rst``            egress credits withheld across a reused output half
``reset_rules.rst``            the resets of both levels, alone, in mid-traffic and the first access
``mutant_proofs.rst``          the surviving mutants given to the equivalence checker (runs 1 and 2)
``targets.rst``                own checks of utilization, channels, SLVT, latencies
``scan_shift.rst``             scan flush of both levels, placed and routed
=============================  ==============================================
