.. ============================================================================
.. tile_route.rst : clock tree and routing of the tile
.. ============================================================================

==============================
Tile clock tree and routing
==============================

1 Flow
======

The tile is taken from its placed database through the clock tree, global
routing, detailed routing and GDS by ``make tile-cts``, ``tile-grt``,
``tile-route`` and ``tile-final``. Each target redoes the flow from the stage
whose inputs changed.

The clock pin sits in the middle of the north edge on M5. Before the tree is
built, clock wires are priced as M5 (19 ohm/um) in place of the platform's
51 ohm/um, and the clock pins of the eight memories are taken off the root
net. After the tree, each memory is hung on a copy of its nearest leaf buffer
of the ungated tree, fed from the same net as that leaf. The copy is sized so
that the memory's clock arrives at the mean latency of the flops at the slow
corner. The constraints are then read again, so that the port budgets count
from a register at the mean clock arrival, and setup and hold are repaired at
both corners. The kit's hold buffer cells (HB1xp67 to HB4xp67), which the
platform bars with every other xp cell, are freed for that repair.

The skew bound of the tree is derived from the cluster limit in the table
below.

=======================================  ==========
Quantity                                 Value
=======================================  ==========
Skew limit across the cluster            100 ps
Bound on the tile tree (``-max_skew``)   40 ps
Left for the top's distribution          60 ps
Hold margin of every repair              20 ps
=======================================  ==========

2 Causes and fixes
==================

2.1 Memory clock arrival
------------------------

In run 18 each copy took the size of the leaf it was copied from. A memory
clock pin loads 25 fF, as much as fifty flop clock pins, and a register file
has two of them. The memory clocks then arrived between 203 and 351 ps at the
slow corner (early and late, derated), against 258 to 280 ps at the flops.

The hook now tries every buffer size from BUFx2 to BUFx24 on each copy and
keeps the one whose arrival lies closest to the mean of the flops. In run 19
every memory came within 19 ps of that mean:

.. code-block:: text

   u_wbuf.g_bank\[0\].u_sram.u_macro: clk on clknet_memory_1 (BUFx12_ASAP7_75t_R),
       26.4 um from clkbuf_leaf_29_clk, +0.5 ps from the mean of 259.8 ps.
   g_bank\[3\].u_obank.u_sram.u_macro: wclk, rclk on clknet_memory_4 (BUFx16f_ASAP7_75t_R),
       8.2 um from clkbuf_leaf_33_clk, +18.9 ps from the mean of 259.8 ps.

2.2 Router markers at the memory stacks
---------------------------------------

Global routing of run 19 ended without overflow. Its fullest gcell, between
the output banks, was at 93% of what detailed routing can fill, and setup held
14.3 ps of slack, so detailed routing was started (run 20). It ended with two
markers:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_08818_ inst:u_sbuf.g_bank\[0\].u_sram.u_macro
           bbox = (10.4960, 44.1600) - (10.5200, 44.2080) on Layer M4
   violation type: Metal Spacing
           srcs: net:_08754_ inst:u_wbuf.g_bank\[0\].u_sram.u_macro
           bbox = (115.8400, 44.1600) - (115.8640, 44.2080) on Layer M4

Both nets end at ``rd_out[0]`` of the upper memory of a stack. That pin lies
48 nm above the memory's bottom edge, which sat right on the top edge of the
lower memory, so no wire could reach the pin with spacing to the lower
memory's obstruction. The floorplan now parts the two banks of each stack by
1.08 um, the two row halos of 0.54 um, so that no row is created between
them. Run 21, placed afresh on that floorplan, routed with no marker.

2.3 Scan enable
---------------

The timing checks of the sign-off command on run 21 failed on one path and
one port:

.. code-block:: text

   fail hold/shift/SS: -0.048424 ns (at least 0), scan_en to
        u_nest.g_row[3].g_col[3].u_pe.active[3][5]$_DFF_P_/SE; 1 of 26497 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The functional constraints hold scan_en at 0, so placement gave its port no
buffer, and no repair of the flow saw its paths, which the shift mode times.
One scan flop was left on the port net itself, with no delay to cover its
hold against a late gated clock. The post-tree hook now frees scan_en for the
rest of the flow, puts a buffer on its port and leaves its hold to the
repair. Its setup is left out of the flow, because it counts only at the
10 ns shift clock. In run 22, freed with its setup, scan_en failed by 754 ps
against the functional port budget, and repair rebuilt its tree with 1,960
buffers and 7,618 threshold swaps for a limit that does not apply (5,918 um2
of cells at global route). Run 23 passed every timing check.

3 Results
=========

The table below compares the runs at the stage that each reached.

========================  ==============  ==============  ==============  ==============  ==============
Figure                    Run 18          Run 19          Run 20          Run 21          Run 23
========================  ==============  ==============  ==============  ==============  ==============
Stage                     clock tree      global route    detailed route  GDS             GDS
Setup WNS (slow)          +5.7 ps         +14.3 ps        +20.8 ps        +21.1 ps        +17.7 ps
Setup TNS (slow)          0               0               0               0               0
Hold WNS (slow / fast)    +30.0 / +19.1   +27.5 / +20.0   +27.8 / +16.2   +39.4 / +15.5   +36.7 / +15.3
Overflow                  not run         0               0               0               0
Router markers            not run         not run         2               0               0
Hold buffers              4,148           4,663           4,663           4,559           4,561
Cells                     not taken       38,002          38,002          38,014          37,909
Cell area                 5,820 um2       5,850 um2       5,850 um2       5,866 um2       5,860 um2
========================  ==============  ==============  ==============  ==============  ==============

Of the 4,148 hold buffers of run 18, 3,663 drive scan inputs, where the chains
join neighbouring flops, 328 drive memory inputs (50 ps of hold each) and 222
drive flop data inputs. The cell area of run 23 is 5.8% above the placed run 16
(5,539 um2), within the 12% growth that sized the core. With the memories and
taps, run 23 fills 57.0% of the core.

The clock of run 23 is given in the table below, from the extracted layout.
Latency is the mean of early and late arrival at each clock pin, and the
memory offsets count from the mean of the flops.

==============================  ==============  ==============
Figure                          Slow            Fast
==============================  ==============  ==============
Mean flop latency               255.8 ps        137.7 ps
Flop latency range              241.2-267.5 ps  130.1-144.5 ps
Flop spread                     26.2 ps         14.4 ps
Memory offsets                  -14.2/+16.2 ps  -18.2/+11.4 ps
Spread of all clock pins        30.8 ps         29.5 ps
==============================  ==============  ==============

4 Sign-off timing
=================

The timing checks of the sign-off command (``--only timing``) were run on the
routed DEF of runs 21 and 23, from a copy of the tile configuration that names
that DEF, kept outside the project. The table below gives their figures.

==============================  ==============  ==============
Figure                          Run 21          Run 23
==============================  ==============  ==============
Setup slack (func, SS)          +27.2 ps        +23.5 ps
Hold slack (worst)              -48.4 ps        +15.4 ps
Mean clock arrival (SS / FF)    not taken       254.3 / 137.4 ps
Clock skew                      not taken       26.5 ps
Port skew                       not taken       14.9 ps
Clock slew                      not taken       32.8 ps
Verdict                         FAIL            PARTIAL
==============================  ==============  ==============

The routed netlist of run 23 was proved equal to the RTL, with scan_en held at
0, by the same equivalence job that the continuous integration runs on the
placed netlist.

5 Not checked
=============

All flow figures come from the layout tool's own timer, and run 20 was timed
from its database by the same extraction after the run. DRC, LVS, routing,
antenna, power and IR drop checks of the sign-off command were not run on the
routed tile, and the tile configuration still names the placed DEF. The
effect of the M5 clock wire values alone was not measured. The tile views are
still written from the placed tile. The cluster was placed again on the views
of the parted stacks (run H) and ends 9.9 ps short at the scan input of
``u_tile_7``, the same end as before. The memory figures
rest on the kit's abstract memory models, which have a typical view only, so
they are estimates. The GDS holds no memory layout, because the kit ships
none.
