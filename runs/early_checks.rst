.. ============================================================================
.. early_checks.rst : early sign-off checks of both placed levels
.. ============================================================================

=====================
Early sign-off checks
=====================

1 Runs
======

The early check reads the placed DEF of a level with its functional and shift
constraints at the slow, fast and typical corners, and judges the lock, the
constraints, the exceptions, the constrained endpoints and the taps. ``make
early`` writes both DEFs and runs both levels, each into
``build/LEVEL/early``, and fails when either level fails. Early 1 was run on
tile run 15 and cluster run F, early 2 on tile run 16 and cluster run G.

2 Faults and fixes
==================

The first tile check failed on the derates of the memories:

.. code-block:: text

   fail derate/func: g_bank[0].u_obank.u_sram.u_macro, g_bank[1].u_obank.u_sram.u_macro,
        g_bank[2].u_obank.u_sram.u_macro and 5 more: derated 5%, with a typical view only
        (at least 10% each way)

The kit's memories have one typical Liberty view, which the flow reads at every
corner. Both tile constraint sets now derate the two memory cells by 10% early
and late, in place of the corners they lack. The tile views carry the derate
into the cluster, since they are written from the same constraints.

The first cluster check could not run:

.. code-block:: text

   error run: corner TT: there is no file build/kmte_tile/abstract/kmte_tile_typical.lib

The cluster configuration names a typical view of the tile, which the flow did
not write. ``make tile-abstract`` now writes the typical view from the kit's
TT libraries, in a session of its own like the slow and fast views.

The [files] tables of both configurations pointed at ``build/LEVEL/results``,
which the flow never writes. They now name the synthesized netlist and the
placed DEF that the flow writes, and the final GDS that routing will write.
Both configurations also got the [[inserted]] entry for scan, and the cluster
got an [[allow]] entry for the 16 lockup latches and a [[crossing]] entry of
scheme ``reset`` for ``rst_n`` in the functional mode. The early check does
not judge these entries, because structure, crossings and equivalence are
checks of the whole run.

While the modes were read, the shift constraints were found to hold scan_en at
1 at both levels, so scan_en was timed in no mode. They now leave it free
(``cluster_scan_enable.rst``). The tile then times 44,496 endpoints in place of
35,850, and every check that passed before still passes.

3 Results
=========

The table below gives the verdicts of both early checks before and after the
fixes.

======================  ==========================  ==========================
Check                   Early 1                     Early 2
======================  ==========================  ==========================
Tile lock               pass                        pass
Tile placement (taps)   pass                        pass
Tile exceptions         pass                        pass
Tile constrained        pass                        pass
Tile sdc                fail, 10 of 20 items        fail, 12 of 20 items
Tile verdict            SIGNOFF FAIL                SIGNOFF FAIL
Cluster lock            pass                        pass
Cluster placement       pass                        pass
Cluster sdc             error, no typical view      pass, 20 of 20 items
Cluster constrained     error, no typical view      pass, 19 of 19 items
Cluster exceptions      error, no typical view      pass, 3 of 3 items
Cluster verdict         SIGNOFF FAIL                SIGNOFF PARTIAL
======================  ==========================  ==========================

4 Open
======

The tile still fails the port items of the sdc check in both modes:

.. code-block:: text

   fail input_delay/func: desc_data[23], desc_data[24], desc_data[25] and 109 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.519] ns as written at SS)
   fail driver/func: clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The tile configuration gives no port budget, driver or load, and its limits
file is locked. The command is right here. The budgets belong in
``signoff/kmte_tile.toml``, and the tile stays at SIGNOFF FAIL, and ``make
early`` fails, until they are added. The entries below state the budgets that
the tile constraints already use. A copy of the configuration with them, kept
outside the project, ended in SIGNOFF PARTIAL on the run 16 DEF.

.. code-block:: toml

   [[timing.port]]
   name = ["clk"]
   modes = ["func", "shift"]
   driver = "BUFx4_ASAP7_75t_R"

   [[timing.port]]
   name = ["*"]
   modes = ["func"]
   input_pct = [0.0, 55.0]
   output_pct = [0.0, 55.0]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 10.0

   [[timing.port]]
   name = ["*"]
   modes = ["shift"]
   input_pct = [0.0, 40.0]
   output_pct = [0.0, 40.0]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 10.0

No fault of the command itself was seen. The early check does not judge
slack, clock latencies or what a port delay counts from, so the budgets are
still to be proved by the whole run after routing.
