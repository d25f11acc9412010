.. ============================================================================
.. cluster_scan_enable.rst : scan_en miss of the placed cluster
.. ============================================================================

==================================
Scan enable in the functional mode
==================================

1 Cause
=======

In the placed cluster runs B to E, setup in the functional mode failed almost
only at the scan_en pins of the tiles. In run E the nine failing ends were the
tiles' scan_en pins and ``u_tile_7/scan_in[0]``:

.. code-block:: text

   u_tile_3/scan_en  -214 ps
   u_tile_7/scan_en  -206 ps
   u_tile_6/scan_en  -194 ps

scan_en enters at the west pin with the 40% input budget of the cluster
(377 ps), crosses up to 500 um of spine to the far tiles, and then has to reach
the tile's own buffer tree inside the 55% that the tile leaves outside its
pins. It fans out to every scan flop and clock gate and cannot be registered,
so the two budgets cannot both be met. Both functional constraint sets gave
scan_en the common port budget.

2 Fix
=====

scan_en and scan_mode are static in functional operation. The functional
constraints of both levels now hold them at 0 by case analysis, with the
reason written above each line. The tester raises scan_en to start a shift,
so its timing belongs to the shift mode.

The shift constraints of both levels still held scan_en at 1, which left
scan_en untimed in every mode. They now leave it free with the 40% shift
budget, so that its paths to the scan flops and clock gates are timed at the
100 MHz shift clock. The worst shift paths of the placed levels are met by
far:

.. code-block:: text

   tile     u_wbuf.u_data_gate.u_icg/SE (ICGx1_ASAP7_75t_R) 9890.89 4950.13 4940.77 (MET)
   cluster  scan_lockup_in_7/D (DLLx3_ASAP7_75t_SL)         4972.00 4360.85  611.15 (MET)

3 Results
=========

The table below gives the functional setup timing of the placed cluster
before and after the case analysis.

======================  ===================  ===================  ===================
Figure                  Run E (before)       Run F (after)        Run G (after)
======================  ===================  ===================  ===================
Tile views from         run 11               run 15               run 16
Setup WNS               -213.5 ps            -0.02 ps             -5.5 ps
Setup TNS               -1,138.6 ps          -0.02 ps             -5.5 ps
Failing ends            9                    1                    1
Worst end               u_tile_3/scan_en     u_tile_7/scan_in[0]  u_tile_7/scan_in[0]
Hold slow / fast        -31.1 / -22.6 ps     +7.5 / -1.5 ps       +20.7 / +5.9 ps
======================  ===================  ===================  ===================

The one failing end that is left is the entry lockup latch of chain 7. It is
open while the clock is low and passes scan_in[7] late in the cycle to the
scan_in[0] pin of the farthest tile, where the tile's view sets up the first
scan flop. The data is not used in the functional mode, but no exception was
written for it, and it is left as a miss of 5.5 ps for the clock tree and the
rebudget to settle. Past the scan entry latches, the worst functional end of
run G has 145 ps to spare:

.. code-block:: text

   status_error (output)                 445.00  299.52  145.48 (MET)
   g_station[7].u_station.settle_count[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  883.86  736.44  147.42 (MET)

4 Not checked
=============

All figures are before the clock tree. The tile views are written from the
functional constraints, in which scan_en is constant, so they hold no arc for
scan_en. The cluster therefore times scan_en in the shift mode only up to the
tile pins, and the tile's own scan_en tree is timed at the tile alone. Flat
timing across both levels has not been run.
