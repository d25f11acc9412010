.. ============================================================================
.. workload.rst : sustained workload program on the RTL
.. ============================================================================

==========================
Sustained workload program
==========================

1 Cause
=======

The first workload program ran 6 chunks of 7 rows per tile and measured 88.17
MACs per cycle on the RTL, just above the specification's 88, where the budget
had predicted 95.3. Each chunk ran the eight main reduction VNs as four
input-stationary streams with T = 72 (Gr = 2, rows 0 to 7 on the PE rows) and
the ninth VN as five weight-stationary mappings with T = 7. The start cycles
of tile 0 were read from monitors added to a scratch copy of the testbench.
They showed where the budget was wrong:

- A long stream holds the stream engine for 294 cycles (288 reads and 6 of
  setup), and the next stream starts 5 cycles after the engine's flag rises,
  so a stream costs 299 cycles and not 288.
- The mapping engine takes a new mapping only once the last swap has left the
  last PE row, 15 cycles after the stream starts, and a fill of 16 reads then
  keeps the stream engine busy for another 31 cycles. A short mapping thus
  runs its fill, its stream and the next fill one after another, at 48 to 65
  cycles per mapping for 28 cycles of work.
- The W layout changed once per chunk. A fill waits behind a W or I layout,
  so the first leftover fill could not overlap the main stream before it.
- The first fill of a chunk stood behind its SetOVNLayout, and loads stood
  between some mappings and their streams, so streams waited for fills and
  loads.

The stream engine of tile 0 was busy 94.6% of the time between its first and
last descriptor, and the run paid the first loads and the last Write's 505
egress beats over only 6 chunks.

2 Fix
=====

The operands, the row split over the tiles, the weight multicast, K = 36 and
N = 72 are unchanged. The new program is chosen by model/budget.py as follows.

- Two layouts serve the whole run, so no layout changes between phases. The W
  layout (order 3, N_L0 = 2, N_L1 = 64, K_L1 = 2) keeps the two reduction VNs
  of a column in one VN row of the streaming bank. The I layout (order 1,
  M_L1 = 100, J_L1 = 2) places the leftover inputs (j = 1) at buffer rows 100
  to 107, which the weight image leaves free.
- The ninth VN of the weights stays in stationary bank 1 for the whole run
  (loaded once). The main input images all go to stationary bank 0, each
  loaded behind the stream of the mapping before.
- Each leftover mapping (Gr = Gc = 4, r0 = 1, c0 = 16i, sr = 1, sc = 4) serves
  two chunks, one stream into each output half, so the five leftover
  mappings are paid once per pair of chunks.
- The leftover mappings follow the third, third, fourth, fourth and fifth
  main stream of the pair, so that most fills overlap a main stream. The
  first two and the last three main streams of a pair stay clear of leftover
  streams, because the two Writes drain there. A Write drains at about 0.34 beats per cycle and tile beside a main
  stream (two sums a row) and at about 0.2 beside a leftover stream (four
  sums a row), against 0.5 when the banks are idle. It took 695 to 714 cycles
  during compute against 507 for the last one, which an earlier order with
  the leftover after each of the second to sixth main streams ran into
  (92.57 MACs per cycle).
- Odd chunks run the weight slices backwards, so the image at a chunk boundary
  is used twice and each weight image that is loaded serves two main streams.
- Loads follow long streams only, never stand between a mapping and its
  stream, and follow the Write that comes behind the same stream. At the
  start the first weight image goes behind the first mapping, whose fill
  then overlaps it.
- The run is 12 chunks long instead of 6.

Two other placements of the ninth VN were rejected with the model. One
input-stationary mapping with Gr = 4 and Gc = 2 sends the column pairs
outputs q and q + 1, which lie in one output VN and so in one bank. With the
first program's layouts this holds the array 7 cycles in every step (252 in
all), and the stream takes 402 cycles instead of 150. One input-stationary
mapping with Gr = 4 and Gc = 4 has no holds but uses 7 of the 16 PEs for 299
cycles, against about 220 cycles per chunk for the paired leftover.

budget.py now times the program from its ingress beats with the costs above
(stream setup and hand-off, swap to mapping, fill, layout, drain rates beside
streams) and runs again with the streams of the pass before until the drain
times settle. ``python3 model/budget.py --case FILE`` times any case.

3 Results
=========

The workload run on the RTL with the new case reports these lines.

.. code-block:: text

   done in 17954 cycles, 2396 ingress and 6060 egress beats, status_code 0
   FIGURE cycles 17869
   FIGURE macs_per_cycle 97.48
   BENCH PASS

The table below compares the two programs. Model figures are those of the
updated budget.py unless noted.

===================================  ================  ================
Figure                               Before            After
===================================  ================  ================
Chunks                               6                 12
MACs                                 870,912           1,741,824
Cycles, measured                     9,878             17,869
Cycles, model                        9,793             17,847
MACs per cycle, measured             88.17             97.48
MACs per cycle, model                88.9 (95.3 old)   97.6
Leftover per chunk, stream engine    about 340         about 220
Operand streaming, share of run      78.5%             86.8%
Pair of chunks in steady state       about 3,070       2,849 (model)
===================================  ================  ================

Operand streaming counts the T x ROWS read cycles of every stream. In steady
state the model gives 101.9 MACs per cycle, and the rest of the gap to the
12-chunk figure is the first loads and the last Write. At 6 chunks the new
program would give 93.6 and at 16 chunks 98.6 (model).

All twelve bench runs passed after the case was regenerated, as listed in the
table below. Only tests/cases/workload changed, and a full regeneration gave
the other eleven cases byte for byte. ``python3 model/test_model.py`` passed
all 11 checks, with the matrix product check now run on a pair of chunks.

==============  ==========  =========
Run             Result      Seconds
==============  ==========  =========
workload        BENCH PASS  3.9
layouts         BENCH PASS  0.4
r1_issue        BENCH PASS  0.3
r2_bank         BENCH PASS  0.2
r3_swap         BENCH PASS  0.4
r6_collision    BENCH PASS  0.1
r7_multirow     BENCH PASS  0.1
r8_two_layer    BENCH PASS  0.2
illegal         BENCH PASS  0.4
reset           BENCH PASS  0.6
backpressure    BENCH PASS  0.3
random_2        BENCH PASS  0.2
Total                       7.2
==============  ==========  =========

4 Not checked
=============

The drain rates in budget.py are fitted to these runs rather than derived from
the drain's read pattern, and the load timing is approximate, so the model
holds to about 1% on the programs measured here (the two above, the earlier
order and the programs of the ROWS study) and has not been checked on others.
Only tile 0 was monitored. The longer workload doubles the length of the
netlist runs of the sign-off command, whose time was not measured here.
