.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

====================
Plan review findings
====================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits with errors and mode changes, and
budgets across boundaries and corners. Each finding below was shown with its
failing case, and the plan was changed for each. The last column names the
bench run (``+test=NAME`` of tb/kmte_tb.sv, with the case it plays where one run plays several) or the flow run that covers it.

The findings of the first review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - A descriptor queue in the tile lets a second ExecuteStreaming start 34 cycles after issue, a Write that ends early in one tile start the next descriptor on different cycles, and a layout followed by an Execute wait for split-factor products.
     - No queue in the tile. The top issues a descriptor only when its engine is idle in all eight tiles. Write runs in its own drain engine. Layout products finish within the layout's busy time. Holds depend only on descriptors.
     - ``+test=r1_issue``, with assertions that every issue is on the pins of all tiles one cycle later and meets an idle engine, and ``make latency``, which measures the start in all eight tiles 3 cycles after issue in the release run (runs/targets.rst, runs/release.rst)
   * - R2
     - serious
     - Sum 10 holds 100. Accumulates of +10 to sum 10, +20 to sum 12 and +30 to sum 10 on consecutive cycles: the third read misses the first write, and one forwarding register no longer holds it, so 130 is written instead of 140.
     - The bank keeps the addresses and values of its last three results and the adder takes the newest match.
     - ``+test=r2_bank``
   * - R3
     - serious
     - ES1 reads bank A, ES2 swaps to B, a load fills A, ES3 swaps back to A. With queued descriptors the load reaches A while ES1 still reads it, so it is refused or overwrites B.
     - The top keeps packet order. A load is sent only after every earlier descriptor has started, and an Execute waits for earlier loads into the bank it reads. A load into the bank being read is refused and flagged.
     - ``+test=r3_swap``
   * - R4
     - serious
     - A reset of the cluster alone loses the router's credits for beats in the packet buffer, so after enough resets the ingress is dead. The egress counter loses or double-counts credits the same way.
     - ``in_ready`` low means reset, and neither side holds credits while it is low. After reset the cluster returns one credit per buffer entry and the router grants its egress credits again.
     - ``+test=reset``
   * - R5
     - serious
     - ROWS = 3 is chosen when ROWS = 4 synthesizes large. The cluster then peaks at 96 MACs per cycle and misses 88.
     - ROWS is chosen nearest the size only among values whose sustained run reaches 88 MACs per cycle with margin.
     - ``+test=workload`` at each ROWS, recorded in runs/rows_study.rst
   * - R6
     - serious
     - The reference's ExecuteMapping case study 2 with streaming (0, 2, 4) sends two sums of one PE row to one bank in one cycle.
     - The sequencer finds the collision from the descriptors and sends the second sum one cycle later, holding the array.
     - ``+test=edges`` (case r6_collision), with an assertion that no bank takes two sums in a cycle
   * - R7
     - serious
     - The reference's ExecuteStreaming case study with order 101, M_L0 = 2 and J_L1 = 2: step 1 needs VNs in two rows of a single-port bank, and columns 1 and 3 get the wrong VN.
     - The sequencer reads every VN row that a step needs and advances the array once every column head holds its byte.
     - ``+test=edges`` (case r7_multirow)
   * - R8
     - serious
     - A first-pass flag that a program forgets to set adds layer B's sums onto layer A's leftovers (507 instead of 7).
     - The flag is withdrawn. SetOVNLayout clears every sum that its layout covers, ordered with the accumulates.
     - ``+test=r8_two_layer``
   * - R9
     - serious
     - A mapping that multicasts one input VN to four columns reads every bank every cycle, so drains wait for compute to end and the workload reaches 87.9 MACs per cycle.
     - The Write runs in the drain engine while the next chunk computes into the other output half. The workload's mappings add four reduction groups across the columns, so banks have free read cycles.
     - ``+test=workload``
   * - R10
     - serious
     - The macros alone draw 2.7 W/mm2 over the tile of the plan (0.0102 mm2). At 3.5 to 4 W/mm2 with the stock grid, the top's share of the 3% drop limit is used up.
     - The split is 0.5% for the tile and 2.5% for the top, and the top mesh is sized for 4 W/mm2 over the tiles.
     - Sign-off ir at each level, estimates: 0.39% in the tile (tile run 33) and 1.18% at the top (cluster run F14), release 1.1 run, runs/release_1_1.rst
   * - m1
     - minor
     - A scan enable registered at the tile pin captures on the first shift edge.
     - ``clk``, ``scan_en`` and ``scan_mode`` are not registered at the tile pins.
     - ``make scan-shift`` on the routed netlists of both levels (runs/scan_shift.rst)
   * - m2
     - minor
     - A stationary bank that swaps only at an ExecuteStreaming boundary makes the first fill of a new chunk wait, or read a bank still being loaded.
     - Each ExecuteMapping names its stationary bank, so the fill of a new chunk reads the new bank at once.
     - ``+test=workload``, cycle count against model/budget.py

2 Second review
===============

A second reading of the plan and of the changes above found the cases below.
They changed the architecture, and the changes were reviewed the same way.

The findings of the second review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - serious
     - The next chunk's SetOVNLayout clears sums that the previous chunk's Write is still draining under missing egress credits.
     - SetOVNLayout, ExecuteStreaming and Write name an output half, with one layout per half. SetOVNLayout and ExecuteStreaming of half h wait at the top while any tile drains half h.
     - ``+test=workload`` and ``+test=backpressure``
   * - S2
     - serious
     - An early drain ready flag lets a Write reach a tile whose previous drain is stalled by the egress, and the new Write is lost.
     - Ready flags mean idle now. The drain flag rises only after the last beat has left the tile.
     - ``+test=backpressure``
   * - S3
     - serious
     - One sequencer flag cannot let an ExecuteMapping fill the shadow set during a stream and also keep a second ExecuteStreaming or a layout away from the running stream.
     - ``desc_ready`` has a mapping engine bit apart from the stream engine bit, and the top checks the bit of each opcode.
     - ``+test=r1_issue`` and ``+test=workload``
   * - S4
     - serious
     - A reset in mid-packet leaves the router sending the rest of a load packet, which the cluster then decodes as a header.
     - ``in_ready`` falls only in reset. On it the router abandons its partial ingress and egress packets and starts with a new packet.
     - ``+test=reset``
   * - S5
     - serious
     - An Execute that waits for every earlier load serializes weight loads with compute, and the workload falls below 88 MACs per cycle.
     - An Execute waits only for earlier loads into the bank it reads.
     - ``+test=workload``
   * - S6
     - serious
     - With one result packet per tile and Write, the egress serves one tile at a time at a quarter of its rate.
     - One result packet per Write carries all eight tiles, beat by beat in tile order, since every tile drains the same count.
     - ``+test=workload``
