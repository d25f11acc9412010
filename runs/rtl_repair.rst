.. ============================================================================
.. rtl_repair.rst : four RTL repairs, their cases and the new layout
.. ============================================================================

==============================
RTL repairs and the new layout
==============================

1 Faults
========

Four faults of the RTL of release 1.3 (commit d038fc5, unchanged up to
811b1ec) were seen at the cluster ports. Each was mended at its cause in
commit 8c9d85b, as the table below gives.

===  ===========================================  ====================================================================
No.  Seen at the ports                            Cause and repair
===  ===========================================  ====================================================================
1    An ExecuteStreaming before the first         The mapping registers of kmte_seq (``map_gr``, ``map_gc``,
     ExecuteMapping after power-up hangs the      ``map_r0``, ``map_c0``, ``map_sr``, ``map_sc``, ``map_df``,
     cluster: the sequencer's assertion "row      ``map_bank``) had no reset and were written only by ExecuteMapping.
     finished before its output addresses were    A stream copies them, and a power-up value of ``map_gc`` outside 1
     ready" fires, and without assertions         to 4 left its output precompute without an event. They now reset
     ``status_idle`` stays low                    to the fields of an all-zero mapping descriptor.
2    A Write right after SetOVNLayout of its      The clear is made when the layout commits, four or more cycles after
     half returns the sums from before the        the layout starts, and the drain waited only for the half's
     clear                                        accumulates. ``acc_busy_half`` now also counts an uncommitted
                                                  SetOVNLayout of the half and its clear on the way to the banks.
3    A load packet cut at its header writes no    kmte_cfg_decode raised the length error and dropped the header. It
     zero words                                   now sends the header to the tiles and pads the load to its word
                                                  count, as for a load cut after data beats.
4    RTL assertions fire during scan shift        Every module's ``checks_armed`` depended on the reset alone, which
                                                  ``scan_mode`` holds released. The fourteen modules with checks take
                                                  ``scan_mode`` and disarm while it is high, until six cycles of
                                                  functional reset.
===  ===========================================  ====================================================================

Items 1 and 2 change the tile, item 3 the top and item 4 no netlist. The
reference model had the same gap as item 3: it wrote no words for a load cut
at its header. It pads such a load now (commit 379c62b), and every committed
case stayed the same (``make cases-check``). doc/interface.rst section 5
gained the row for a Write after SetOVNLayout of its half.

2 Cases
=======

Four cases were added to the cluster testbench, each written by
model/gen_cases.py. The sign-off command allows twelve bench runs, and the
testbench has twelve, so the cases join the run of the illegal case:
``+test=illegal +ahead=power_stream:clear_write:cut_header:scan_shift
+verilator+rand+reset+2``. The run plays the four cases from power-up, then
resets and plays the illegal case with the stimulus it had alone. The random
start is needed for case ``power_stream``: from all zeros or all ones the
mapping registers of the old RTL hold a legal or harmless value. At the
bench's seed 1 tile 6 starts with a bad ``map_gc``. designs/kmte_tile.json
carries the same run, so the tile's bench, coverage and mutants see the cases
too.

================  ====================================================================================
Case              Program
================  ====================================================================================
power_stream      Layouts and loads of all four banks, an ExecuteStreaming before any mapping, then
                  ExecuteMapping, ExecuteStreaming and Write(half 0, L 0, count 128)
clear_write       Sums accumulated into half 1, then SetOVNLayout(half 1, 128 VNs) and
                  Write(half 1, L 0, count 128) in one packet
cut_header        A load header with ``in_last`` (mask 0xFF, word count 32) into a preloaded bank, once the
                  cluster is idle, read back by a stream and a Write
scan_shift        The program restarted after each of four scan windows that open while streams run:
                  ``scan_mode``, then ``scan_en`` for 50 to 400 cycles at 10 ns with ``scan_in`` changing,
                  then a functional reset of 12 cycles
================  ====================================================================================

The cases were run alone from one bench binary on each RTL, with
``+verilator+seed+1`` as the sign-off command runs them. The results are given
in the table below.

================  ===================================================================  ==============
Case              RTL of 811b1ec                                                       RTL of 8c9d85b
================  ===================================================================  ==============
power_stream      ``%Error: kmte_seq.sv:1850: Assertion failed in                      BENCH PASS
                  kmte_tb.dut.u_tile_6.u_seq: row finished before its output
                  addresses were ready``
clear_write       ``BENCH FAIL egress beat 1 mismatch (test clear_write, cycle 1968)``  BENCH PASS
cut_header        ``BENCH FAIL egress beat 194 mismatch (test cut_header, cycle         BENCH PASS
                  1572)``, with ``status_code`` 2 as expected
scan_shift        ``%Error: kmte_seq.sv:1850: Assertion failed in                      BENCH PASS
                  kmte_tb.dut.u_tile_0.u_seq: row finished before its output
                  addresses were ready``, in the first window (287 shift cycles)
================  ===================================================================  ==============

The sign-off bench on a copy of the tree with the RTL of 811b1ec
(``signoff run signoff/kmte_cluster.toml --only design,bench``) failed on
that run alone::

    FAIL  bench        14 of 15 items passed, 40 s
            fail run/test=illegal,ahead=power_stream_clear_write_cut_header_scan_shift,verilator+rand+reset+2:
            %Error: kmte_seq.sv:1850: Assertion failed in kmte_tb.dut.u_tile_6.u_seq: row finished
            before its output addresses were ready

On copies of the RTL with ``ROWS`` set to 5 and to 3, and the cases written
again at that size, all four failed on the old RTL and passed on the mended
one. Those copies are not kept. Case ``power_stream`` passed on the old RTL
at seed 4 of seeds 1 to 8, so it shows the fault only from a start that puts
a bad value into a mapping register.

3 Layout runs
=============

The repairs were laid out by a new run of both levels from synthesis, with
the constraints and layout scripts of release 1.3. The runs are given in the
table below.

=======  ========  ===================================================================  =============================
Run      Commit    Change                                                               Sign-off
=======  ========  ===================================================================  =============================
34, C4   6a95a15   the mended RTL, flow as released                                     electrical fails at both levels
35, C5   59bbdcc   port buffers judged by driver or loads, ``scan_mode`` freed for      OPEN at both levels, the die-area
                   repair                                                               goals only
=======  ========  ===================================================================  =============================

Run 34 failed one electrical item, ``port_buffers: 1 ports meet logic with
no buffer or pad between: scan_out[1]``. Tile chain 1 ended on a flop whose QN
also drives an inverter of the logic, and flow/common/place_repair.tcl took any
buffer or inverter on a port's net for the port buffer. An output now counts
as buffered only when a buffer drives it, and an input only when buffers alone
load it.

Run C4 failed ``slew/func/SS`` and ``slew/shift/SS``: 4 pins over, worst
``_12991_/B`` at 0.3519 ns and ``u_tile_4/scan_mode`` at 0.3508 ns against
0.32 ns. The net runs from the ``scan_mode`` port buffer to the reset
synchronizer and the pins of tiles 0 and 4. Both modes hold ``scan_mode`` by
case analysis, so no repair of the flow saw it, and in cluster run C3 it had
stayed within the limit. flow/common/post_cts.tcl now frees it for the rest
of the flow, as it frees ``scan_en``, and leaves its static paths out of the
flow's timing.

4 Sign-off
==========

A clean clone of commit b3716b5 with an empty build folder ran ``make
signoff`` on 8 cores in 69 min 5 s and exited with status 0. It synthesized
and laid out both levels, ran the sign-off command on the tile and then on the
cluster, and then the own checks. Its synthesized netlists, routed and final
databases, DEF, netlists and SPEF of both levels and the tile's LEF and three
Liberty views are byte for byte those of runs 35 and C5, and the flat timing
tables are the same. The tile's run ended as below.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 545 s
   PASS  drc          3 of 3 items passed, 720 s
   PASS  gatesim      24 of 24 items passed, 737 s
   PASS  rtl          7 of 7 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 896 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2/max: 16517 (at most 16400) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kmte_tile (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The cluster's run ended as below.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 408 s
   PASS  ir           2 of 2 items passed, 597 s
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 2570 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.6513e+05 (at most 1.642e+05) [open: ...]
   PASS  faults       1 of 1 items passed, 6 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kmte_cluster (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt

The only item open at each level is its die-area goal, which the locked limits
set for the outline of the next release (tile 15,850 to 16,400 um2, cluster at
most 164,200 um2). The outline is that of release 1.3, 16,517 um2 and
165,127 um2, so both goals stand in signoff/pending with these figures and
the verdict is SIGNOFF OPEN. The cluster's ``levels`` check is open for the
same reason, since it reads the tile's verdict.

The figures of the two runs are given in the table below, beside those of
release 1.3 (tile run 33, cluster run C3, runs/release_1_3.rst).

==========================================  ==========================  ==========================
Figure                                      Release 1.3 (33, C3)        Runs 35, C5
==========================================  ==========================  ==========================
Tile cells after synthesis                  31,374                      31,280
Tile cell area, placed                      5,824 um2                   5,826 um2
Tile setup and hold                         +22.2 ps, +15.6 ps          +12.6 ps, +17.1 ps
Top cells after synthesis                   21,230                      21,251
Cluster setup and hold on the tile views    0 ps (latch), +10.4 ps      0 ps (latch), +9.2 ps
Flat hold, SS and FF                        +29.2 ps, +11.6 ps          +30.1 ps, +12.3 ps
Latest clock arrival, spread (SS)           464.7 ps, 51.9 ps           460.2 ps, 46.4 ps
Least tile port margin, setup and hold      +24.9 ps, +23.6 ps          +68.6 ps, +16.9 ps
Static drop, tile                           0.39% and 0.39%             0.39% and 0.39%
Static drop, top (VDD, VSS)                 1.56%, 1.64%                1.61%, 1.27%
Power, tile and cluster                     79.0 mW, 638.5 mW           78.9 mW, 637.3 mW
Global-route overflow, last and first       86, 105 tracks              23, 26 tracks
Hold buffers of the top                     2,968                       3,036
Sustained workload                          97.48 MACs per cycle        97.48 MACs per cycle
==========================================  ==========================  ==========================

5 Own checks
============

The own checks of the same run are given in the table below. All five passed.

======================  ===================================================================
Check                   Result
======================  ===================================================================
``scan-shift``          SCAN PASS at both levels, the tile's 2 chains (4,233 and 4,232
                        flops) in 4,521 shift cycles and the cluster's 8 chains of 9,575
                        or 9,574 flops in 9,863, no mismatch and no unknown bit
``reset-four-state``    BENCH PASS in four-state simulation
``flat-timing``         FLAT PASS: setup 0 (the latches borrow), hold +30.1 ps at SS and
                        +12.3 ps at FF in both modes, latest clock arrival 460.2 ps (limit
                        595), spread 46.4 ps (limit 100), every tile port group within its
                        budget, least margins +68.6 ps (setup) and +16.9 ps (hold)
``targets``             Met at both levels, with 1 miss printed as PENDING under the row
                        of signoff/pending (overflow of 23 tracks, 26 after the first
                        route)
``latency``             LATENCY PASS: descriptors start 3 cycles after issue in every
                        tile, row sums reach their banks in 3 to 6 cycles
======================  ===================================================================

Beside the run, on the build of runs 35 and C5 in the working tree, ``make
review-probes`` passed (runs/review_probes.rst), ``make mutant-proofs`` gave
the verdicts of run ``mutant_proofs 3`` (runs/mutant_proofs.rst), and ``make
paths``, ``make hold-classes`` and ``make pictures`` gave the figures of the
README and the layout pictures. runs/signoff.csv took the figures of runs 35
and C5 from ``--record --only bench,size,slack,power,routing`` runs of both
levels. The cluster's power stays at 638.94 mW, since that run counted the
top alone (6.17 mW); the full run gave 637.3 mW.

6 Not run
=========

The sign-off command's gate-level check ran the run with the four cases on
the synthesized and the final netlists of both levels, from seeds 1 to 3 and
from all ones, and it passed from each. No other gate-level run of the cases
was made, and the ``ROWS`` = 3 and 5 copies were run on the RTL only. The
mutant proofs of runs/mutant_proofs.rst were run again on the mended RTL
(section 5). The ECO scripts of earlier releases
are those of flow/common/eco.tcl, which the new layout still runs as its ECO
stage, so no ECO patch or metal change is kept outside the flow.
