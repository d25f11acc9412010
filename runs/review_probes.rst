.. ============================================================================
.. review_probes.rst : bench runs without each review fix
.. ============================================================================

=================================
Review fixes taken out of the RTL
=================================

1 Probes
========

Each serious finding of doc/design_review.rst whose fix lies in the RTL has a
probe, a patch in tests/cases/probes/ID.patch that takes the fix out again and
leaves the design as it would plausibly have been without it. The patch is
made against rtl/ and is applied with ``patch -p1`` to a copy of rtl/ under
the build folder, never to rtl/ itself. Its header names the finding, the fix
taken out and the bench runs that cover the finding, which are those of the
last column of the review table. A run line of ``+test=NAME`` alone stands for
the run of design.json that starts with it, case list included.

scripts/review_probes.sh builds the cluster testbench in Verilator once on the
RTL and once on each patched copy, as the sign-off command builds the bench
(``--binary --timing``, the models of tb/models, the RTL in the order of
design.json, then the testbench). It runs each named run on both, with
``+period_ns=0.943`` last and a time-out of 120 s per run. The run on the
design must pass. The same run without the fix must fail with BENCH FAIL, an
``$error``, a failed assertion, a crash or a time-out. The script exits
non-zero when a run passes without its fix, when the design fails, when a
patch does not apply exactly or touches a file outside rtl/, or when a build
fails. The probes are run by ``make review-probes``, which calls::

    PROBE_DIR=build/probes PROBE_THREADS=4 scripts/review_probes.sh

The results below are from ``make review-probes`` in the clean clone of
commit d038fc5 of the release run of 1.3, beside that run, in 17 min 15 s at
4 threads. It ended with the line ``review_probes: every probe run fails
without its fix and passes on the design`` and status 0. The same script on
the tree of commit bff3893, with the same probes, cases and testbench, gave
the same line for every probe. On the mended RTL of runs/rtl_repair.rst, with
each patch written again at the new line numbers (tree of commit 614ff6c),
``make review-probes`` gave that line again, with status 0, in 9 min 21 s at
4 threads, and each probe run failed with the message given below.

2 Results
=========

The probes and their first failure are listed in the table below. Run
``edges`` stands for ``+test=edges
+cases=r6_collision:r7_multirow:edges:sparse_fill:s5_overlap`` and run
``backpressure`` for ``+test=backpressure +cases=random_1:sp2_credits``.

========== ============================================== ============== =====================================================
Finding    Fix taken out                                  Run            Without the fix
========== ============================================== ============== =====================================================
R1         The issue unit reads the engine flags of tile  r1_issue       Assertion in station 7, descriptor offered while the
           0 alone, for all eight tiles                                  tile engine was seen not ready
R2         The bank forwards only its newest result       r2_bank        BENCH FAIL egress beat 1 mismatch, cycle 486
R3         A load into the bank being read is accepted    r3_swap        Assertion in tile 0 ``u_sbuf``, read and write on bank
                                                                         0 in one cycle
R4         After reset the ingress returns no credits     reset          BENCH FAIL watchdog, no beat in either direction for
           for its empty packet buffer                                   20000 cycles, ingress 0 of 23, cycle 20001
R4_egress  The egress credit count is kept through        reset          BENCH FAIL out_valid without an egress credit, cycle
           reset                                                         3127 (a stall round)
R6         Every group of a row is sent in its first      edges          Assertion in tile 0 ``u_seq``, no switch setting
           cycle, with no second pass for a shared bank                  routes the groups of an event (case r6_collision)
R7         One VN row is read per element and every       edges          BENCH FAIL egress beat 17 mismatch, cycle 617
           column captures from it                                       (case r7_multirow)
R8         SetOVNLayout clears no sums                    r8_two_layer   BENCH FAIL egress beat 66 mismatch, cycle 672
R9         The drain waits until no accumulate is         workload       BENCH FAIL macs_per_cycle 73.69 below 88
           pending in either output half
S1         SetOVNLayout and ExecuteStreaming of a half    r8_two_layer   BENCH FAIL egress beat 9 mismatch, cycle 402
           no longer wait while a tile drains it
S2         The drain flag rises when three output VNs     backpressure   BENCH FAIL egress beat 123 mismatch, cycle 2419
           are left to read                                              (case sp2_credits)
S2                                                        r1_issue       Assertion in tile 4 ``u_drain``, Write started while
                                                                         busy
S3         One sequencer flag, idle in both the stream    r1_issue       BENCH FAIL watchdog, no beat in either direction for
           and the mapping engine, for both engine bits                  20000 cycles, ingress 39 of 90, cycle 20140
S3                                                        workload       BENCH FAIL watchdog, ingress 66 of 2396, cycle 20234
S4         ``in_ready`` also falls while the packet       reset          BENCH FAIL in_ready low outside reset, cycle 32
           buffer is full
S5         An Execute waits for every earlier load        edges          BENCH FAIL case s5_overlap took 1652 cycles, over its
                                                                         limit of 1544, cycle 13352
SP1        A register at the west edge of each column     backpressure   BENCH FAIL egress beat 2 mismatch, cycle 299
           group of the gather chain
SP1                                                       workload       BENCH FAIL egress beat 2 mismatch, cycle 2244
SP2        As S1                                          backpressure   BENCH FAIL egress beat 17 mismatch, cycle 2128
                                                                         (case sp2_credits)
========== ============================================== ============== =====================================================

Every run passed on the design. With the S3 fix taken out, ExecuteMapping
waits for the mapping engine to be idle, which needs the swap of the next
ExecuteStreaming, and that stream waits for the same flag, so the cluster
deadlocks. The R4 probe stops the ingress at the power-up reset, because the
router holds no credit until the cluster returns them. R4_egress shows the
egress side in mid-traffic, in a stall round of the reset run, where credits
granted before the reset are spent again after it.

Some lines of the reports are given below::

    probe R2 test=r2_bank: design PASS, without fix FAIL (BENCH FAIL egress beat 1 mismatch (test r2_bank, cycle 486))
    probe S5 test=edges cases=r6_collision:r7_multirow:edges:sparse_fill:s5_overlap: design PASS, without fix FAIL (BENCH FAIL case s5_overlap took 1652 cycles from its first ingress to its last beat, over its limit of 1544 (test edges, cycle 13352)) [build 64 s, run 3 s]
    probe SP2 test=backpressure cases=random_1:sp2_credits: design PASS, without fix FAIL (BENCH FAIL egress beat 17 mismatch (test backpressure, cycle 2128)) [build 75 s, run 0 s]
    review_probes: every probe run fails without its fix and passes on the design

3 Runs that passed without their fix
====================================

On commit 3db2a70, before the cases sp2_credits and s5_overlap, three named
runs passed without their fix. The S1 and SP2 rows named ``backpressure``
with random_1 alone, whose Writes fit in the tile's drain skid and the
station's gather entries (runs/sp2_credits.rst). S2 also passed
``backpressure`` there, because in random_1 no Write waits right behind
another, and failed only ``r1_issue``, whose Writes of 16, 8 and 5 output VNs
follow one another in one configuration packet. S5 passed every run, and the
workload lost only 29 cycles (17,869 to 17,898). The workload places each
load behind a long ExecuteStreaming (``place_loads`` in model/budget.py), so
the stream engine is busy longer than the load in any case.

The case sp2_credits, added to ``backpressure``, withholds every egress
credit for 400 cycles behind a Write of 32 output VNs and covers S1, S2 and
SP2. The case s5_overlap, added to ``edges``, covers S5. It loads 64 words
into streaming bank 1 of every tile and follows each load at once with an
ExecuteStreaming of T = 8 on bank 0, in twelve rounds, with a layout between
the rounds that holds the next load until the stream has ended. The decoder
passes a load only as fast as the tiles write it, so the stream can overlap
only the words still queued between the decoder and the load engines and the
load latency. Without the fix the stream waits for these too, 15 to 20
cycles a round, so a single long load would show only 29 cycles. The case
carries a cycle limit in its expect.txt, which the testbench checks from the
first ingress beat to the last egress beat. The limit is the cycle model's
count of 1,378 cycles plus 12%, or 1,544 cycles, and it lies below the
model's count of 1,605 cycles with every Execute held for every load. The
design takes 1,447 cycles, 97 cycles (6.3% of the limit) below it.

4 Bad input
===========

The script was given five bad inputs, kept in a folder of their own and
named by ``PROBE_PATCHES``. A patch that changes only a comment in
``kmte_obank`` passes its run, so the script fails. A patch with one context
line that differs from the RTL, a patch that names a testbench file and a
probe without a patch are refused before any build. A time-out of 1 s
(``PROBE_TIMEOUT=1``) fails the workload on the design. The script exited
with status 1 each time. The lines were these, with the build folder written
as build/::

    probe BAD test=r2_bank: design PASS, without fix PASS [build 59 s, run 1 s]
    probe NOAPPLY: FAIL (patch does not apply, see build/head_probes/NOAPPLY/patch.log)
    probe OUTSIDE: FAIL (patch touches a file outside rtl/)
    probe MISSING: FAIL (no patch build/bad/MISSING.patch)
    review_probes: 4 probe runs not as required
    probe R9 test=workload: design FAIL (time-out after 1 s), without fix FAIL (time-out after 1 s) [build 1 s, run 1 s]

The first version of the script applied patches with the default fuzz, and
the patch with the wrong context line then applied. Patches are now applied
with ``--fuzz=0``, and the NOAPPLY line is from that version.

5 Run times
===========

A build took 55 s to 79 s at 4 threads, and no run took more than 5 s (the
workload) on either copy. The whole script took 17 min 15 s for 17 probes
on commit d038fc5 beside the release run, 19 min 54 s on the tree of commit
bff3893, and 17 min 7 s for 15 probes on commit 3db2a70.

6 Not probed
============

The findings below have no probe.

======== =====================================================================
Finding  Reason
======== =====================================================================
R5       The choice of ROWS is a size decision, not a fix in the logic, and
         runs/rows_study.rst covers it
R10      The IR-drop split lies in the power grid, not in the RTL
m1, m2   Minor findings
S6       The fix is the result packet format of the cluster interface
         (section 3.3). Without it every tile returns its own packet, which
         changes what the egress port carries, so every run with a Write
         would fail on the format and not on the throughput that the finding
         is about. The throughput is measured by ``+test=workload``.
SP3-SP9  Minor findings on budgets, placement and documents
======== =====================================================================

7 Not checked
=============

The probes ran on the RTL only, not on the netlists, and the sign-off command
was not run on them. The R1 probe takes out only the rule that the engine is
idle in all eight tiles and does not put a queue back into the tile. The R3
probe takes out only the tile's refusal of a load and not the top's packet
order. The S2 probe is one of several plausible early flags; two milder ones
(the flag at the engine's last read, and once the last output VN is being
read) passed every run of commit 3db2a70 and were not tried with the new
cases. The cycle limit of s5_overlap rests on the cycle model, not on a
figure of the interface.
