.. ============================================================================
.. scan_shift.rst : flush of every scan chain in the routed netlists
.. ============================================================================

====================
Scan shift flush
====================

1 Check
=======

``make scan-shift`` writes the netlists of both routed levels from
``6_final.odb`` with the netlist writer of the equivalence check, which leaves
out taps, fill and decaps. Because that
writer drops the scan outputs, the nets behind them are read from the same
database and put back as ports. The cluster netlist is simulated with the
routed tile netlist in each of its eight ``kmte_tile`` instances.

The simulator takes the kit's gate models, renamed for the L and SL cells. The
kit's flop, latch and clock gate models are built on table primitives that the
simulator cannot read. The scan flop, the lockup latch, the synchronizer's
set-reset flop and the clock gate therefore have models of their own in tb/.

With ``scan_en`` and ``scan_mode`` high, the testbench shifts the same stream
into every ``scan_in`` at once at 100 MHz: runs of one to eight ones and zeros,
the marker 0xE4B1 (88 bits in all), then zeros. It reads every ``scan_out``
just before each rising edge. The expected length and inversion of each chain
are traced in the netlist, from ``scan_in`` through SI pins, buffers,
inverters, lockup latches and the tile chains to the net of ``scan_out``. A
chain passes when the pattern first appears after exactly that many cycles
with the expected polarity, and every later bit is the stream that went in. The
trace also fails the check when a scan flop is reached from no ``scan_in``, or
when a cluster chain does not pass both chains of exactly one tile between two
lockup latches.

2 Results
=========

Both levels pass, on the routed tile of run 27 and the routed cluster of run
L (and before that on cluster runs J and K, and on the placed tile of run 23
and the placed cluster of run H, with the same chains). The chains are listed in the table below. Every SDFH flop
inverts and the lockup latches do not, which makes a chain of odd length
inverting.

=========== ========== ============ =========== ========== ==========
Level       Chains     Top flops    Length      Inverting  Result
=========== ========== ============ =========== ========== ==========
tile        0          4,233        4,233       yes        PASS
tile        1          4,232        4,232       no         PASS
cluster     0 to 3     1,110        9,575       yes        PASS
cluster     4 to 7     1,109        9,574       no         PASS
=========== ========== ============ =========== ========== ==========

The tile has 8,465 scan flops and the cluster 76,596 (8,876 of the top and
8,465 in each tile). Cluster chain n passes ``u_tile_n``. Each measured length
equalled the traced one. The report lines of the cluster read:

.. code-block:: text

   chain 0  expected 9575 flops, inverting 1  measured 9575 flops, inverting 1  mismatches 0  unknown 0  PASS
   chain 4  expected 9574 flops, inverting 0  measured 9574 flops, inverting 0  mismatches 0  unknown 0  PASS
   SCAN PASS  8 chains, 9863 shift cycles

The target takes about 7 minutes on 4 threads, most of it in the simulator's
build of the cluster (335 to 361 s on the placed netlists, 350 to 395 s
on the routed ones). The tile builds in under a minute, and
both shifts take 4 s together.

2.1 Routed runs on the 54% outline
----------------------------------

The flush was repeated on tile run 33 and cluster run W, the state of the
sign-off build, with the port buffers that every scan port now has. All ten
chains passed: the tile's two chains of 4,233 and 4,232 flops and the cluster's eight chains of 9,574
or 9,575 flops each (1,109 or 1,110 top flops, two lockup latches and both chains of
one tile), in 9,863 shift cycles.

.. code-block:: text

   chain 0  expected 9575 flops, inverting 1  measured 9575 flops, inverting 1  mismatches 0  unknown 0  PASS
   chain 7  expected 9574 flops, inverting 0  measured 9574 flops, inverting 0  mismatches 0  unknown 0  PASS
   SCAN PASS  8 chains, 9863 shift cycles
   SCAN SHIFT PASS

The flush was then made on cluster run X, in which the tiles' ``scan_en`` has
a buffer and net of its own. In the first clean ``make signoff`` of that flow
(commit 4e18f1f) the simulator refused the routed cluster netlist, because the
buffer and its net had the same name, and the check failed as the lines below
show. With the buffer renamed, all ten chains passed on the working build of
run X with the same lengths and cycles as above, and again in the release
build (runs/release.rst).

.. code-block:: text

   %Error: .../kmte_cluster.v:149055:20: Unsupported in C: Instance has the same name as variable: 'scan_en_tiles'
   ERROR kmte_cluster: simulator build failed, see .../scan_shift/sim/kmte_cluster.build.log
   SCAN SHIFT FAIL

3 Fault run
===========

``make scan-shift SCAN_FAULT=tests/cases/faults/scan_cut_link.sed`` ties SI of
the first scan flop in the tile netlist
(``g_bank[0].u_obank.busy_half[0]``) to 0. That cuts tile chain 0 after 1,813
flops, and with it every cluster chain. The simulation then sees no pattern on
any broken chain, although the shift runs for as many cycles as the level has
scan flops (76,884 cycles at the cluster). The verdicts of both runs are
compared in the table below.

=================== ============================ ============================
Run                 Tile                         Cluster
=================== ============================ ============================
Placed netlists     PASS, 2 of 2 chains          PASS, 8 of 8 chains
With the fault      FAIL, chain 0                FAIL, 8 of 8 chains
=================== ============================ ============================

The report of the fault run reads, in part:

.. code-block:: text

   kmte_tile: 2 chains, 8465 scan flops
     chain 0  1813 flops  inverting  net _00671_ after 1813 flops reaches nothing
     chain 0  expected none  measured no pattern  mismatches 0  unknown 0  FAIL
     chain 1  expected 4232 flops, inverting 0  measured 4232 flops, inverting 0  mismatches 0  unknown 0  PASS
   kmte_tile: FAIL
   kmte_cluster: 8 chains, 76596 scan flops
     chain 0  0 flops  not inverting  tile chain 0 is broken
     chain 0  expected none  measured no pattern  mismatches 0  unknown 0  FAIL
   kmte_cluster: FAIL
   SCAN SHIFT FAIL

A missing netlist also fails the check (``ERROR missing .../kmte_tile.v``).

4 Limits
========

The simulator is two-state. The testbench counts unknown bits at
``scan_out``, but that count stays zero here. Instead, every flop and latch
starts from a random value, so a bit that the stream does not reach shows up as
a mismatch. The shift was not run in four states.

The cell models have no delays and the placed databases have no clock tree.
The run shows the order and polarity of the chains, and shift timing is left
to the shift mode's timing analysis. Capture is not exercised, because
``scan_en`` stays high for the whole run. The kit's gate models are those of
the typical RVT library, which have the same function in every threshold.
