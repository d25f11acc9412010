.. ============================================================================
.. tile_signoff.rst : full sign-off runs of the tile
.. ============================================================================

=============
Tile sign-off
=============

1 Run
=====

The sign-off command was run in full on the routed tile of run 23
(``signoff run signoff/kmte_tile.toml --record``, output folder
``build/signoff/kmte_tile.record``). Its figures stand in runs/signoff.csv.
The verdict was SIGNOFF FAIL on one check, ir, with the tile's mutant bar on
the list of open items. Every other check passed, as the lines below show.

.. code-block:: text

   PASS  placement    4 of 4     PASS  slack        36 of 36
   PASS  grid         7 of 7     PASS  corners      11 of 11
   PASS  structure    7 of 7     PASS  clocks       10 of 10
   PASS  macros       11 of 11   PASS  electrical   13 of 13
   PASS  crossings    4 of 4     PASS  sdc          20 of 20
   PASS  bench        14 of 14   PASS  constrained  19 of 19
   PASS  coverage     3 of 3     PASS  exceptions   3 of 3
   PASS  gatesim      22 of 22   PASS  routing      6 of 6
   PASS  equiv        6 of 6     PASS  lvs          7 of 7
   PASS  rtl          7 of 7     PASS  drc          3 of 3
   PASS  power        3 of 3     OPEN  mutants      1 of 2
   FAIL  ir           0 of 2
         fail drop/VDD: 1.1924 % (at most 0.5), 8.35 mV at g_bank[2].u_obank.u_sram.u_macro
         fail drop/VSS: 1.159 % (at most 0.5), 8.11 mV at g_bank[0].u_obank.u_sram.u_macro

The main figures are listed in the table below.

======================= ===================
Figure                  Value
======================= ===================
Setup slack             +23.5 ps
Hold slack              +15.4 ps
Power                   78.6 mW
Core area               14,894 um2
Cell area               5,860 um2
Wire length             181,300 um
Synthesized cells       31,523
======================= ===================

2 Causes and fixes before this run
==================================

An earlier full run (``build/signoff/kmte_tile.full``) failed three more
checks. Gate simulation failed every run at time 0, because RTL assertions of
the top judged the random power-up state of the reset pipeline. The
assertions are now armed after six cycles of reset in a row, and gate
simulation passes from three random starts and from all ones. The structure
check listed 24 unread inputs: descriptor bits 22 to 0, which no opcode uses
in the tile, and ``scan_mode``. They stand under ``[[allow]]`` with that
reason. The record check asked for runs/signoff.csv, which this run wrote.
That run also left the memories out of the power, so its drop read 0.87%.
With the specification's 3 mW and 4 mW per memory it reads 1.19%.

3 Open after the first run
==========================

The static drop is more than twice the tile's 0.5% share. The worst points
sit at the output-bank memories on the south edge, where 16 mW of memory
power meets the M5 and M6 straps alone. The grid has to be made denser
there, or fed from more pins. The five surviving mutants are explained in
signoff/pending. The memories' timing and power are estimates, because the
kit gives them a typical view only.

4 Run on tile run 26
====================

The drop was fixed with denser M5 straps (runs/tile_ir_grid.rst), the tree was
rebuilt with SLVT buffers (runs/cluster_route.rst), and the tile testbench of
runs/tile_bench.rst joined the mutant check. The full run on tile run 26
(``signoff run signoff/kmte_tile.toml -j 8 --record``, output folder
``build/signoff/kmte_tile``) ended ``SIGNOFF PASS kmte_tile: 27 passed``, with
frozen, antenna, rebuilt, levels, goals, faults and record not applicable. Its
figures replace those of run 23 in runs/signoff.csv.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1330 s
   PASS  mutants      2 of 2 items passed, 1357 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1195 s
           note: the deck ran on 36 of the die's 169 windows; --seed draws others
   SIGNOFF PASS kmte_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures of the two full runs are compared in the table below.

======================= =================== ===================
Figure                  Run 23              Run 26
======================= =================== ===================
Setup slack             +23.5 ps            +26.4 ps
Hold slack              +15.4 ps            +16.2 ps
Clock latency           254 ps              179 ps
Static drop             1.19%               0.40%
Power                   78.6 mW             78.8 mW
Memory power            not separated       63.4 mW
Cell area               5,860 um2           5,819 um2
Mutants, all / control  25 of 30, 16 of 20  28 of 30, 17 of 20
======================= =================== ===================

The mutant figures count the tile testbench, an extra bench, which the
command leaves out at a release. By the cluster testbench alone the draws stand
at 25 of 30 and 16 of 20, so the all draw would miss the release bar of 26.
The drc check ran on 36 of the tile's 169 windows, drawn by the command.
Power, drop and the memories' timing rest on the memories' typical-only views
and the specification's 3 and 4 mW, so they are estimates.

5 Run on tile run 27
====================

Tile run 27 differs from run 26 only in its supply pin shapes, which are cut
at the top's M7 straps (runs/cluster_signoff.rst). The full run on it
(``signoff run signoff/kmte_tile.toml -j 6 --record``) ended ``SIGNOFF PASS
kmte_tile: 27 passed`` with the figures of run 26. The drop analysis was fed
over the 276 pin shapes of each net instead of 23 whole straps and read the
same 0.39% on VDD and 0.40% on VSS. The bench check ran the 12 runs of the
cluster testbench, ``swap_reset`` included, and the mutant check caught 28 of
30 and 17 of 20 (26 of 30 and 16 of 20 by the cluster testbench alone).
