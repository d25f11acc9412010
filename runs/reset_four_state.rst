.. ============================================================================
.. reset_four_state.rst : four-state simulation of the reset run
.. ============================================================================

==============================
Four-state reset simulation
==============================

1 Check
=======

``make reset-four-state`` runs the testbench's reset run (``+test=reset``) in
the simulator with four-state values. The run resets the cluster ten times in
mid-traffic and then checks a full program. The testbench fails on an unknown
value on any control output (``out_valid``, ``out_last``, ``in_ready``,
``in_credit`` and the status outputs) from the cycle after the synchronized
reset ends, which a two-state simulation cannot show.

2 Results
=========

The results are listed in the table below. The fault run applies
tests/cases/faults/status_code_unreset.patch, which removes the reset value of
``status_code``. The same patch stands in signoff/kmte_cluster.toml as a fault
that the check must catch.

=============================== =========== ==================================================
Run                             Verdict     Report line
=============================== =========== ==================================================
RTL at commit a66b7f5           BENCH PASS  done in 2725 cycles, 23 ingress and 17 egress beats
Same RTL with the fault patch   BENCH FAIL  unknown control output ... status_code xxxx (cycle 15)
=============================== =========== ==================================================

The run takes about 2 seconds. It is part of ``make test``.

Since release 1.3 the ``reset`` run also plays the stall and load rounds of
runs/reset_rules.rst. In the release run of 1.3 (commit d038fc5) the
four-state run passed with ``done in 6758 cycles, 23 ingress and 17 egress
beats, status_code 0``.
