.. ============================================================================
.. swap_reset.rst : cluster reset during a mapping swap
.. ============================================================================

=====================================
Cluster reset during a mapping swap
=====================================

1 Run
=====

The cluster testbench run ``+test=swap_reset`` resets the cluster while a
stream swaps a new mapping into the PEs, and then checks that a stream without
a mapping adds nothing. It is the cluster form of the tile testbench run of
the same name and was added because tile mutant 29 keeps ``read_valid[1]``
through reset. When the reset lands between the reads of element 0 of the
first step of a swapping stream, a stray element reaches the array after reset
and swaps the old shadow set in.

Every program is built by the run itself from the packet and descriptor
formats of the Kanab-MTE cluster interface (sections 3 and 4). Layouts are of
order 0 and half 0, with W (N_L0, N_L1, K_L1) = (4, 2, 1), I (M_L0, M_L1,
J_L1) = (4, 4, 1) and O (P_L0, P_L1, Q_L1) = (4, 3, 1). The I layout puts the
four VNs of an element in four VN rows, so element 0 takes four reads. Each of
the 32 rounds plays the programs listed in the table below.

===== ============================ ===================================================
Step  Ingress                      Content
===== ============================ ===================================================
1     Two load packets, one        Random words into rows 0 to 4 x ROWS - 1 of
      configuration packet         streaming bank 0 and rows 0 to 2 x ROWS - 1 of
                                   stationary bank 0 in all tiles, the three layouts
                                   and ExecuteMapping (Gr 4, Gc 1, sr 1, df 1)
2     None for 64 cycles           The fill ends and the shadow set is complete
3     Configuration packet         ExecuteStreaming (df 1, m0 0, sm 1, T 8), which
                                   swaps the mapping in
4     None                         ``rst_n`` falls r cycles after the last beat of
                                   step 3 in round r (0 to 31) and is held for 2 to 5
                                   cycles
5     Configuration packet         The three layouts, ExecuteStreaming (T 2) and a
                                   Write of half 0, VNs 0 to 11
===== ============================ ===================================================

The stream is sent in its own packet after the wait so that the reset offsets
count from the stream descriptor and not from the fill, whose length the
interface does not give. Ingress gaps are off, so every round has the same
timing. The 32 rounds take 8,645 cycles and 2.0 s in the simulator, and all
twelve runs took 13.0 s in sign-off run ``kmte_cluster.swap_bench``.

2 Checks
========

After the reset the PEs hold zeros until the first mapping, and every output
sum reads as 0 until it is accumulated (Kanab-MTE cluster interface, sections
2.3 and 4.4). The Write of step 5 must therefore return one result packet of
49 beats, as listed in the table below.

========== ===================================================================
Beat       Expected
========== ===================================================================
0          Type 0x03, B = 6 in bits [79:64], the Write descriptor in bits
           [63:0], ``out_last`` low
1 to 47    All 256 bits 0, ``out_last`` low
48         All 256 bits 0, ``out_last`` high
========== ===================================================================

The interface does not define header bits [247:80], so the run compares the
header in its three fields alone. Every other beat is compared in all bits.
No result is owed for steps 1 to 3, so any egress beat there fails the run.
After each round ``status_error`` must be low, and the last round ends with
the checks of every other run (64 idle cycles, ``status_code`` 0 and all 8
ingress credits back). The port assertions of the testbench stay armed
throughout.

3 Mutant figures
================

The figures by the design's own testbench are listed in the table below. The
"before" column is sign-off run ``kmte_tile.mutants_tb3`` and the "after"
column is run ``kmte_tile.swap_mutants``, on the same RTL and the same draw.
Both runs also count the tile testbench as an extra bench.

======================================= ========================= =========================
Figure                                  Before                    After
======================================= ========================= =========================
'all' draw, own testbench alone         25 of 30 (83.3%)          26 of 30 (86.7%)
Control draw, own testbench alone       16 of 20 (80.0%)          16 of 20 (80.0%)
'all' draw, with the tile testbench     28 of 30 (93.3%)          28 of 30 (93.3%)
Control draw, with the tile testbench   17 of 20 (85.0%)          17 of 20 (85.0%)
Mutant 29 caught by                     Tile testbench run        Cluster testbench run
                                        ``swap_reset``            ``swap_reset``
======================================= ========================= =========================

The 'all' draw now meets the release bar of 26 with the cluster testbench
alone. The report lines of run ``kmte_tile.swap_mutants`` are these::

    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    29,all,caught,test=swap_reset,"rtl/kmte_seq.sv:968: 'read_valid[1] <= 1'b0' inverted, ..."

The control draw by the own testbench stays at 16 of 20, above its bar of
14. Tile mutants 3 and 15 are still caught by the tile testbench alone.

The cluster check, sign-off run ``kmte_cluster.swap_mutants`` with coverage,
gave the same verdict for every drawn mutant as the earlier run
``kmte_cluster.mutants``, which predates the last two RTL commits (the arming
of the RTL assertions and two comments), as listed in the table below. The
"before" coverage is run ``kmte_cluster.coverage``. Every caught cluster
mutant fails an older run first, and cluster survivors 1, 29 and 104 pass the
new run as well.

======================================= ========================= =========================
Figure                                  Before                    After
======================================= ========================= =========================
'all' draw                              28 of 30 (93.3%)          28 of 30 (93.3%)
Control draw                            19 of 20 (95.0%)          19 of 20 (95.0%)
Lines covered                           1787 of 1822 (98.1%)      1787 of 1822 (98.1%)
Branches covered                        753 of 781 (96.4%)        753 of 781 (96.4%)
======================================= ========================= =========================

4 Checks of the check
=====================

The run passed every round on the plain RTL in sign-off run
``kmte_cluster.swap_bench``, together with the eleven other runs. Two copies
of the testbench with one wrong expectation each, built in build/swap_bench,
failed as listed in the table below.

================================================ ==============================================
Wrong expectation                                Report line
================================================ ==============================================
Low sum of the first data beat expected to be 1  BENCH FAIL egress beat 1 mismatch (cycle 213)
B in the header expected to be 7                 BENCH FAIL egress beat 0 mismatch (cycle 143)
================================================ ==============================================

Mutant 29 was also run on the mutant netlist of run ``kmte_tile.mutants_tb3``
with a copy of the run that takes its first offset and number of rounds from
plusargs. A single round failed at offset 17 alone among the offsets 0 to 40,
and the full run failed in round 17 with ``BENCH FAIL egress beat 1
mismatch``, beat 1 holding sums such as 0xffffe23c and 0x000018d3. A probe in a
scratch build of the plain RTL placed the stream start in tile 0 seven cycles
after the last beat of the stream packet and the four reads of element 0 at 17
to 20 cycles. The offsets 0 to 31 thus hold the catching cycle with at least
14 cycles to spare on each side.

5 Not checked
=============

The window that catches mutant 29 is one cycle wide, and its place depends on
the decode, issue and stream start latency of the top and the tile, which the
interface does not give. A change of more than 14 cycles in that latency would
move it out of the 32 offsets, and the run would still pass. The wait of 64
cycles for the fill is likewise taken from the design and not from the
interface. Header bits [247:80] are not checked. The run does not check the
results of the interrupted stream, which the reset discards, and it was not
run at gate level.
