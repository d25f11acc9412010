.. ============================================================================
.. reset_rules.rst : cluster reset conditions and the runs that test them
.. ============================================================================

=========================
Cluster reset conditions
=========================

1 Resets
========

The cluster has one clock domain and one reset input, ``rst_n``, asserted
asynchronously and released through the synchronizer to all tiles and top
units on the same cycle (Kanab-MTE cluster interface, section 2.3).
``scan_mode`` holds the internal reset released during scan test and is not a
reset. Each tile has its own ``rst_n`` pin, driven by the top's reset
pipeline.

While the cluster is in reset, ``in_ready``, ``in_credit`` and ``out_valid``
are low from the first clock edge after ``rst_n`` falls. The router then
drops its ingress credits and its partial packets. After reset the cluster
returns 8 ingress credits, one a cycle, and its egress credit counter starts
at 0 until the router grants again. The testbench's router is never reset,
so every reset in the bench is a reset of the cluster alone.

2 Runs
======

The conditions and the runs that apply them are listed in the table below.
Runs are named by their plusargs in design.json. "Stall rounds" and "load
rounds" are new parts of the ``reset`` run, described in section 3.

============== ========================================== ================================== ==========================================================
Reset          Condition                                  Run                                Check that sees it
============== ========================================== ================================== ==========================================================
``rst_n``      Alone, with the router not reset           ``+test=reset``, every round, and  ``in_ready`` and ``in_credit`` low from the first edge of
                                                          the reset between cases of         reset (port assertion), results of the restarted program
                                                          ``+test=edges`` and                compared beat by beat, all 8 ingress credits back at the
                                                          ``+test=backpressure``             end
``rst_n``      Ingress beats in the packet buffer         ``+test=reset``, rounds 0 to 9     Quiet rounds: "ingress credits after reset, expected 8",
                                                          (at least one credit out), and     and the same count at the end of the run
                                                          stall rounds (buffer full, router
                                                          holds no credit)
``rst_n``      Results owed at the egress, mid-packet     ``+test=reset``, even rounds 0     Egress beats of the restarted program compared, a beat
                                                          to 8 stop inside the first result  beyond the expected count fails
                                                          packet
``rst_n``      Drain stalled by withheld egress credits   ``+test=reset``, stall rounds      "out_valid without an egress credit", the stall round
                                                          0 to 3                             time-out, results of the final program
``rst_n``      Load in flight                             ``+test=reset``, load rounds 0     Results of the other case played after the reset,
                                                          to 7                               ``status_code`` 0, watchdog
``rst_n``      Mapping swap in flight                     ``+test=swap_reset``               Every sum of the next Write is 0
``rst_n``      First ingress beat in the first cycle the  ``+test=reset``, rounds that are   "first beat after reset not sent with the first credit"
               port can take it                           not quiet, stall and load rounds
``rst_n``      First egress credit in the first cycle     ``+test=reset``, stall rounds      "cluster left N egress credits unused for 200 cycles with
               after ``in_ready`` rises                                                      results owed"
Tile ``rst_n`` Power-up, every input toggling             Tile ``reset``                     ``desc_ready`` 000, ``ld_ready``, ``dr_valid``, ``dr_last``
                                                                                             and ``sts_error`` low in reset, flags 6 cycles after
                                                                                             release, a Write of 32 VNs reads zero
Tile ``rst_n`` Mid stream, 3 cycles, and at 24 offsets    Tile ``reset``, tile               Writes after the reset read zero
                                                          ``swap_reset``
Tile ``rst_n`` Mid drain at 30% ``dr_ready``, 3 cycles    Tile ``reset``                     No drain beat without a Write outstanding, the next Write
                                                                                             reads zero
Tile ``rst_n`` Drain held back by ``dr_ready`` low,       Tile ``reset`` (new step)          16 beats owed at the reset, then no beat without a Write
               2 cycles
Tile ``rst_n`` Load in flight, 1 cycle                    Tile ``reset``                     Later loads and the program compared with the model
Tile ``rst_n`` Descriptor in the first cycle of           Tile ``reset``                     That Write's sums read zero
               ``desc_ready``
Tile ``rst_n`` Load header in the first cycle of          Tile ``reset`` (new step)          The header goes out while the registered ``ld_ready`` is
               ``ld_ready``                                                                  still low, and the program that reads the bank is compared
============== ========================================== ================================== ==========================================================

3 New rounds
============

After its ten rounds and their final program, the ``reset`` run plays two
more sets of rounds.

In each of the 4 stall rounds the cluster is reset and restarted with the
case sp2_credits, looped. The router grants its first 8 egress credits and
then withholds every credit. The cluster spends them, and the first Write
stops with most of its 64 drain beats a tile still in the banks. The issue
unit holds the next SetOVNLayout of the same half and the packet buffer
fills. The reset comes 0 to 15 cycles after the router holds neither an
ingress nor an egress credit and has received no egress beat for 64 cycles.
The last program plays sp2_credits once with its own credit window.

A new check in the router covers the first credit. While the router withholds
credits and results are owed, the cluster must spend every credit it holds
within 200 cycles. The router otherwise grants a credit for every beat it
receives, so a credit lost in the first cycle after reset is seen nowhere
else.

In each of the 8 load rounds the reset comes 0 to 23 cycles after the ingress
port took a randomly chosen data beat of a load packet. The cases small and
sparse_fill alternate across the resets. Both load the same banks with
different data, so a load word left over from before the reset would corrupt
the next case's results.

The figures of the bench before and after this change are listed in the
table below. Run times are those of single runs of a Verilator build. The
bench totals are the sign-off bench check (``--only bench,coverage`` on the
working tree, ``--only bench`` on the committed tree). The "before" coverage
is run ``kmte_cluster.swap_mutants`` (runs/swap_reset.rst). The
``backpressure`` run plays random_1 before and random_1 and sp2_credits
after.

======================================== ========================= =========================
Figure                                   Before                    After
======================================== ========================= =========================
``+test=reset``                          2,725 cycles, 0.7 s       6,758 cycles, 1.5 s
``backpressure`` run                     1,353 cycles, 0.29 s      3,299 cycles, 0.86 s
Twelve runs, cluster bench check         14.6 s                    17.6 s
Twelve runs, tile bench check            Not run                   17.4 s
Lines covered                            1787 of 1822 (98.1%)      1783 of 1818 (98.1%)
Branches covered                         753 of 781 (96.4%)        753 of 781 (96.4%)
======================================== ========================= =========================

The four-state reset run (``make reset-four-state``) passed with the same
6,758 cycles in 2.8 s.

4 Checks of the check
=====================

A scratch copy of the RTL, outside the repository, carries reset faults that
a plusarg turns on one at a time. The results of ``+test=reset`` are listed
in the table below, with the testbench before and after the new rounds.

=========================================================== =========== =======================================================================================
Fault                                                       Before      After
=========================================================== =========== =======================================================================================
None                                                        PASS        PASS
Station load counters (``load_active``, ``words_left``)     PASS        BENCH FAIL watchdog, no beat in either direction for 20000 cycles, ingress 23 of 23,
kept through reset                                                      egress 0 of 17 (test reset, cycle 26584)
Station load registers (``header_full``, ``entry_full``)    PASS        kmte_station: load beat arrived with the entry full (RTL assertion, 5,956 ns)
kept through reset
Tile drain engine state kept through reset                  PASS        BENCH FAIL stall 1, ingress credits 0 and egress credits 8 after 2001 cycles
                                                                        (test reset, cycle 5212)
Egress credit counter kept through reset                    PASS        BENCH FAIL out_valid without an egress credit (test reset, cycle 3127)
Egress drops the first credit after reset                   PASS        BENCH FAIL cluster left 1 egress credits unused for 200 cycles with results owed
                                                                        (test reset, cycle 3326)
Station gather count kept through reset                     FAIL        BENCH FAIL egress beat 6 mismatch (test reset, cycle 340)
Tile drain skid pointers kept through reset                 FAIL        BENCH FAIL egress beat 4 mismatch (test reset, cycle 672)
Egress packet walk kept through reset                       FAIL        BENCH FAIL egress beat 0 mismatch (test reset, cycle 335)
Packet buffer pointers kept through reset                   FAIL        BENCH FAIL reset 0, still short of 11 egress beats after 20001 cycles
                                                                        (test reset, cycle 20020)
=========================================================== =========== =======================================================================================

The first five faults pass the earlier testbench and fail the new rounds.
The last four were already caught by rounds 0 to 9.

5 Not checked
=============

Five faults passed both testbenches: the station's ``dr_ready`` registers,
the egress Write queue, the issue queue and the issue unit's ``write_half``
kept through reset, and an ingress credit counter that starts from the
entries still full. The Write queue holds a Write only while an earlier
result packet is unfinished and the next Write has been issued, and no round
resets in that state. The other four were not shown to change any output.
The new rounds were not run on a netlist.

The tile rows are runs of tb/kmte_tile_tb.sv, the extra bench of the tile's
sign-off. Its ``reset`` run gained two steps, a reset while ``dr_ready`` holds
every beat of a Write back and a load header sent in the first cycle in which
``ld_ready`` is high, and grew from 3,830 to 4,799 cycles (0.08 s). A scratch
copy of the RTL that drops load beats until ``ld_ready`` has risen once fails
the new load step with ``BENCH FAIL drain beat fffffaafffffa2b0, expected
fffffc45ffffd8fa (test reset, cycle 4649)``. The checks of the new drain step
and of the prompt header each failed on a copy of the testbench that left
``dr_ready`` high or sent the header on the registered ``ld_ready``
(runs/tile_mutants.rst, section 5).
