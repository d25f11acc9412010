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

No run has reached global routing, so no run has a figure for overflow or DRC
markers. Run 13 is the only one with a clock tree.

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

3 Records
=========

The runs that decided something have a record of their own.

=============================  ==============================================
Record                         Runs
=============================  ==============================================
``tile_first_placement.rst``   3, sizing of the tile core
``cluster_scan_enable.rst``    B to E, F and G, scan_en in the functional mode
``early_checks.rst``           early 1 and 2, the early sign-off check
=============================  ==============================================
