.. ============================================================================
.. tile_mutants.rst : tile mutants against the cluster testbench
.. ============================================================================

======================================
Tile mutants and the cluster testbench
======================================

1 Survivors
===========

At a release only the cluster testbench counts for the mutant draw of the
tile. By that testbench alone, sign-off run ``mutants 1`` caught 26 of the
30 mutants of the 'all' draw, exactly the release bar, and 16 of the 20 of the
control draw. The run used a copy of signoff/kmte_tile.toml without its
``[[extra_bench]]`` block, which is not kept in the repository. Its report
lines are these::

    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

Each survivor was put by hand into a scratch copy of the RTL, in all eight
tiles, and the twelve runs of the cluster testbench were repeated in the
simulator. Every run passed, as in the sign-off run. Whether a survivor can be
seen at the cluster ports at all was then worked out from the RTL, as the
table below gives.

======== ================================== ===================================================================
Mutant   Change                             Seen at the cluster ports
======== ================================== ===================================================================
2        ``srd_en`` keeps no reset          No. It can stay high only in the first cycle of a reset, which adds
                                            one streaming buffer read. The read data register is held in reset,
                                            and every later arrival comes with its own read.
3        Bit 7 of ``vn_left`` taken as 0    No. The top drops a Write whose first VN plus count exceeds 128
         where a Write ends                 (code 4), so ``vn_left`` starts at 127 or less in every tile.
15       ``desc_ready[0]`` high in reset    No. The station register that samples ``desc_ready`` is reset on
                                            the same cycles as the tile, so the reset value reaches the issue
                                            logic only in the first cycle after release. In the ``reset`` run
                                            the station flag rose 1 cycle after release instead of 2, and the
                                            earliest descriptor was issued 7 cycles after release in both.
20       Bit 2 of a row remainder taken as  No. At ``ROWS`` = 4 the radix of the row walk is ``ROWS`` or P_L0,
         0 when the walk starts (column 2)  at most 4, so the remainder stays below 4. It can show at ``ROWS`` = 5.
91       ``pe_ok[2]`` taken as 1 where a    No. A PE's VN indices grow with its row and column, so PE 0 and
         fill pass picks its row            PE 1 both lack a VN only when every PE does. The one pass of such a
                                            fill writes zeros into every PE, and the mutant only adds ROWS
                                            stationary reads whose data no PE takes.
95       Event queue written without its    No. The write lands on the first free entry, which is read only
         valid                              after a real event has been written there.
102      Fill read dropped when PE 1 is     Yes. PE 1 takes the stale word of the pass before, so its sums are
         the only PE of a pass              wrong. Caught by the new case ``sparse_fill`` (section 2).
109      ``map_res_valid`` stuck at 1       No. The top starts no stream while a fill runs, so every result the
                                            mapping engine takes in its collect state repeats feed 0 or comes
                                            from its own feeds, and later results carry tag 6, which matches
                                            no column.
======== ================================== ===================================================================

Mutants 3 and 15 are caught at the tile ports by the tile testbench, whose
runs do not count at a release (runs/tile_bench.rst). Mutants 2, 20, 91, 95
and 109 change no tile output either, for the reasons given there.

2 New case
==========

Case ``sparse_fill`` is written by model/gen_cases.py from the reference
model. It sets a W layout of order 0 with (N_L0, N_L1, K_L1) = (4, 1, 2) and an
ExecuteMapping with (Gr, Gc, r0, c0, sr, sc) = (1, 1, 0, 0, 4, 0) and df = 1.
PE (ah, aw) then takes W VN (k = aw, n = 4 ah), which exists for PE 0 and PE 1
only, in VN rows 0 and 1. The first fill pass reads row 0 for PE 0 and writes
zeros into the 14 PEs without a VN, so the second pass serves PE 1 alone. A
stream of 4 steps adds both columns into O(m, 0) for m = 0 to 3, and a Write
of half 0 drains the 4 output VNs. The case has 23 ingress and 17 egress
beats.

The case is added to the ``edges`` run, which now plays
``r6_collision:r7_multirow:edges:sparse_fill``, so the testbench keeps the
twelve runs that the sign-off command allows. design.json and
designs/kmte_tile.json list the run the same way. The run grew from 11,279 to
11,525 cycles and took 2.2 s in a scratch run of the simulator.

The case passes on the plain RTL, alone (``+test=sparse_fill``) and in the
``edges`` run. With mutant 102 put in by hand, both fail with these lines::

    BENCH FAIL egress beat 1 mismatch (test sparse_fill, cycle 172)
    BENCH FAIL egress beat 1 mismatch (test edges, cycle 11444)

The seven other survivors, put in the same way, pass both.

3 Figures
=========

The figures are listed in the table below. Runs ``mutants 1`` and
``mutants 2`` count the cluster testbench alone, on the same RTL and the same
draw. Run ``mutants 3`` is signoff/kmte_tile.toml as it stands, with the tile
testbench, and took the bench and mutant checks. Run ``bench 1`` is
signoff/kmte_cluster.toml with the bench and coverage checks.

========================================= ====================== ======================
Figure                                    Before                 After
========================================= ====================== ======================
'all' draw, cluster testbench alone       26 of 30 (86.7%)       26 of 30 (86.7%)
Control draw, cluster testbench alone     16 of 20 (80.0%)       17 of 20 (85.0%)
'all' survivors                           2, 3, 15, 20           2, 3, 15, 20
Control survivors                         91, 95, 102, 109       91, 95, 109
========================================= ====================== ======================

The report line of run ``mutants 2`` for the control draw and the row of mutant
102 are these::

    control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
    102,control,caught,"test=edges,cases=r6_collision_r7_multirow_edges_sparse_fill",...

Run ``mutants 3`` passed all twelve runs and caught 28 of 30 and 17 of 20,
mutant 102 now by the cluster testbench. The twelve runs took 16.9 s together
on a loaded machine. Run ``bench 1`` passed all twelve runs and kept the
coverage of the cluster at 1787 of 1822 lines (98.1%) and 753 of 781 branches
(96.4%), the same as before the case.

4 Survivors of the present draws
================================

The survivors of the present draws are those of sign-off runs
``tile_before`` (signoff/kmte_tile.toml) and ``cluster_before``
(signoff/kmte_cluster.toml), each with the bench, coverage and mutant checks.
The cluster run used the working tree as it then stood, whose
``backpressure`` run already played ``+cases=random_1:sp2_credits``. The
survivors are those listed earlier, and the tile testbench catches mutants 3
and 15, as the mutant list gives. Every other survivor was written as a patch
and given to the equivalence checker (runs/mutant_proofs.rst). Only cluster
mutant 1 was proved equal, in run ``mutant_proofs 2`` once its patch named
the exact site; every other survivor stays with the reason listed in the
table below.

=========== ================================= ===================================================================
Mutant      Verdict                           Reason it stays, or the line that kills it
=========== ================================= ===================================================================
Tile 2      Differs at a streaming bank       Adds one streaming read in the first cycle of a reset, whose data
            enable                            no output uses (section 1)
Tile 3      Caught, tile testbench ``edges``  ``BENCH FAIL drain beat 0000000000000000, expected
                                              ffff5a3cffffd89e (test edges, cycle 1233)``
Tile 15     Caught, tile testbench ``reset``  ``BENCH FAIL desc_ready 001 in reset (test reset, cycle 1)``
Tile 20     No answer in 192 s                The row remainder stays below 4 at ``ROWS`` = 4 (section 1)
Tile 91     Differs at a stationary bank      Adds stationary reads to a fill pass that writes zeros (section 1)
            enable
Tile 95     No answer in 192 s                The entry written is read only after a real event is written
                                              there (section 1)
Tile 109    Differs at a stationary bank      Results taken in the collect state come from the engine's own
            enable                            feeds (section 1)
Cluster 1   Proved equal (run                 The inverted pair test sets the group index of choice 2, slot 1,
            ``mutant_proofs 2``, 14 s)        in the first-pass settings only; choice 0 or 1 routes every event,
                                              so choice 2 is never taken (runs/mutant_proofs.rst, section 5)
Cluster 29  Differs at a stationary bank      A stationary read in every cycle, whose data no PE takes outside
            enable                            a fill pass, as with tile mutant 91
Cluster 104 Differs at streaming bank 0       Not seen at the cluster ports: it can raise tile 1's ``sts_idle``
            enable in cycle 36 (run           for one cycle, in the first cycle of a walk, while the seven other
            ``mutant_proofs 2``, free         tiles stand in the same cycle with their flags low (section 4.1)
            inputs)
=========== ================================= ===================================================================

A difference at a bank enable is a difference at the pins of a memory, which
the checker compares as outputs. It does not show that a tile port changes.
The tile testbench gained no run for a survivor, because none of them was
found to change a tile port under legal inputs.

4.1 Cluster mutant 104
----------------------

The mutant drops ``!job_pending & (prep_state == PREP_IDLE) & !walk_active``
from ``output_idle`` in tile 1, which feeds the commit of an output layout
and ``seq_idle``.

- Layout commit. A layout starts only while the stream engine is idle, so no
  job is pending and the preparation is idle, and no stream starts before
  the layout commits (the descriptor port's assertion and the rule "two
  descriptors for one engine" of doc/interface.rst, section 5). Only
  ``walk_active`` can differ there. After the first cycle of a walk, the
  walker has emitted in the cycle before, or the queue had no room; either
  way an event sits in stage A, stage C or the queue (``EVENT_DEPTH`` = 4),
  and ``output_idle`` is low with or without the dropped terms. A walk that
  starts while the layout waits needs the preparation done, which cannot
  happen while the layout holds the stream engine. The commit is unchanged.
- ``seq_idle``. It also holds ``stream_idle``, which already holds the first
  two terms, so only ``walk_active`` differs: in the first cycle of a walk
  that starts with an empty event pipeline, while the stream engine is
  otherwise idle. ``sts_idle`` of tile 1 can then rise for one cycle.

The cluster reads ``sts_idle`` only into ``status_idle``, the AND of all
eight tiles' flags with the units of the top. Every descriptor starts in all
eight tiles in the same cycle, and the throughput depends on descriptors
and egress only (doc/interface.rst, section 5), so in that cycle the seven
other tiles stand in the same state with ``walk_active`` high and their
flags low. The mutant therefore changes no cluster port under the descriptor
rules, which rests on this reading of the RTL. The equivalence checker,
whose inputs are free, found a difference at a buffer enable.

At the tile ports it could be seen as that one-cycle pulse. A copy of the
tile testbench with a probe check, that ``sts_idle`` falls only within four
cycles of a descriptor or a load beat, was built with the mutant in the RTL
and ran the five runs of the tile's sign-off; all passed. The probe check
was not seen to fail on any input, and no run was written that starts a
walk with the stream engine otherwise idle, so whether a legal tile sequence
shows the pulse was not settled. The probe is not committed.

5 Reset of the tile
===================

The tile has one reset, ``rst_n``, and one clock, so every tile reset is a
reset applied alone. The runs of tb/kmte_tile_tb.sv that apply it are listed
in the table below, with the check that sees each case.

========================== ============================ =====================================================
Run                        Condition                    Check
========================== ============================ =====================================================
``reset``                  Power-up, every input        Port checks in reset (``desc_ready`` 000, ``ld_ready``,
                           toggling in reset            ``dr_valid``, ``dr_last``, ``sts_error`` low), flags 6
                                                        cycles after release, a Write of 32 VNs reads zero
``reset``, ``swap_reset``  Mid stream (3 cycles)        Sums of the Writes after the reset read zero, and the
                                                        PEs hold zeros (24 offsets in ``swap_reset``)
``reset``                  Mid drain at 30% ready       No drain beat without a Write, Write after reset
                           (3 cycles)                   reads zero
``reset`` (new step)       Drain held by ``dr_ready``   16 beats must be owed when the reset falls, then no
                           (2 cycles)                   drain beat without a Write
``reset``                  Load in flight (1 cycle)     Later loads and program compared with the model
``reset``                  Descriptor in the first      Sums of that Write read zero
                           cycle of ``desc_ready``
``reset`` (new step)       Load header in the first     The header must go out while the registered
                           cycle of ``ld_ready``        ``ld_ready`` is still low, and the program that reads
                                                        the loaded bank is compared with the model
========================== ============================ =====================================================

Before the change, no run held a drain back with ``dr_ready`` low at the
reset, and every load header went out one cycle after ``ld_ready`` rose,
because the testbench sampled the flag through a register. The ``reset`` run
now ends with both steps. ``send_beat`` takes a ``prompt`` argument that
sends on ``ld_ready`` itself, which the tile ports allow. The runs of the tile testbench pass on the plain RTL in a
scratch build of the simulator, as listed in the table below.

=================== ======== ============ ======= ======
Run                 Writes   Drain beats  Cycles  Time
=================== ======== ============ ======= ======
``reset`` before    5        129          3830
``reset`` after     6        145          4799    0.08 s
=================== ======== ============ ======= ======

A scratch copy of the RTL with two faults, each switched on by a plusarg,
failed the ``reset`` run as listed in the table below. The held-back Write is
discarded by the reset, so it adds no beat to the count.

================================================ =====================================================
Fault in the copy                                Report line
================================================ =====================================================
Drain queue count kept through reset             ``BENCH FAIL drain beat 0000000000000000 with no
                                                 Write outstanding (test reset, cycle 1403)``
Load beats dropped until ``ld_ready`` rose once  ``BENCH FAIL drain beat fffffaafffffa2b0, expected
                                                 fffffc45ffffd8fa (test reset, cycle 4649)``
================================================ =====================================================

The second fault can be seen only through a header in the first cycle of
``ld_ready``, and it fails in the new load step. The run as it stood before
the change was not tried on it. The first fault is already caught at cycle
1403 by the drain at 30% ready.

The two checks of the new steps were each seen to fail on a copy of the
testbench with a fault that a plusarg turns on, built in a scratch folder.
With ``dr_ready`` left high in the drain step, no beat is held back at the
reset. With the prompt header sent on the registered ``ld_ready``, it leaves
one cycle late. The lines were these::

    BENCH FAIL 0 drain beats held back at the reset, expected 16 (test reset, cycle 3848)
    BENCH FAIL prompt load header after the first ready cycle (test reset, cycle 3853)

6 Figures after the change
==========================

The figures of the tile are listed in the table below. Run ``tile_before``
took the bench, coverage and mutant checks of signoff/kmte_tile.toml before
any change, and run ``tile_after`` the same checks with the new reset steps.
Run ``cluster_before`` is signoff/kmte_cluster.toml with the same checks.

========================================= ====================== ======================
Figure                                    ``tile_before``        ``tile_after``
========================================= ====================== ======================
'all' draw, both testbenches              28 of 30 (93.3%)       28 of 30 (93.3%)
Control draw, both testbenches            17 of 20 (85.0%)       17 of 20 (85.0%)
'all' survivors                           2, 20                  2, 20
Control survivors                         91, 95, 109            91, 95, 109
Lines covered                             1286 of 1300 (98.9%)   1286 of 1300 (98.9%)
Branches covered                          540 of 554 (97.5%)     540 of 554 (97.5%)
Wall time, ``-j 4`` and ``-j 2``          16 min 46 s            28 min 17 s
========================================= ====================== ======================

Run ``tile_after`` was made with two jobs beside two scratch builds of the
simulator, so its time is not comparable with that of ``tile_before``, which
had four. Its report lines are these::

    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
    lines pass 98.923 % (at least 90), 1286 of 1300 covered
    branches pass 97.473 % (at least 90), 540 of 554 covered

Every mutant kept its verdict. Mutant 15 is now caught first by the
``compute`` run with seed 1, with ``BENCH FAIL desc_ready 001 in reset (test
compute, cycle 1)``, and control mutant 104 by the cluster run ``random_2``.
The tile testbench's ``reset`` run passed in the baseline of the mutant check
with 6 Writes and 145 drain beats in 4,799 cycles. Run ``cluster_before``
caught 28 of 30 and 19 of 20 (2 others proved equivalent) in 21 min 45 s with
three jobs, with coverage of 1783 of 1818 lines (98.1%) and 753 of 781
branches (96.4%).

7 Open
======

Cluster mutant 1 was proved equal to the design in run ``mutant_proofs 2``,
once its patch was written for the exact site; the draws' figures are those
of the sign-off runs, where it still counts as a survivor. No survivor was
killed by a new run. The 'all' draw of the tile stays at 26 of 30 by the
cluster testbench, exactly the release bar. The reasons for tile mutants 2,
20, 91, 95 and 109 and cluster mutants 29 and 104 rest on reading the RTL.
Neither testbench was run at gate level for this
record, and mutant 20 was not tried at ``ROWS`` = 5.

5 Draws of the mended RTL
=========================

The RTL repairs of runs/rtl_repair.rst changed the netlists, so the sign-off
command drew again. Sign-off runs of tile run 35 and cluster run C5 (with
the four new cases in the illegal run) gave the lines below::

    kmte_tile    all      96.667 % (at least 85), 29 of 30; 90.0 % by the cluster testbench alone
    kmte_tile    control  85 % (at least 70), 17 of 20 by the cluster testbench alone
    kmte_cluster all      93.333 % (at least 85), 28 of 30
    kmte_cluster control  95 % (at least 70), 19 of 20

The verdicts other than caught are given in the table below. Tile mutants 20,
91, 95 and 109 and cluster mutants 1, 29 and 104 change the same RTL as
before, and their reasons in section 4 stand. Tile mutant 2 is now set aside
by the sign-off command's rule, without proof, as a change of a memory's
idle pins.

=========== ============================================= ====================================================================
Mutant      Change                                        Verdict
=========== ============================================= ====================================================================
Tile 2      ``srd_en`` keeps no reset                     Set aside by rule and redrawn
Tile 3      Bit 7 of ``vn_left`` taken as 0               Caught by the tile testbench (``edges``) only
Tile 18     A bit of a lane select in the event stage     Proved equivalent by the sign-off command
Tile 20     Bit 2 of a row remainder taken as 0           Survived both testbenches
Tile 23     ``fill_lane[3]`` stuck at 1                    Set aside by rule and redrawn
Tile 32     Reset of ``lane_valid_q`` inverted            Caught by the tile testbench (``reset``) only; why the cluster
                                                          testbench misses it was not worked out
Tile 91     ``pe_ok[2]`` stuck at 1 in a fill pass        Survived
Tile 92     ``!hold`` stuck at 1 in a head clock gate     Proved equivalent by the sign-off command
Tile 95     ``event_c_valid`` stuck at 1 in the queue     Survived
Tile 103    ``read_here`` stuck at 1 at a memory enable   Set aside by rule and redrawn
Tile 109    ``map_res_valid`` stuck at 1                  Survived
Cluster 1   Inverted pair test, tile 5                    Survived; proved equal in run ``mutant_proofs 3``
Cluster 3   ``element_position`` reset stuck at 0         Set aside by rule and redrawn
Cluster 29  ``select_read`` stuck at 1, tile 5            Survived
Cluster 30  A lane bit in the event stage, tile 0         Proved equivalent by the sign-off command
Cluster 102 ``reset_tile[0]`` stuck at 0, tile 7          Proved equivalent by the sign-off command
Cluster 104 ``output_idle`` terms dropped, tile 1         Survived
Cluster 107 ``out_valid`` stuck at 1 in tile 0            Proved equivalent by the sign-off command
=========== ============================================= ====================================================================

Tile mutant 20 is named by its netlist bit, bit 10 of the row digit written
into ``walk_row`` when a walk starts, which is bit 2 of the remainder as
before. Tile mutant 15 of this draw is another change than that of the
earlier draw, and the cluster testbench catches it. The survivors were given
to the equivalence checker again in run ``mutant_proofs 3``
(runs/mutant_proofs.rst), with the same verdicts as in run 2.
