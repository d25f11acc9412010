.. ============================================================================
.. mutant_proofs.rst : equivalence proofs of the surviving mutants
.. ============================================================================

=======================================
Equivalence proofs of surviving mutants
=======================================

1 Job
=====

Every mutant that survived the sign-off draws of the tile or the cluster is
written as a patch against ``rtl/`` in ``tests/cases/mutants/LEVEL_N.patch``,
where N is its number in the draw of that level. Each patch makes exactly the
change that the mutant list gives, in the one place that the mutated netlist
of the sign-off run shows (column 2 for tile mutant 20, event queue entry 3
for mutant 95, PE 2 for mutant 91). The first patch of cluster mutant 1 did
not: it inverted the pair test in every choice, every slot and both calls of
``route_pass``, which section 5 corrects. The cluster
mutants all sit in the sequencer of one tile, so they are proved at the tile
ports. A proof there also holds for the cluster, while a difference there need
not reach the cluster ports.

The target ``mutant-proofs`` applies each patch to a copy of ``rtl/`` with
``patch -p1``, synthesizes the patched tile with the project's synthesis
script and runs the equivalence checker against a reference written from the
unpatched RTL. The job starts from four cycles of ``rst_n`` low, holds
``scan_en`` at 0 and lets each register without a reset power up to any
value. Later resets of any length are inputs like any other. The wall-time
budget is 180 s for each mutant. Only exit 0 of the checker counts as a
proof, and the target fails on any other verdict. It prints one line for
each mutant.

The run was made with this command, with two threads to leave room for other
runs. ``MUTANT_DIR`` was a scratch folder of the build. ::

    make -f Makefile -f tools/mutant_proofs.mk mutant-proofs MUTANT_THREADS=2

The Makefile includes tools/mutant_proofs.mk, so ``make mutant-proofs`` is
the same target; run 2 (section 5) was made that way.

2 Verdicts
==========

The verdicts are listed in the table below, from run ``mutant_proofs 1``. The
memories are black boxes to the checker, and their pins are compared as
outputs. Every difference that was found lies at the chip enable of a buffer
macro, that is, in an added or a dropped read, and not at a tile port.

=========== ================================== =============== ====== ===========================
Patch       Change                             Verdict         Time   Where it differs
=========== ================================== =============== ====== ===========================
tile_2      ``srd_en`` keeps no reset          Differs         116 s  Streaming bank 1 enable
tile_20     ``walk_row[2].rem[2]`` loaded as 0 No answer       192 s
tile_91     ``pe_ok[2]`` taken as 1 in the     Differs         100 s  Stationary bank 0 enable
            fill row pick
tile_95     Event queue entry 3 written        No answer       192 s
            without ``event_c_valid``
tile_109    ``map_res_valid`` stuck at 1       Differs         104 s  Stationary bank 0 enable
cluster_1   Pair test of slot 0 inverted       No answer       188 s
cluster_29  ``select_read`` stuck at 1         Differs         122 s  Stationary bank 0 enable
cluster_104 ``output_idle`` without its first  No answer       193 s
            three terms
=========== ================================== =============== ====== ===========================

The verdict lines of the run are these::

    cluster_1: no answer (exit 2, 188 s)
    cluster_104: no answer (exit 2, 193 s)
    cluster_29: differs (exit 1, 122 s)
    tile_109: differs (exit 1, 104 s)
    tile_2: differs (exit 1, 116 s)
    tile_20: no answer (exit 2, 192 s)
    tile_91: differs (exit 1, 100 s)
    tile_95: no answer (exit 2, 192 s)

No mutant was proved equal to the design. The four differences confirm what
the mutant list says of these mutants, namely that they add or drop reads of
a buffer. They do not show a difference at the tile ports. The four others
ran out of their budget with no relation found between the registers. The
whole job took 20 min 8 s. The checker's own lines stand in
``tools/logs/mutant_proofs.txt``.

3 Check on a failing input
==========================

``tests/cases/mutants/tile_idle_during_load.patch`` drops ``!load_busy``
from the ``sts_idle`` register, so that the tile reports idle while a load is
written. It is not one of the mutants, and the target takes it only when it is
named in ``MUTANT_PATCHES``. In run ``mutant_proofs 0`` the job found the
difference at ``sts_idle`` and failed with this line::

    tile_idle_during_load: differs (exit 1, 135 s)

4 Not checked
=============

The proofs treat the memories as boxes, so a mutant whose only change is an
extra or a missing buffer read cannot be proved equal at the tile ports this
way. A proof with the memory models in both designs was not tried. No budget
above 180 s was tried, and the starting reset of four cycles was not varied.
The cluster mutants were not tried at the cluster ports.

5 Run 2: the exact site of cluster mutant 1
===========================================

The mutant list of the cluster's draw names the change and its place, in the
CI run of commit c99670f (``build/signoff/kmte_cluster.function``)::

    1,all,survived,,"rtl/kmte_seq.sv:1460: 'upper_valid && lower_valid && slot_gid[0][slot] == slot_gid[1][slot]' inverted as the condition of 'if (upper_valid && lower_valid && slot_gid[0][slot] == slot_gid[1][slot]) begin', in the logic of u_tile_5.u_seq.event_push"
    104,control,survived,,"rtl/kmte_seq.sv:1742: '!job_pending & (prep_state == PREP_IDLE) & !walk_active' stuck at 1, in the logic of u_tile_1.u_seq.output_idle"

The mutated netlist of that run (``mutants/mutated.v``) puts the inverted
condition on one multiplexer only: the one that sets the 8-bit group index
``half_gid`` in the second slot of one choice, in the logic that feeds
``event_push``, that is, the first-pass settings ``first_route``. Its output
reaches only the settings of the third stage in the chain that picks among
the four choices, behind the test of choice 0, then of choice 1, then of
choice 2 itself, so it lies in choice 2. The test ``route_ok`` of that choice
keeps the unmutated condition. The new patch makes exactly that change:
``route_pass`` gains an input ``mutant``, 1 at the first-pass call and 0 at
the call for later passes, and in choice 2, slot 1, with ``mutant`` set,
``half_gid`` is set as the inverted pair test would set it. The old patch
was too broad: it changed every choice, slot and assignment, gives wrong
sums in most events (below), and could never have survived the bench.

``scripts/route_choices.py`` (``make route-choices``) routes every event that
the event stage can form for four columns, 1,048,576 of them with 1,308,592
passes, with a transcription of ``route_pass`` and of the switch stages of
rtl/kmte_birrd.sv, and checks that each group's sum reaches its bank lane.
Its lines were these, with no flag, with the change in choice 2, slot 1, and
with the same change moved to choice 0::

    chosen choice 0: 1205744, choice 1: 102848, choice 2: 0, choice 3: 0
    passes with a wrong sum 0
    ROUTE PASS

    mutant at choice 2 slot 1: settings changed in 0 passes
    ROUTE PASS

    mutant at choice 0 slot 1: settings changed in 36576 passes
    passes with a wrong sum 36576
    first wrong sum: vn (0, 0, 0, 0) elem (0, 1, 0, 0) ok (1, 0, 0, 1) pass 0 leader column 0
    ROUTE FAIL

Choice 0 or choice 1 routes every event, so choice 2 is never taken and its
settings never reach the switches. The script reads a transcription, not the
RTL, and is no proof by itself. The equivalence checker gave the proof on
the RTL. Run ``mutant_proofs 2`` used ``make mutant-proofs MUTANT_THREADS=4``
with the new patch and every other patch unchanged, and took 37 min with
synthesis. Its lines were these::

    cluster_1: proved equal (exit 0, 14 s)
    cluster_104: differs (exit 1, 57 s)
    cluster_29: differs (exit 1, 52 s)
    tile_109: differs (exit 1, 47 s)
    tile_2: differs (exit 1, 49 s)
    tile_20: no answer (exit 2, 174 s)
    tile_91: differs (exit 1, 34 s)
    tile_95: no answer (exit 2, 175 s)

Cluster mutant 1 is proved equal to the design at the tile ports, hence at
the cluster's. Cluster mutant 104, with the same patch as in run 1, now
differs at the enable of streaming bank 0 in cycle 36, where run 1 gave no
answer in 193 s; the checker's inputs are free, so the sequence it found
need not keep the descriptor rules (runs/tile_mutants.rst, section 4, gives
the reason it stays). The other verdicts are those of run 1. The checker's
lines stand in ``tools/logs/mutant_proofs.txt``.

As a check on a failing input, ``tests/cases/mutants/route_choice_zero.patch``
is the new patch with the change moved to choice 0, where the script above
finds wrong sums. Given alone through ``MUTANT_PATCHES``, the checker did not
prove it and the target failed::

    route_choice_zero: no answer (exit 2, 179 s)

The checker found no difference for it within 180 s either, so this shows
that the target does not pass a wrong change, not that it finds one.


6 Run 3: the mended RTL
=======================

The RTL repairs of runs/rtl_repair.rst moved the lines of every patch, so each
was written again at the new line numbers with the same change (commit
614ff6c), and ``make mutant-proofs MUTANT_THREADS=4`` ran again on the
mended RTL as run ``mutant_proofs 3``. Its lines were these::

    cluster_1: proved equal (exit 0, 14 s)
    cluster_104: differs (exit 1, 50 s)
    cluster_29: differs (exit 1, 43 s)
    tile_109: differs (exit 1, 43 s)
    tile_2: differs (exit 1, 49 s)
    tile_20: no answer (exit 2, 175 s)
    tile_91: differs (exit 1, 37 s)
    tile_95: no answer (exit 2, 177 s)

The verdicts are those of run 2, and the target failed as it must while any
survivor is not proved. Where each difference lies was not read again. Tile
mutant 2 is no longer drawn as a survivor (runs/tile_mutants.rst, section 5),
and its patch was kept and run as before.
