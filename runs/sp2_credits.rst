.. ============================================================================
.. sp2_credits.rst : output half reuse under withheld egress credits
.. ============================================================================

==================================================
Output half reuse under withheld egress credits
==================================================

1 Case
======

Review row SP2 (spine review) and row S1 (second review) rest on one rule of
the issue unit: SetOVNLayout and ExecuteStreaming of output half h wait while
any tile drains half h (Kanab-MTE cluster interface, section 5). The locked
``backpressure`` run did not depend on the rule, because its Write of the
reused half covered four output VNs, which the tile's drain skid and the
station's gather entries hold. The case sp2_credits of model/gen_cases.py
closes that gap.

The case has two layers on half 1, both weight stationary, as listed in the
table below.

=============================== ================================================
Item                            Value
=============================== ================================================
W layout                        Order 1, N_L0 4, N_L1 2, K_L1 2
I layout                        Order 1, M_L0 4, M_L1 4, J_L1 2
O layout, layer 1               Order 0, P_L0 4, P_L1 4, Q_L1 2 (32 output VNs)
O layout, layer 2               Order 2, P_L0 4, P_L1 4, Q_L1 2 (32 output VNs)
Mappings per layer              Gr 2, Gc 1, sr 1, sc 0, c0 0 and c0 4
ExecuteStreaming per mapping    m0 0, sm 2, T 8
Write of each layer             Half 1, output VNs 0 to 31, 64 drain beats a tile
Ingress and egress beats        110 and 258 (two result packets of 129 beats)
=============================== ================================================

The first layer's Write goes out in the same configuration packet as the
second layer's layouts, right ahead of its SetOVNLayout of half 1, which
clears all 32 output VNs. Every one of the 2,048 sums in the two result
packets is non-zero, so a cleared sum cannot pass as a real one.

2 Credit pattern
================

The case is played in the ``backpressure`` run after random_1, as
``+test=backpressure +cases=random_1:sp2_credits``. In that run the
testbench's router grants each egress credit 1 to 24 cycles after the beat
that spent it and raises ``out_ready`` in 40% of cycles. The case file adds a
window (``credit_hold_at 1`` and ``credit_hold_cycles 400`` in expect.txt).
From the cycle in which the router has received the first beat of the case
(the header of the first result packet), it grants no egress credit for 400
cycles, and then gives the credits that fell due meanwhile at one a cycle.

The cluster spends the credits it still holds, the egress stops, and every
drain skid and gather entry fills while most of the 64 drain beats of each
tile are still in the banks. The issue unit must then hold the SetOVNLayout
of half 1 until the window has closed and the Write has drained. The window added 365
cycles to the case (1,946 cycles against 1,581 with the window removed from a
copy of the case in the build folder).

3 Results
=========

The results are listed in the table below. "Without the fix" is the RTL with
tests/cases/probes/SP2.patch, which ties ``half_blocked`` of the issue unit to
0. Both figures were taken with a bench built by Verilator in the build
folder and again with scripts/review_probes.sh.

=========================== =========== ============ ============================================================
RTL                         Verdict     Run time     Report line
=========================== =========== ============ ============================================================
Design                      BENCH PASS  0.86 s       done in 3299 cycles, 110 ingress and 258 egress beats
Without the fix             BENCH FAIL  0.50 s       BENCH FAIL egress beat 17 mismatch (test backpressure, cycle 2128)
=========================== =========== ============ ============================================================

The run's 3,299 cycles include 1,353 cycles of random_1, as before. The run
took 0.29 s with random_1 alone. Without the fix the bench reports::

    egress beat 17 of 258 differs
      expected 0000003070000321d00002035ffffdbbefffff15effffeb1600000b1d00000122
      received 00000000000000000000000000000000000000000000000000000000000000000

Beats 1 to 16 (drain beats 0 to 7 of every tile) matched. Beat 17 (drain
beats 8 to 11 of tile 0) came back as zeros, which is what a sum cleared by
the second layer's SetOVNLayout reads. The same patch makes ``+test=r8_two_layer`` fail at egress beat 9,
as in the earlier probe, and stands as tests/cases/probes/S1.patch for row
S1.

4 Not checked
=============

The case fails at the same beat without the fix when the window is removed,
because its Write is far longer than the skid and gather entries. The window
therefore shows that the hold lasts through a long credit stall, but the
verdict without the fix does not depend on it. Neither probe was run on a
netlist.
