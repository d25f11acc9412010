.. ============================================================================
.. tile_bench.rst : tile testbench and the tile mutant check
.. ============================================================================

==========================
Tile testbench and mutants
==========================

1 Testbench
===========

``tb/kmte_tile_tb.sv`` drives the ports of ``kmte_tile`` directly and is
written from the tile ports, descriptors and ordering rules of the cluster
interface document. It contains a reference model of the buffers, layouts,
mappings, streams and output banks, and compares every drain beat, and
``dr_last`` on it, with the model. It issues a descriptor only when the
engine's ``desc_ready`` bit is high, at least four cycles after the last issue
to that engine, and applies the ordering rules of the top itself (drains of a
half before a layout or stream of that half, loads into a bank no running
descriptor reads, and executes after the load into their bank is written).

The per-cycle checks are listed in the table below.

============================== ==================================================================
Phase                          Check
============================== ==================================================================
From the first reset edge on   ``desc_ready`` = 000, ``ld_ready``, ``dr_valid``, ``dr_last``
                               and ``sts_error`` low
Six cycles after release       ``desc_ready`` = 111, ``ld_ready`` and ``sts_idle`` high, when
                               nothing was sent
Every cycle                    ``dr_valid`` only with ``dr_ready`` high two edges before, only
                               while a Write owes beats, data and ``dr_last`` as the model
Every cycle                    ``desc_ready[1]`` and ``sts_idle`` low while drain beats are owed,
                               ``desc_ready[1]`` high again five cycles after the last beat
Every cycle                    ``sts_idle`` only with ``desc_ready`` = 111 and ``ld_ready`` high
Every cycle                    ``sts_error`` only after a refused load, within 24 cycles of it,
                               and held until reset
============================== ==================================================================

The runs are selected by ``+test``, as listed in the table below. The five
runs take about 0.3 s each in the simulator.

=================== =====================================================================
Run                 Content
=================== =====================================================================
``reset``           Traffic on every input during the power-up reset, resets in the
                    middle of a stream, a drain and a load (three cycles and one cycle),
                    and the first descriptor and load header as soon as the flags allow;
                    since release 1.3 also a reset while ``dr_ready`` holds a Write back
                    and a load header in the first cycle of ``ld_ready``
``swap_reset``      A reset at each of 24 cycles after a stream that swaps a new mapping
                    in, then a stream without a mapping, whose sums must stay zero
``edges``           Write ranges past the end of a half (129, 136 and 2 VNs from VN
                    255), drains at 15% ready, single-word loads, a fill pass that serves
                    one PE alone, and a load refused under a running stream
``compute``         Ten layers of random layouts, mappings, streams, loads into the idle
                    bank and Writes of both halves, drained at 70% ready
=================== =====================================================================

The testbench stands in ``signoff/kmte_tile.toml`` as an ``[[extra_bench]]``
with the runs ``reset``, ``swap_reset``, ``edges`` and ``compute`` with seeds 1
and 2. An extra bench counts for the coverage and mutant checks but not at a
release. By the cluster testbench alone the 'all' draw was 83.3%, and it is
86.7% (26 of 30) since the cluster testbench's ``swap_reset`` run
(runs/swap_reset.rst), which meets the release bar.

2 Mutants
=========

Sign-off run ``kmte_tile.mutants`` left five survivors in the 'all' draw and
four in the control draw. Survivor 15 holds ``desc_ready[0]`` high in reset,
and survivor 3 ends a Write of more than 128 VNs after its first VN. Neither
shows at the cluster ports, because the top ignores ``desc_ready`` in reset and
rejects such a Write with code 4, and both fail at the tile ports.

Survivor 29 keeps ``read_valid[1]`` through reset. When the reset falls between
the reads of element 0 of the first step of a swapping stream, a stray element
reaches the array after reset and swaps the old shadow set in, so a later
stream without a mapping adds nonzero sums. The ``swap_reset`` run uses an I
layout that puts the four VNs of an element in four VN rows, so element 0 takes
four reads and one of the 24 reset cycles falls between them.

Survivor 102 drops the stationary read of a fill pass that serves PE 1 alone, so
PE 1 takes the stale word of the pass before. The ``edges`` run maps only PE 0
and PE 1, in VN rows 0 and 1, which gives that pass.

The results are listed in the table below. The "before" column is sign-off run
``kmte_tile.mutants`` with the cluster testbench alone, and the "after" column
is sign-off run ``kmte_tile.mutants_tb3`` with the tile testbench added, on the
same RTL and the same draw.

====================================== ======================== ========================
Figure                                 Before                   After
====================================== ======================== ========================
'all' draw, caught                     25 of 30 (83.3%)         28 of 30 (93.3%)
Control draw, caught                   16 of 20 (80.0%)         17 of 20 (85.0%)
'all' survivors                        2, 3, 15, 20, 29         2, 20
Control survivors                      91, 95, 102, 109         91, 95, 109
====================================== ======================== ========================

Run ``kmte_tile.mutants_tb3`` reports the mutant check as failed on one item
only, because the pending row ``kmte_tile:mutants:all`` no longer matches a
failure and has to be removed. The report lines are these::

    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
    pending/all fail nothing fails under the pending row kmte_tile:mutants:all: remove the row

3 Remaining survivors
=====================

The five remaining survivors change no tile output for any input sequence, as
the table below gives. Each stayed undecided in the proof time of the check.

======== ==========================================================================================
Mutant   Reason
======== ==========================================================================================
2        ``srd_en`` without reset can only add one streaming read in the first cycle of a reset,
         and every later arrival comes with its own read, which reloads the data register first
20       Bit 2 of a walker remainder is always 0 at ``ROWS`` = 4, because every radix is a split
         factor of 1 to 4 and a remainder stays below its radix
91       The stuck ``pe_ok[2]`` only adds a stationary read to a pass that writes zeros, whose
         data no PE takes, and a load into that bank is refused during the fill in both designs
95       The event queue write without its valid only rewrites a free entry at or above
         ``event_count``, which is never read before a real event is written there
109      The mapping engine uses split results only in its collect and row states, where every
         result in the pipeline comes from its own feeds, and earlier results that load stale
         tags are overwritten by its own before the walk
======== ==========================================================================================

4 Checks of the checks
======================

The testbench passes every run on the plain RTL, in the simulator and in the
baseline of run ``kmte_tile.mutants_tb3``, which give the same figures, as
listed in the table below.

=================== ======== ============ =======
Run                 Writes   Drain beats  Cycles
=================== ======== ============ =======
``reset``           5        129          3830
``swap_reset``      24       576          9716
``edges``           16       1110         5177
``compute`` seed 1  12       250          3780
``compute`` seed 2  12       278          3817
=================== ======== ============ =======

A copy with one wrong expectation (1 added to the low
sum of VN 3 in every Write) fails the ``compute`` run with ``BENCH FAIL drain
beat 0000000000000000, expected 0000000000000001`` and the ``reset`` run with the
same line at cycle 35. Mutants 3, 15, 29 and 102 were also run one at a time on
the mutated netlist of the check before the last sign-off run, and each failed
the run named in its row of the mutant list.

5 Not checked
=============

``scan_out`` and ``sts_idle`` in reset are not checked, because the interface
defines neither in functional mode. The exact cycle at which ``desc_ready`` and
``sts_idle`` rise is only bounded, and fill and stream durations are not
checked, because the interface gives them no figure. The testbench reads
cases from no file and does not run at gate level.
