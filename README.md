# Kanab-MTE

Kanab-MTE is an eight-tile INT8 matrix engine cluster for a data-center
inference accelerator, built in ASAP7 for one clock of 943 ps (1.06 GHz).
Eight copies of one hardened tile (`kmte_tile`, 4 columns by 4 rows of
multiply-accumulate PEs, two crossbars, a butterfly reduction network, four
accumulating output banks and 8 SRAM macros) sit in two rows around a spine
of top logic (`kmte_cluster`) that decodes in-band configuration packets,
broadcasts descriptors and moves data between the tiles and a 256-bit
network port. The specification is in [doc/spec.rst](doc/spec.rst) and the
ports, packets and descriptors in [doc/interface.rst](doc/interface.rst).

![Routed cluster](doc/pictures/kmte_cluster.png)

**Status: not signed off.** Both levels are routed to GDS at full size and
have had a full run of the sign-off command, the tile first. The tile passes
(SIGNOFF PASS on tile run 27, runs/tile_signoff.rst). The cluster's full run
on run K passed 29 checks and failed drc on the V6 spacing of the grid's rail
stacks. Run L fixes those vias, and its full run passed the 26 checks that
finished but was ended in drc, with no such marker in the windows it had
checked (runs/cluster_signoff.rst). The misses stand in
[signoff/pending](signoff/pending) with their figures. Flat timing across
both levels meets at both corners in both modes, and the clock meets the
insertion and skew limits. The tile port budgets do not yet hold in every one
of the eight contexts, and the one rebudget from the flat timing table is
still to be made (runs/flat_timing.rst).

The RTL is frozen at commit 9315e86, the RTL of every routed run above. From
there on an RTL change needs a reason from a report, a review or a failing
test, recorded in runs/. The tile's final areas, from which its outline
follows, are 5,819 um2 of standard cells and 2,528 um2 of memories in a core
of 122.04 um by 122.04 um (14,894 um2, 56.0% used), tile runs 26 and 27.

## Targets and results

The table below gives each target of the specification against the latest
measured result and the run that gave it. Figures that rest on the memories'
abstract or typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 88 MACs per cycle | 97.48 | testbench `+test=workload`, runs/workload.rst |
| Tile cells after synthesis | 25,000 planned, 50,000 ceiling | 31,523 | sign-off size check, full tile run |
| Top cells after synthesis | 14,000 planned, 28,000 ceiling | 18,174 | sign-off size check, cluster runs J to L |
| Tile setup and hold, routed and extracted | no negative slack | setup +26.4 ps, hold +16.2 ps | full sign-off of tile run 27, SIGNOFF PASS |
| Cluster setup and hold, on the tile views | no negative slack | setup 0 ps, hold +15.1 ps | full sign-off of cluster run K |
| Flat timing, both levels extracted, all eight tiles | no negative slack | setup 0.0 ps, hold +38.8 ps (SS) and +15.5 ps (FF), both modes | flat 3, runs/flat_timing.rst |
| Insertion delay to every flop and macro | at most 595 ps | 487.2 ps | flat 3 |
| Skew across the cluster | at most 100 ps | 57.9 ps spread of all clock arrivals | flat 3 |
| Tile port budgets in every context | the one tile constraint set holds | worst: ld inputs -69.8 ps, scan -110.9 ps (open) | flat 3, port table |
| Routing | no router markers | tile 0, cluster 0 | runs/runs.rst, runs 27 and L |
| Descriptor start | at most 4 cycles after issue | 3 cycles, all tiles on one cycle | `make latency`, runs/targets.rst |
| Row sums to bank | at most 6 cycles | 3 to 6 cycles | `make latency`, runs/targets.rst |
| Tile utilization | 54% | 56.0% (cells and memories over the core) | `make targets`, tile run 27 |
| Top channels | at most 12 um | 10.15 um | `make targets`, cluster run L |
| SLVT cells | at most 28% per level | tile 8.5%, top 8.2% | `make targets`, runs 27 and L |
| RTL coverage | 90% of lines and branches | 98.9% / 97.5% tile, 98.1% / 96.4% cluster | full sign-off runs (tile 27, cluster K) |
| Static IR drop | 0.5% tile, 2.5% top | 0.40% tile, 0.98% top (runs K and L), estimates | full sign-off runs (tile 27, cluster K and L) |
| Power, sustained workload | estimate behind the IR split | 78.8 mW a tile (63.4 mW memories), 637.5 mW cluster, estimates | full sign-off runs (tile 27, cluster K) |
| Scan chains | 2 per tile, 8 at the cluster | all 10 flush, routed netlists | `make scan-shift`, runs 27 and L, runs/scan_shift.rst |

## Use

The project needs the sign-off command `signoff` (the only source of a
sign-off verdict), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Verilator and Python 3. The tools behind synthesis, layout,
simulation and equivalence, with their versions, are listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make test` | The checks of continuous integration (below) |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command at each level (tile first) and the own checks |
| `make own-checks` | The own checks alone: `scan-shift`, `reset-four-state`, `flat-timing`, `targets`, `latency` |
| `make tile-final`, `make cluster-final` | One level through clock tree, routing and GDS (`-cts`, `-grt`, `-route` on the way) |
| `make tile-abstract` | The tile's LEF and timing views for the slow, fast and typical corners |
| `make flat-timing` | Flat timing of both routed levels and the tile port table |
| `make targets` | Utilization, channel width and SLVT share of both routed levels |
| `make latency` | Descriptor start and row-to-bank latency, measured in simulation |
| `make scan-shift` | A flush of every scan chain of both routed levels |
| `make reset-four-state` | The testbench's reset run in four-state simulation |
| `make ci-flow` | The tile through global placement with its design, equivalence and floorplan checks |
| `make early` | The sign-off command's early check of both placed levels |
| `make bump-sources` | The bump feed points of the cluster's drop analysis, signoff/kmte_cluster.bumps.toml |
| `make pictures` | The layout pictures in doc/pictures |
| `python3 model/test_model.py` | Checks of the reference model |
| `python3 model/gen_cases.py` | Writes tests/cases from the model |

`make test` runs the model checks, holds tests/cases to the generator, runs
the four-state reset simulation, the sign-off command with `--only
lock,design,bench,coverage,mutants` at both levels, `make ci-flow` and `make
early`. It stops at placement, so the cluster is placed there against the
placed tile's views, where every other target uses the routed tile's. From a
clean checkout it takes about 25 minutes on 15 cores.
build/ holds every output and can be a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | The top-level testbench, the tile testbench, the latency probe, the scan flush bench and the simulation models |
| model/ | Reference model, throughput budget and test case generator |
| tests/cases/ | Test cases written by model/gen_cases.py |
| constraints/ | SDC of both levels, functional and shift modes |
| flow/ | Floorplan, macro, pin, power grid, scan and repair scripts per level |
| scripts/ | Own checks and reports |
| tools/ | Everything that names the tools: make include, synthesis script, equivalence job |
| signoff/ | Sign-off configurations, the specification's locked limits, the bump feed points and the open items |
| doc/ | Specification, interface, review findings, pictures |
| runs/ | Run table and records of the runs that decided something |

## Open items

Every miss of the last full runs stands in [signoff/pending](signoff/pending)
with its figure and run. Beyond that list:

- The tile port budgets are to be rebudgeted once from the flat timing table
  of runs/flat_timing.rst, after which flat timing must meet in every context
  with the one rebudgeted set.
- The tile's mutant draw catches 28 of 30 with the tile testbench of
  runs/tile_bench.rst, an extra bench that the sign-off command leaves out at
  a release, and 26 of 30 with the cluster testbench alone
  (runs/swap_reset.rst), which is exactly the release bar.
- The cluster's global route ends with overflow on the channel mouths of the
  spine (runs/cluster_route.rst), which detailed routing clears. Repair after
  global routing adds about 8,000 cells, 6,400 of them buffers on long wires.
- The memories have abstract, typical-only views, so their timing, power and
  drop figures are estimates.
- `make signoff` has not yet been run end to end from a clean checkout. Each
  of its steps was run on the build behind the figures above.
