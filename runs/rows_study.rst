.. ============================================================================
.. rows_study.rst : sustained rate and tile size at each ROWS
.. ============================================================================

================================
PE rows per column (ROWS) choice
================================

1 Rule
======

ROWS sets the PE rows per column, the VN size and the depth of every VN in
the buffers. The specification accepts 3 to 5 and estimates the tile at 25,000
cells. ROWS is chosen nearest that size, but only among the values whose
sustained workload run reaches 88 MACs per cycle with margin. The margin is
taken here as 5%, so a value qualifies at 92.4 MACs per cycle or more.

The full rate of the cluster is ROWS x 4 x 8 MACs per cycle, so ROWS = 3
needs 92% of its 96 to reach 88, and 96% to reach it with the margin.

2 Runs
======

``scripts/rows_study.sh`` copies rtl/, tb/ and model/ to
build/rows_study/ROWS for each value, sets ROWS in the copied package,
writes the workload case for it with ``model/gen_cases.py --rows``, builds the
testbench and runs ``+test=workload``. The model picks the program for each
ROWS, with 12 chunks in every case. It printed the following lines.

.. code-block:: text

   ROWS 3  macs_per_cycle 86.17  BENCH FAIL
   ROWS 4  macs_per_cycle 97.48  BENCH PASS
   ROWS 5  macs_per_cycle 79.26  BENCH FAIL

The two failures are the testbench's floor of 88 MACs per cycle. Every result
beat matched the model at all three values.

The tile was synthesized at each value by ``make tile-synth`` in a copy of
the whole repository with ROWS changed and a build folder of its own.
Synthesis reported the figures in the table below, with the slack estimated
for the 943 ps clock before any layout.

======  ==========  ==========  ===================  ==============
ROWS    Cells       Registers   Area incl. macros    Slack (est.)
======  ==========  ==========  ===================  ==============
3       29,587      7,769       6,960.5 um2          5 ps
4       31,531      8,465       7,275.5 um2          4 ps
5       34,349      9,370       7,759.9 um2          3 ps
======  ==========  ==========  ===================  ==============

3 Results
=========

The table below gives the program that the model chose, its prediction and
the measured figures.

=====================  ================  ================  ================
Figure                 ROWS 3            ROWS 4            ROWS 5
=====================  ================  ================  ================
Full rate, cluster     96                128               160
Rows per tile, chunk   6                 7                 6
Program                IO-S Gr = 2       IO-S Gr = 2,      IO-S Gr = 2
                                         WO-S pair
Cycles, model          17,220            17,847            18,730
Cycles, measured       17,327            17,869            18,837
MACs per cycle         86.17             97.48             79.26
Share of full rate     89.8%             76.2%             49.5%
Steady state, model    90.7              101.9             83.3
Qualifies (92.4)       no                yes               no
Tile cells             29,587            31,531            34,349
Distance to 25,000     4,587             6,531             9,349
=====================  ================  ================  ================

ROWS = 3 covers K = 36 in 12 VNs with no leftover, and its 6 rows per chunk
fill the 6 row slots of a Gr = 2 mapping exactly, so it loses only the stream
setup and hand-offs. It still stays below 88 over 12 chunks, and even its
steady state of 90.7 does not reach the margin. ROWS = 5 pads K to 40, and an
output half holds 100 output VNs, so a chunk has 6 rows for 10 row slots.

4 Choice
========

ROWS = 4 is the only value that reaches 88 MACs per cycle with margin, so it
is kept, at 31,531 cells. ROWS = 3 would be nearer the estimated size but
fails the rate.

5 Not checked
=============

Only the workload run was made at ROWS = 3 and 5. The other eleven bench runs,
placement and timing after layout were not run at those values. The cell
counts come from synthesis alone. The programs for ROWS = 3 and 5 are the best
of the model's candidates, and other mappings were not searched.
