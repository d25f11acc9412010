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

4 Open
======

The 'all' draw stays at 26 of 30 by the cluster testbench, exactly the release
bar, because none of its four survivors can be seen at the cluster ports with
``ROWS`` = 4. The cluster testbench was not run at gate level for this record,
and mutant 20 was not tried at ``ROWS`` = 5. The analysis of mutants 95 and
109 rests on reading the RTL and on the passing runs, not on a proof.
