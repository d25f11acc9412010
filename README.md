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

![Placed cluster](doc/pictures/kmte_cluster.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. The tile is routed to GDS, and its full sign-off run passes every check
but the static IR drop (runs/tile_signoff.rst). The cluster's clock tree and
routing, flat timing and the cluster's full sign-off run are not done yet.

## Targets and results

The table below gives each target of the specification against the latest
measured result and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 88 MACs per cycle | 97.48 | testbench `+test=workload`, runs/workload.rst |
| Tile cells after synthesis | 25,000 planned, 50,000 ceiling | 31,531 | runs/runs.rst, run 16, commit 6a6d916 |
| Top cells after synthesis | 14,000 planned, 28,000 ceiling | 18,141 | runs/runs.rst, run G, commit 6a6d916 |
| Tile setup at placement, SS, 5% OCV, ideal clock | WNS at least -47 ps | +29.0 ps | runs/runs.rst, run 16 |
| Cluster setup at placement, same conditions | WNS at least -47 ps | -9.9 ps | runs/runs.rst, run H |
| Tile setup and hold, routed and extracted | no negative slack | setup +23.5 ps, hold +15.4 ps | runs/tile_signoff.rst, full sign-off of run 23 |
| Tile routing | no router markers, no overflow | 0 markers, 0 overflow | runs/runs.rst, run 23 |
| Descriptor start | at most 4 cycles after issue | 3 cycles, all tiles together | RTL assertions in every bench run |
| Row sums to bank | at most 6 cycles | 3 cycles, one more per collision pass | RTL assertion in every bench run |
| Tile utilization | 54% | 54.2% at placement | runs/runs.rst, run 16 |
| SLVT cells | at most 28% per level | 8.9% tile, about 5% top | runs/tile_first_placement.rst |
| RTL coverage by the testbench | 90% of lines and branches | tile 98.9% / 97.5%, cluster 98.1% / 96.4% | runs/tile_signoff.rst, sign-off coverage check of the cluster |
| Insertion delay, skew | 595 ps, 100 ps across the cluster | tile alone: 254 ps, 26.5 ps; cluster not measured yet | runs/tile_route.rst, run 23 |
| Static IR drop | 0.5% tile, 2.5% top | tile 1.19% (open), top not measured yet | runs/tile_signoff.rst |
| Tile power, sustained workload | estimate behind the IR split | 78.6 mW, an estimate (typical-only memory views) | runs/tile_signoff.rst |

## Use

The project needs the sign-off command `signoff` (the only source of a
sign-off verdict), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Verilator and Python 3. The tools behind synthesis, layout,
simulation and equivalence, with their versions, are listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make test` | The checks of continuous integration (below) |
| `make tile-place`, `make cluster-place` | Synthesis, floorplan and placement of one level |
| `make tile-final` | The tile through clock tree, routing and GDS (`tile-cts`, `tile-grt`, `tile-route` on the way) |
| `make ci-flow` | The tile through global placement with its design, equivalence and floorplan checks |
| `make early` | The sign-off command's early check of both placed levels |
| `make pictures` | The layout pictures in doc/pictures |
| `make reset-four-state` | The testbench's reset run in four-state simulation |
| `make scan-shift` | A flush of every scan chain of both placed levels |
| `python3 model/test_model.py` | Checks of the reference model |
| `python3 model/gen_cases.py` | Writes tests/cases from the model |

`make test` runs the model checks, holds tests/cases to the generator, runs
the four-state reset simulation (`make reset-four-state`), the sign-off
command with `--only lock,design,bench,coverage,mutants` at both levels, `make ci-flow`
and `make early`. From a clean checkout it takes about 25 minutes on 15 cores.
build/ holds every output and can be a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | The top-level testbench and the simulation models of the macros |
| model/ | Reference model, throughput budget and test case generator |
| tests/cases/ | Test cases written by model/gen_cases.py |
| constraints/ | SDC of both levels, functional and shift modes |
| flow/ | Floorplan, macro, pin, power grid, scan and repair scripts per level |
| scripts/ | Own checks and reports |
| tools/ | Everything that names the tools: make include, synthesis script, equivalence job |
| signoff/ | Sign-off configurations, the specification's locked limits and the open items |
| doc/ | Specification, interface, review findings, pictures |
| runs/ | Run table and records of the runs that decided something |

## Open items

Open items stand in signoff/pending with their figures.
