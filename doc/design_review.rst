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
bench run (``+test=NAME`` of tb/kmte_tb.sv, with the case it plays where one
run plays several) or the flow run that covers it. For every serious finding
whose fix is in the RTL it also names the probe that took the fix out of a
copy of the RTL and the first failure of the covering run without it
(runs/review_probes.rst, ``make review-probes``). Every covering run passes
on the design.

The findings of the first review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering run and probe
   * - R1
     - serious
     - A descriptor queue in the tile lets a second ExecuteStreaming start 34 cycles after issue, a Write that ends early in one tile start the next descriptor on different cycles, and a layout followed by an Execute wait for split-factor products.
     - No queue in the tile. The top issues a descriptor only when its engine is idle in all eight tiles. Write runs in its own drain engine. Layout products finish within the layout's busy time. Holds depend only on descriptors.
     - ``+test=r1_issue``, with assertions that every issue is on the pins of all tiles one cycle later and meets an idle engine, and ``make latency``, which measures the start in all eight tiles 3 cycles after issue in the release run (runs/targets.rst, runs/release.rst). Probe R1, with the issue unit reading the engine flags of tile 0 alone: station 7 asserts that a descriptor was offered while the tile engine was seen not ready.
   * - R2
     - serious
     - Sum 10 holds 100. Accumulates of +10 to sum 10, +20 to sum 12 and +30 to sum 10 on consecutive cycles: the third read misses the first write, and one forwarding register no longer holds it, so 130 is written instead of 140.
     - The bank keeps the addresses and values of its last three results and the adder takes the newest match.
     - ``+test=r2_bank``. Probe R2, with the bank forwarding only its newest result: egress beat 1 mismatches at cycle 486.
   * - R3
     - serious
     - ES1 reads bank A, ES2 swaps to B, a load fills A, ES3 swaps back to A. With queued descriptors the load reaches A while ES1 still reads it, so it is refused or overwrites B.
     - The top keeps packet order. A load is sent only after every earlier descriptor has started, and an Execute waits for earlier loads into the bank it reads. A load into the bank being read is refused and flagged.
     - ``+test=r3_swap``. Probe R3, with the tile accepting a load into the bank being read: tile 0 asserts a read and a write on bank 0 in one cycle.
   * - R4
     - serious
     - A reset of the cluster alone loses the router's credits for beats in the packet buffer, so after enough resets the ingress is dead. The egress counter loses or double-counts credits the same way.
     - ``in_ready`` low means reset, and neither side holds credits while it is low. After reset the cluster returns one credit per buffer entry and the router grants its egress credits again.
     - ``+test=reset``. Probe R4, with no credits returned after reset: the watchdog sees no beat in 20,000 cycles. Probe R4_egress, with the egress credit count kept through reset: the testbench fails on ``out_valid`` without an egress credit in a stall round at cycle 3127.
   * - R5
     - serious
     - ROWS = 3 is chosen when ROWS = 4 synthesizes large. The cluster then peaks at 96 MACs per cycle and misses 88.
     - ROWS is chosen nearest the size only among values whose sustained run reaches 88 MACs per cycle with margin.
     - ``+test=workload`` at each ROWS, recorded in runs/rows_study.rst. A size choice, not probed.
   * - R6
     - serious
     - The reference's ExecuteMapping case study 2 with streaming (0, 2, 4) sends two sums of one PE row to one bank in one cycle.
     - The sequencer finds the collision from the descriptors and sends the second sum one cycle later, holding the array.
     - ``+test=edges`` (case r6_collision), with an assertion that no bank takes two sums in a cycle. Probe R6, with every group of a row sent in its first cycle: the sequencer asserts that no switch setting routes the groups of an event (case r6_collision).
   * - R7
     - serious
     - The reference's ExecuteStreaming case study with order 101, M_L0 = 2 and J_L1 = 2: step 1 needs VNs in two rows of a single-port bank, and columns 1 and 3 get the wrong VN.
     - The sequencer reads every VN row that a step needs and advances the array once every column head holds its byte.
     - ``+test=edges`` (case r7_multirow). Probe R7, with one VN row read per element: egress beat 17 mismatches (case r7_multirow).
   * - R8
     - serious
     - A first-pass flag that a program forgets to set adds layer B's sums onto layer A's leftovers (507 instead of 7).
     - The flag is withdrawn. SetOVNLayout clears every sum that its layout covers, ordered with the accumulates.
     - ``+test=r8_two_layer``. Probe R8, with SetOVNLayout clearing no sums: egress beat 66 mismatches.
   * - R9
     - serious
     - A mapping that multicasts one input VN to four columns reads every bank every cycle, so drains wait for compute to end and the workload reaches 87.9 MACs per cycle.
     - The Write runs in the drain engine while the next chunk computes into the other output half. The workload's mappings add four reduction groups across the columns, so banks have free read cycles.
     - ``+test=workload``, which fails below 88 MACs per cycle. Probe R9, with the drain waiting until no accumulate is pending in either half: 73.69 MACs per cycle.
   * - R10
     - serious
     - The macros alone draw 2.7 W/mm2 over the tile of the plan (0.0102 mm2). At 3.5 to 4 W/mm2 with the stock grid, the top's share of the 3% drop limit is used up.
     - The split is 0.5% for the tile and 2.5% for the top, and the top mesh is sized for 4 W/mm2 over the tiles.
     - Sign-off ir at each level, estimates: 0.39% in the tile and 1.64% at the top in the release run of 1.3 (runs/release_1_3.rst). A flow finding, not probed.
   * - m1
     - minor
     - A scan enable registered at the tile pin captures on the first shift edge.
     - ``clk``, ``scan_en`` and ``scan_mode`` are not registered at the tile pins.
     - ``make scan-shift`` on the routed netlists of both levels (runs/scan_shift.rst). A flow finding, not probed.
   * - m2
     - minor
     - A stationary bank that swaps only at an ExecuteStreaming boundary makes the first fill of a new chunk wait, or read a bank still being loaded.
     - Each ExecuteMapping names its stationary bank, so the fill of a new chunk reads the new bank at once.
     - ``+test=workload``, cycle count against model/budget.py. Minor, not probed. The fix is a field of the descriptor format.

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
     - Covering run and probe
   * - S1
     - serious
     - The next chunk's SetOVNLayout clears sums that the previous chunk's Write is still draining under missing egress credits.
     - SetOVNLayout, ExecuteStreaming and Write name an output half, with one layout per half. SetOVNLayout and ExecuteStreaming of half h wait at the top while any tile drains half h.
     - ``+test=r8_two_layer``, ``+test=backpressure`` (case sp2_credits) and ``+test=workload``. Probe S1, with the issue unit's hold of an output half taken out: egress beat 9 of r8_two_layer mismatches.
   * - S2
     - serious
     - An early drain ready flag lets a Write reach a tile whose previous drain is stalled by the egress, and the new Write is lost.
     - Ready flags mean idle now. The drain flag rises only after the last beat has left the tile.
     - ``+test=backpressure`` (case sp2_credits) and ``+test=r1_issue``. Probe S2, with the drain flag raised while three output VNs are left to read: egress beat 123 of backpressure mismatches in case sp2_credits, and tile 4 asserts in r1_issue that a Write started while its drain was busy.
   * - S3
     - serious
     - One sequencer flag cannot let an ExecuteMapping fill the shadow set during a stream and also keep a second ExecuteStreaming or a layout away from the running stream.
     - ``desc_ready`` has a mapping engine bit apart from the stream engine bit, and the top checks the bit of each opcode.
     - ``+test=r1_issue`` and ``+test=workload``. Probe S3, with one sequencer flag for both engine bits: both runs deadlock and the watchdog fails them.
   * - S4
     - serious
     - A reset in mid-packet leaves the router sending the rest of a load packet, which the cluster then decodes as a header.
     - ``in_ready`` falls only in reset. On it the router abandons its partial ingress and egress packets and starts with a new packet.
     - ``+test=reset``. Probe S4, with ``in_ready`` also falling while the packet buffer is full: the testbench fails on ``in_ready`` low outside reset at cycle 32.
   * - S5
     - serious
     - An Execute that waits for every earlier load serializes weight loads with compute, and the workload falls below 88 MACs per cycle.
     - An Execute waits only for earlier loads into the bank it reads.
     - ``+test=edges`` (case s5_overlap, which twelve times follows a load into one streaming bank at once with an ExecuteStreaming on the other, within a cycle limit of 1,544 cycles from the cycle model) and ``+test=workload``. Probe S5, with an Execute waiting for every earlier load: the case takes 1,652 cycles and fails its limit.
   * - S6
     - serious
     - With one result packet per tile and Write, the egress serves one tile at a time at a quarter of its rate.
     - One result packet per Write carries all eight tiles, beat by beat in tile order, since every tile drains the same count.
     - ``+test=workload``. Not probed. The fix is the result packet format of the interface, and every run compares each result packet beat by beat in that format.

3 Spine review for release 1.2
===============================

The spine of release 1.2, with the stations under their tile columns and the
gather chain (sections 4 and 6.4 of doc/spec.rst), was reviewed in the same
way, and the plan was changed where a fix is given. Its rows are numbered SP1
to SP9.

The findings of the spine review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering run and probe
   * - SP1
     - serious
     - With a register at the west edge of each column group, a beat of column group c passes c + 1 registers. Station 2's beat taken in cycle t and station 4's taken in t + 2 are both in column group 0 in cycle t + 2 and are captured as one OR-ed beat, and station 3's beat, taken in t + 1, arrives after them. The result packet then has merged beats out of tile order, and ``out_last`` marks the wrong beat.
     - The chain is combinational from the stations' beat registers to the egress's output register, with the egress protocol of release 1.1 (select registered in the station, take in the cycle the egress reads the beat). A registered chain is used only if this fails placed timing, and then with one common take-to-arrival latency for all stations and an egress buffer sized for it.
     - ``+test=backpressure`` and ``+test=workload``, which compare each result beat and ``out_last`` in tile order, on the RTL and the netlists in the sign-off run, and ``make paths`` (gather chain, setup at SS at placement and at sign-off). Probe SP1, with a register at the west edge of each column group: egress beat 2 mismatches in both runs.
   * - SP2
     - serious (already handled)
     - The router withholds ``out_credit`` and the drain of a Write stops. The next layer's SetOVNLayout and ExecuteStreaming then clear or accumulate into sums of that output half that have not been drained.
     - No RTL change. The issue unit of release 1.1 holds SetOVNLayout and ExecuteStreaming of half h while any tile drains half h (section 5 of doc/interface.rst), and the rule stays in release 1.2.
     - ``+test=backpressure`` (case sp2_credits). The router withholds every egress credit for 400 cycles behind a Write of 32 output VNs, which overfills the tile's drain skid and the station's gather entries, while the next layer's SetOVNLayout and ExecuteStreamings of the same half wait (runs/sp2_credits.rst). Probe SP2, with the hold taken out: egress beat 17 mismatches at cycle 2128.
   * - SP3
     - minor
     - Station 7 stands at about x = 490 um, so the chain runs at least 470 um to the egress. It launches at the east end of the clock tree and captures near the root, so skew and OCV on the unshared branches add to it, and the chain comes to 800 to 850 ps at SS rather than the 650 ps first estimated.
     - The estimate is corrected, and the spine paths' budget is given in section 4.2 of doc/spec.rst.
     - ``make paths``, worst paths of the gather chain, select and take, descriptor bus and load bus at placement and at sign-off. Minor, not probed.
   * - SP4
     - minor
     - The egress's select and take (9 wires) also run about 480 um east to station 7, and the scan chains and the stations' reset pipeline run along the spine, which the plan said carried no other signal.
     - They are counted with the spine's buses and at each group boundary, and select and take join the long paths (sections 4.1, 4.2 and 6.3 of doc/spec.rst).
     - ``make paths`` (select and take) and ``make targets`` (routed nets at each boundary). Minor, not probed.
   * - SP5
     - minor
     - Under column 0 the port group (about 2,700 um2), stations 0 and 4 (about 500 um2) and the bus repeaters fill about 70% of the 5,136 um2 span, so column group 0 cannot be centred there.
     - The port group's region also takes the west strip, the first channel and the spine of column 1 west of column group 1. Column group 0 takes a band along each tile row's pin edge, with the port group in the middle band (section 6.4 of doc/spec.rst).
     - Placement density map, and ``make targets`` (station placement). Minor, not probed.
   * - SP6
     - minor (not a fault)
     - If synthesis flattened the issue unit, the latency probe's ``u_issue.issue_valid`` would not resolve.
     - None. The probe is bound on the RTL only, for the latency target, and the netlist benches do not bind it.
     - ``make latency`` on the release 1.2 RTL. Minor, not probed.
   * - SP7
     - minor
     - Station 7's chain input is constant zero, but a module that synthesis keeps cannot drop the 256 OR gates on that input.
     - The parameter ``CHAIN_HEAD`` marks the head of the chain, which passes its own beat only.
     - Synthesized cell count of the top in the sign-off run, against release 1.1. Minor, not probed.
   * - SP8
     - minor
     - The plan's reason for the change counted about 400 port wires a tile, where a tile has about 210, and named only column 3's stations as outside their span, though column 0's were outside as well.
     - Corrected. In cluster run F14 the centroids of stations 0, 3, 4 and 7 lie outside their tiles' spans (runs/targets.rst).
     - None needed. Minor, not probed.
   * - SP9
     - minor
     - Using the spare cycle of the descriptor path moves the start to cycle 4 after issue, and the frozen tile's early ready flags then leave one idle cycle per descriptor.
     - The spare cycle stays unused. If it is ever used, its idle cycle is counted in the throughput budget.
     - ``make latency`` (start 3 cycles after issue in all eight tiles) and ``FIGURE macs_per_cycle`` of ``+test=workload``. Minor, not probed.
