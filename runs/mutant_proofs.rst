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
for mutant 95, PE 2 for mutant 91, slot 0 for cluster mutant 1). The cluster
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
