.. ============================================================================
.. ci_time.rst : time of make test before and after parallel jobs
.. ============================================================================

================================
Time of continuous integration
================================

1 Runs
======

``make test`` runs the model checks, the case check, the four-state reset
run, the sign-off command with ``--only lock,design,bench,coverage,mutants``
at both levels (``function-tile`` and ``function-cluster``), the tile through
global placement with its design, equivalence and floorplan checks
(``ci-flow``) and the command's early check of both placed levels
(``early``). Both runs below were ``bash .ci/run`` in a fresh clone, with an
empty HOME and the clone's ``build/`` folder on the machine's local disk. The start and end of every
make target were taken from a timing shell that was given to make in the
measured clone alone, and the load was read from ``/proc/loadavg`` every 2
seconds. The machine was shared with other runs throughout, and each run was
held to four threads.

The two runs are compared in the table below.

============================== ========================= ==========================
Figure                         Before                    After
============================== ========================= ==========================
Commit                         0b8ffff                   5ce86b9 with this change
Jobs and threads per job       1 and 4                   2 and 2
Wall time                      46 min 45 s               36 min 18 s
CPU time, user and system      7,623 s                   7,329 s
CPU time over wall time        2.72                      3.37
Load average, mean             15.5                      9.6
Load average, range            6.2 to 22.8               4.4 to 14.2
============================== ========================= ==========================

In the before run the committed thread counts were lowered to four. The layout
stages and the early check ran with ``PNR_THREADS`` 4 instead of 8, the
function runs with ``-j 4`` instead of all 15 cores, and the reset run with 4
simulator threads. 5ce86b9 changes only the die-area goals of the limits and
the band of the own utilization check, which no check of ``make test``
judges. Every check passed in both runs with the same figures (tile mutants 28
of 30 and 17 of 20, cluster 28 of 30 and 19 of 20, equal coverage), and every
stage database of both levels has the same checksum in both runs, so two
threads instead of four change no result.

2 Targets
=========

The targets of both runs are listed in the table below, in seconds from the
start of the run. A target runs from the start of its first command to the end
of its last, so parallel targets overlap.

==================== ============== ============== ==================================
Target               Before         After          Note
==================== ============== ============== ==================================
model-check          0 to 1         1 to 2
cases-check          1 to 21        1 to 21
reset-four-state     21 to 23       2 to 4
function-tile        23 to 1076     4 to 1378      ``-j 4`` before, ``-j 2`` after
function-cluster     1076 to 2161   21 to 1760     ``-j 4`` before, ``-j 2`` after
tile-synth           2161 to 2175   1378 to 1392
tile-floorplan       2175 to 2208   1392 to 1423
tile-global-place    in ci-flow     1424 to 1457   Global placement, its own target
ci-flow              2208 to 2269   1457 to 1491
tile-place           2269 to 2312   1491 to 1544
tile-abstract        2312 to 2344   1545 to 1580
cluster-synth        2344 to 2349   1760 to 1766
cluster-floorplan    2349 to 2373   1766 to 1791
cluster-place        2373 to 2435   1791 to 1860
early, tile          2436 to 2646   1580 to 1964   Beside the cluster's flow after
early, cluster       2648 to 2804   1860 to 2178
==================== ============== ============== ==================================

3 Cause
=======

The two function runs took 2,138 s of the 2,805 s before, one after the other,
and the flow with both early checks the last 644 s. The sign-off command did
not keep its four cores busy in the tile's run, which averaged 2.4 running
threads. Much of that run waited on two single-threaded compiles of the tile
testbench (``kmte_tile_tb``), in its coverage and its mutant builds. The
simulator puts the testbench's main process into one C++ function of 121 MB
(107 MB in the mutant build), because every call of ``issue`` is inlined, 71
copies in all, each with its own copy of the model tasks (``model_stream``,
``model_mapping``). That file alone took 11 min to compile before and 5.5 min
after, at the lower load. The cluster's run kept its cores busy (3.9 running
threads at ``-j 4``).

4 Change
========

``make test`` now runs its checks as two jobs of two threads each
(``TEST_JOBS`` and ``TEST_THREADS`` in ``verify.mk``). The two function runs
start together, and the flow follows in the job that the tile's run frees. The
cluster's run, the longest at 1,739 s, sets the pace. The tile's run ended at
1,378 s, and its job then took the flow through the tile's early check by
1,964 s. Every tool of the run takes its threads from ``TEST_THREADS``, which
is handed to layout, synthesis, equivalence and the simulator. The function
runs now get ``-j`` like the early check instead of every core of the machine.

Global placement of the tile is a target of its own, which ``ci-flow`` and
the rest of placement both follow, so the two never run the flow's stages at
the same time. The flow's stages run with ``make -j 1``, because its rules
leave ``2_1_floorplan.sdc`` undeclared and failed under ``-j 2``. The early
check is one target per level and starts as soon as that level's DEF is
written, so the tile was judged while the cluster was synthesized and placed.
Each level keeps its status in a file, and ``early`` fails after both are
judged, as before. ``.ci/run`` logs the load at start and end and the time of
``make test``.

5 Floor
=======

At four threads the run cannot take less than its CPU time over four, 30.5 min
for the 7,329 s of the after run, even with every thread busy through the
whole run. The after run used 3.37 threads on average. The target of 20 min
needs about 6 busy threads at this CPU time, or less work. The largest share
that can be cut is in the tile testbench, whose two compiles took about 10 min
of CPU in the after run and form the longest single-threaded chain of the
tile's run. The function grows with every inlined call, so fewer calls of
``issue`` would shrink both compiles.

6 Notes
=======

The lower load of the after run accounts for part of its gain. At the before
run's 2.72 busy threads its CPU time would have taken 45 min. A repeat of the
after run, whose goal list also named ``cluster-def`` ahead of ``early``, took
35 min 10 s with 7,308 s of CPU at a mean load of 12.7 (7.9 to 22.3). make
still started the tile's early check ahead of the cluster's floorplan there,
so the entry was left out. The early checks took 384 s and 318 s at
``-j 2`` side by side, against 210 s and 156 s at ``-j 4`` one after the
other.

The sign-off command starts some tools outside its ``-j`` count, and tools
start threads in short bursts, so more than four threads were running in 10%
of the samples before and in 7% after.

Two earlier attempts of the after run were ended by a SIGTERM from outside the
run, after 6 and 16 minutes, and are not counted. In the measured runs the
configuration path of the tile's function and early runs was written
``signoff/./``, which reads the same file under the same name, and the run was
not stopped again. A third attempt failed in ``tile-floorplan`` on the
undeclared ``2_1_floorplan.sdc``, which led to the flow's ``-j 1``. More than
two threads a job was not measured.

5 Default
=========

The measured runs held each job to two threads, because the machine was
shared. ``TEST_THREADS`` defaults to 6, so that ``make test`` uses 12 of 15
cores on a machine of its own. Section 6 gives its runs.

6 Run at the default
====================

``bash .ci/run`` was run once more at the default (two jobs of six threads),
on commit 5d2ff64 in a fresh clone with HOME unset, while the machine also ran
a sign-off run of the cluster on 8 cores. It passed in 18 min 30 s, with a
load average of 8.5 at the start and 11.0 at the end (14.3 over the last 15
minutes). The same checks on commit a12646d, with the single job of the
earlier ``make test``, had passed in 28 min 34 s under the same load.

On commit 803c74d, which adds only documents, it passed again in 17 min 59.8
s on an otherwise idle machine (load average 0.03 at the start).

On commit 0b7d49c, on a new machine of the same size, it passed in 17 min
49.0 s beside the release run of both levels on 8 cores (load average 1.66 at
the start and 10.59 at the end).

On commit 7809a26, the release 1.1 commit, it passed in 19 min 50.8 s beside
the release run on 8 cores (load average 11.12 at the end).

On commit 49588ff, the release 1.2 commit, it passed in 17 min 55.3 s in a
fresh clone with HOME unset, beside the release run on 8 cores (load average
1.17 at the start and 11.96 at the end).

On commit 20a9cc2, the release record on top of it, it passed in 15 min 15.1
s on an otherwise idle machine (load average 0.55 at the start).

On commit bff3893, with the new cases and reset rounds of release 1.3, it
passed in 18 min 41 s as two jobs of six threads, with the review probes
(4 threads) beside it for its first eight minutes. Commit d038fc5 raised the
jobs to seven threads. On commit 352feb0, whose code is that of the release
1.3 commit d038fc5, it passed in 17 min 45.9 s in a fresh clone with HOME
unset on an otherwise idle machine, right after the release run (load
average 0.08 at the start and 3.24 at the end).

On a replaced machine (15 cores, same counts of jobs and threads), commit
c99670f, the last release 1.3 record, passed in 9 min 41.2 s in a fresh clone
with HOME unset, with a scratch simulator build and the routing enumeration
of runs/mutant_proofs.rst (section 5) beside it. Commit e284073, which adds
that enumeration and the exact patch of cluster mutant 1 and leaves every
checked input of ``make test`` as it was, passed in 10 min 0.6 s the same
way on an otherwise idle machine (load average 2.68 at the end).

Commit 84d5dc1, with the RTL repairs and the four new cases of
runs/rtl_repair.rst, passed in 10 min 34.1 s in a fresh clone with HOME
unset (``env -i PATH=... bash .ci/run``) on an otherwise idle machine (load
average 0.74 at the start and 3.11 at the end).
