# deliberate test bug: the first scan flop in the tile netlist shifts in 0, which cuts its chain
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
