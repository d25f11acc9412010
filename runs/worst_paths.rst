.. ============================================================================
.. worst_paths.rst : worst setup and hold paths of both routed levels
.. ============================================================================

===========
Worst paths
===========

1 Report
========

``make paths`` times each level's routed database with its extracted wires,
one corner a session, on the functional constraints, and writes the five
worst setup paths at SS and the five worst hold paths at FF to
``build/paths``. The cluster is timed on the tile's views of the same corner.
For each path it gives start, end, slack, logic stages, clock arrivals and
the largest cell and wire delays, and it adds the worst path that neither ends
at nor passes a lockup latch. The figures below come from the release build
(tile run 33 and cluster run X), read with ``make -o tile-final -o
cluster-final -o tile-abstract paths`` after the release run. Sign-off's own
slack for the same databases is in runs/release.rst. The summary of that read
is given below.

.. code-block:: text

   level         corner check      worst  stages no lockup  stages  worst path without a lockup latch
   kmte_tile     slow   setup       19.1      23      19.1      23  u_nest.g_row[0].g_col[2].u_pe.active[2][0]$_DFF_P_/QN to u_nest.g_row[0].g_col[2].u_pe.product[14]$_DFF_P_/D
   kmte_tile     fast   hold        16.4       0      16.4       0  u_seq.u_split_addr_gen.stride_quot_c[5]$_DFF_P_/QN to u_load.g_entry[5].stored[6]$_DFF_P_/SI
   kmte_cluster  slow   setup        0.0       7      91.3       5  u_status.status_code[0]$_DFFE_PP_/QN to status_code[0]
   kmte_cluster  fast   hold        15.7       3      18.9       0  u_load_dist.bus_data[144]$_DFF_P_/QN to u_cfg_decode.stage_data[16]$_DFF_P_/SI

2 Tile
======

The worst setup paths of the tile at SS are given in the table below. Every
one runs through the multiply-accumulate logic of a PE, from an operand or
select register to a product register, and the capture clock comes 30 to 36
ps before the launch clock.

==========================================================  ==============================================  ========  ======  =======
Start                                                       End                                             Slack     Stages  Skew
==========================================================  ==============================================  ========  ======  =======
``u_nest.g_row[0].g_col[2].u_pe.active[2][0]``              ``...g_row[0].g_col[2].u_pe.product[14]``       +19.1 ps  23      -36.0
``u_seq.u_birrd.u_stage0_upper.left_out[0]``                ``u_seq.u_birrd.u_stage1_even.left_out[31]``    +21.7 ps  25      -29.4
``u_nest.g_row[0].g_col[2].u_pe.active[2][0]``              ``...g_row[0].g_col[2].u_pe.product[12]``       +22.4 ps  23      -35.9
``u_nest.element_select[0][3]``                             ``...g_row[0].g_col[3].u_pe.product[14]``       +22.6 ps  21      -35.6
``u_nest.g_row[1].g_col[2].u_pe.active[3][4]``              ``...g_row[1].g_col[2].u_pe.product[14]``       +23.6 ps  19      -33.7
==========================================================  ==============================================  ========  ======  =======

The largest single delays on these paths are full adders and OA/AO cells of
52 to 68 ps. The paths are limited by the depth of the multiplier's adder
tree (19 to 25 stages in 943 ps) together with the tree's skew between the
operand and product registers of a PE.

The worst hold paths at FF are direct links from one scan flop's output to
the next flop's scan input, and two links into memory pins. The worst is
``u_seq.u_split_addr_gen.stride_quot_c[5]`` to the scan input of
``u_load.g_entry[5].stored[6]`` at +16.4 ps with no cell between, where the
capture clock comes 19.2 ps after the launch clock. The next are 17.0 ps into
``wd_in[10]`` and 17.2 ps into ``ce_in`` of two memories, each through one
cell.

3 Cluster
=========

The cluster's setup WNS at SS is exactly 0. The five worst ends are the
lockup latches behind the ``scan_in`` ports, which borrow the time that the
ports' 377 ps input budget and the wires from the west edge take
(``scan_in[2]`` to ``scan_lockup_in_2``: 7 stages, 175.4 ps of cells, arrival
1025.6 ps, all taken by borrowing). These paths continue into the tiles
through the latches.

The worst functional path, which neither ends at nor passes a lockup latch,
is ``u_status.status_code[0]`` to the ``status_code[0]`` port at +91.3 ps: 5
stages, launch clock 425.0 ps, 470 ps of output delay, and 178.4 ps of cells,
the largest a repair buffer (59.8 ps) on the way to the west pins. In cluster
run W the worst was ``status_error`` at +27.4 ps, whose path run X rebuilt.

The worst hold path at FF is ``scan_in[0]`` into its lockup latch at +15.7
ps, through three buffers, and the worst between registers is a scan link,
``u_load_dist.bus_data[144]`` to the scan input of
``u_cfg_decode.stage_data[16]``, at +18.9 ps with no cell between.
