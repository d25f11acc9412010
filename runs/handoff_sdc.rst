.. ============================================================================
.. handoff_sdc.rst : hand-off constraints with the reference register resolved
.. ============================================================================

=============================================
Hand-off constraints on the release build
=============================================

1 Cause
=======

``make handoff`` copied the four constraint files of the project into the
hand-off folder. Each sources the sign-off command's SDC library and counts
its port budgets from ``at_mean_arrival clk``, so a timing session without
that installation cannot read them.

The register that the procedure returns depends on the corner. In plain
timing sessions of the release build (tile run 33, cluster run X), one corner
a session, it picked a different register at each of SS, FF and TT at both
levels. A register written out from one corner changes the slack at another.
With the slow corner's register in the cluster's fast func file, hold at FF
falls from 15.456 ps to 14.616 ps at ``scan_lockup_in_0/D`` (section 4). One
file for each level and mode would therefore fail at one corner, so the
hand-off has one file for each level, mode and corner.

2 Fix
=====

``make handoff-sdc`` runs a timing session of the project's constraint file
for each level, mode and corner (12 sessions) and writes the register that it
uses into the hand-off file (scripts/handoff_sdc.tcl).
``make handoff-sdc-check`` reads each hand-off file alone in the same kind of
session and compares the figures (scripts/handoff_timing.tcl). ``make
handoff`` runs both after it writes the netlists. The sessions are OpenSTA
3.1.0 (``sta``) on the hand-off netlist, the level's 6_final.spef and the
corner's Liberty files, with the tile's Liberty view in the cluster.

A session of the layout tool on the tile's 6_final.odb (func, SS) was tried
first. The library has another version of the procedure for that tool, and it
took another register, with other slack:

.. code-block:: text

   layout tool  u_nest.g_row[1].g_col[3].u_pe.product[9]$_DFF_P_/CLK           setup 19.105  hold 31.599
   OpenSTA      u_nest.g_row[0].g_col[2].u_pe.g_shadow[1].stored[6]$_DFF_P_/CLK  setup 19.168  hold 31.614

The files are therefore resolved in OpenSTA, the kind of session that reads
them later. The targets ran on the release build, one after the other, with
these settings:

.. code-block:: text

   release=<release 1.0 checkout>/build
   settings="HANDOFF_DIR=<output folder>
     HANDOFF_TILE_DIR=$release/kmte_tile/orfs/results/asap7/kmte_tile/base
     HANDOFF_CLUSTER_DIR=$release/kmte_cluster/orfs/results/asap7/kmte_cluster/base
     HANDOFF_TILE_VIEWS=$release/kmte_tile/abstract"
   make -j 4 handoff-sdc $settings
   make -j 4 handoff-sdc-check $settings

The netlists had been written into the output folder first, by the netlist
step of ``make handoff`` (scripts/flat_timing.tcl with ``NETLIST``) run by
hand on each 6_final.odb, and are the same bytes as the release hand-off
netlists. ``handoff-sdc`` took 2 min 49 s and ``handoff-sdc-check``
3 min 2 s.

3 Results
=========

The registers that the project's constraint files took on the release build
are given in the table below. They are the same in the func and shift modes.

=======  =======  ==================================================================
Level    Corner   Reference register
=======  =======  ==================================================================
tile     slow     ``u_nest.g_row[0].g_col[2].u_pe.g_shadow[1].stored[6]$_DFF_P_/CLK``
tile     fast     ``u_nest.g_row[2].g_col[2].u_pe.sum[0]$_DFF_P_/CLK``
tile     typical  ``u_seq.walk_step[3][4]$_DFFE_PP_/CLK``
cluster  slow     ``g_station[4].u_station.desc_data[3]$_DFF_P_/CLK``
cluster  fast     ``g_station[4].u_station.entry[107]$_DFF_P_/CLK``
cluster  typical  ``g_station[3].u_station.g_gather[2].stored[18]$_DFF_P_/CLK``
=======  =======  ==================================================================

The figures of the check are given in the table below, in ps, for the
project's constraint file and the hand-off file. Every session also gave the
same register and the same constraints as written back.

=======  =====  =======  ========  ========  ======  ========  ==============
Level    Mode   Corner   Setup     Resolved  Hold    Resolved  Unconstrained
=======  =====  =======  ========  ========  ======  ========  ==============
tile     func   slow     19.168    19.168    31.614  31.614    0 / 0
tile     func   fast     120.883   120.883   16.455  16.455    0 / 0
tile     func   typical  87.107    87.107    25.317  25.317    0 / 0
tile     shift  slow     3719.588  3719.588  31.614  31.614    0 / 0
tile     shift  fast     4177.742  4177.742  16.455  16.455    0 / 0
tile     shift  typical  4014.574  4014.574  25.317  25.317    0 / 0
cluster  func   slow     0.000     0.000     43.637  43.637    0 / 0
cluster  func   fast     0.000     0.000     15.456  15.456    0 / 0
cluster  func   typical  0.000     0.000     24.319  24.319    0 / 0
cluster  shift  slow     600.216   600.216   43.637  43.637    0 / 0
cluster  shift  fast     745.727   745.727   15.456  15.456    0 / 0
cluster  shift  typical  694.548   694.548   24.319  24.319    0 / 0
=======  =====  =======  ========  ========  ======  ========  ==============

The cluster's func setup of 0 ps is the lockup latch behind ``scan_in`` that
borrows what it needs, as in flat 13. Its worst hold is a port path, which is
why the register matters there:

.. code-block:: text

   scan_lockup_in_7/D (DLLx1_ASAP7_75t_SL)  844.554  844.554    0.000 (MET)
   scan_lockup_in_0/D (DLLx2_ASAP7_75t_SL)  282.830  298.286   15.456 (MET)

4 Failing run
=============

The check was run once more on a copy of the output folder with four files
spoiled. It failed, with the verdicts below, and passed the other eight
sessions.

==========================  ======================================  ========  ==========================================================
Session                     Spoiled file                            Verdict   Reason given
==========================  ======================================  ========  ==========================================================
kmte_cluster.func.fast      slow corner's register written in       differs   register, hold 15.456 against 14.616, constraints written back
kmte_tile.func.slow         sources the library again               library   ``54:source /opt/signoff/sdc.tcl``, and the session stops
kmte_tile.shift.fast        removed                                 missing   missing input
kmte_cluster.shift.typical  register renamed to one that is absent  stopped   ``2 lines ... rejected: Error 130 ... pin not found``
==========================  ======================================  ========  ==========================================================

scripts/handoff_sdc.tcl also stops on a constraint file that does not source
the library and ask for the register, as it did on a hand-off file and on
constraints/kmte_cluster.flow.sdc.

5 Release 1.1
=============

``make handoff`` ran in full on the build of the release 1.1 run (commit
7809a26, tile run 33 and cluster run F14), with the flow targets taken as
built (``-o``). It wrote the 22 views and a manifest naming 7809a26, and the
check found every resolved file equal to the project's constraints, as the
lines below show (slack in ps).

.. code-block:: text

   session                    verdict      setup  resolved      hold  resolved   unc resolved
   kmte_tile.func.slow        same        19.168    19.168    31.614    31.614     0     0
   kmte_tile.func.fast        same       120.883   120.883    16.455    16.455     0     0
   kmte_cluster.func.slow     same         0.000     0.000    30.397    30.397     0     0
   kmte_cluster.func.fast     same         0.000     0.000     8.205     8.205     0     0
   kmte_cluster.shift.slow    same       648.160   648.160    30.397    30.397     0     0
   kmte_cluster.shift.fast    same       758.401   758.401     8.205     8.205     0     0

The other six sessions (typical corners and the tile's shift mode) were equal
too. The tile's figures are those of the release 1.0 build, since the tile is
the same routed database.

6 Not checked
=============

On the release 1.0 build, full ``make handoff`` was not run, because it
rebuilds the flow targets. Its recipe was read with ``make -n`` and the flow
targets left out (``-o``).

The sign-off command extracts the parasitics afresh and reads the layout
database, and in the release run it took other registers (tile SS
``g_bank[2].u_obank.word[32]$_DFF_P_/CLK``, cluster SS
``u_ingress.g_entry[5].stored[231]$_DFF_P_/CLK``). The hand-off files
reproduce plain sessions on the hand-off SPEF, and their slack was not set
against the sign-off report.

The timer writes the constraints back without the derates on library cells
(the memories' 10%), so those are covered by the slack only. The worst paths
are written to reports but not compared, because the timer's path query
crashed in sessions that had run the library's procedure. Only OpenSTA read
the hand-off files. They keep the procedures and the argument expansion of
the constraint files, which other SDC readers may not take.
