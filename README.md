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

**Status: both levels signed off, not released.** One `make signoff` from a
clean checkout of commit cfd4c3a, with an empty build folder, built both
levels to GDS and gave **SIGNOFF PASS** at both: kmte_tile with 28 checks
and kmte_cluster with 30 checks, drc included (runs/checkout_signoff.rst,
runs/signoff.csv). Flat timing of both levels with extracted parasitics meets
at both corners in both modes in all eight tile contexts, and the clock meets
its insertion and skew limits. Of the own checks, flat timing fails on two
tile port budgets in one tile (scan_en in shift -67.1 ps, one scan output's
hold -8.1 ps), and the other four pass. The two misses stand in
[signoff/pending](signoff/pending); so the release run (`--release`) and the
v1.0 tag are not made.

The RTL is frozen at commit 9315e86. From there on an RTL change needs a
reason from a report, a review or a failing test, recorded in runs/. The tile
is sized for 54% utilization from its placed area: 5,824 um2 of standard
cells and 2,528 um2 of memories in a 124.2 um square core inside a 128.52 um
tile (tile run 33), and the cluster die is 555.984 um by 297.0 um.

## Targets and results

The table below gives each target of the specification against the result of
the sign-off build (commit cfd4c3a: tile run 33, cluster run W, built from a
clean checkout by `make signoff`) and the record that holds it. Figures that
rest on the memories' abstract or typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 88 MACs per cycle | 97.48 | testbench `+test=workload` in both sign-off runs |
| Tile outline | 16,300 to 16,800 um2 (54% utilization) | 16,517 um2, 54.1% of cells and memories over the core | tile sign-off, `make targets` |
| Cluster die | at most 168,000 um2 | 165,127 um2 | cluster sign-off |
| Tile cells after synthesis | 25,000 planned, 50,000 ceiling | 31,374 | tile sign-off |
| Top cells after synthesis | 14,000 planned, 28,000 ceiling | 17,994 | cluster sign-off |
| Tile setup and hold, routed and extracted | no negative slack | setup +22.2 ps, hold +15.6 ps | tile sign-off, SIGNOFF PASS |
| Cluster setup and hold, on the tile views | no negative slack | setup 0 ps (a lockup latch borrows; worst functional path +27.4 ps), hold +18.8 ps | cluster sign-off |
| Flat timing, both levels extracted, all eight tiles | no negative slack | setup 0 ps, hold +31.6 ps (SS) and +16.4 ps (FF), both modes | flat 12, runs/flat_timing.rst |
| Insertion delay to every flop and macro | at most 595 ps | 463.7 ps | flat 12 |
| Skew across the cluster | at most 100 ps | 59.4 ps spread of all clock arrivals | flat 12 |
| Tile port budgets in every context | the one rebudgeted set holds | every group but two: scan_en in shift -67.1 ps, one scan output hold -8.1 ps (open) | flat 12, runs/flat_timing.rst |
| Routing | no router markers, no global-route overflow | 0 markers at both levels; 200 tracks over the adjusted capacity at global routing, within the reserve | runs/cluster_congestion.rst |
| Descriptor start | at most 4 cycles after issue | 3 cycles, all tiles on one cycle | `make latency`, runs/targets.rst |
| Row sums to bank | at most 6 cycles | 3 to 6 cycles | `make latency`, runs/targets.rst |
| Top channels | at most 12 um | 10.15 um | `make targets` |
| SLVT cells | at most 28% per level | tile 7.9%, top 6.6% | `make targets` |
| RTL coverage | 90% of lines and branches | 98.9% / 97.5% tile, 98.1% / 96.4% cluster | both sign-off runs |
| Static IR drop | 0.5% tile, 2.5% top | 0.39% tile, 1.10% top, estimates | both sign-off runs |
| Power, sustained workload | estimate behind the IR split | 79.0 mW a tile (63.4 mW memories), 638.6 mW cluster, estimates | both sign-off runs |
| Mutants | 85% of the draw, 70% of the control draw | tile 26 of 30 and 17 of 20 by the cluster testbench alone (28 of 30 with the tile testbench), cluster 28 of 30 and 19 of 20 | both sign-off runs, runs/tile_mutants.rst |
| Scan chains | 2 per tile, 8 at the cluster | all 10 flush on the routed netlists | `make scan-shift` |

## Use

The project needs the sign-off command `signoff` (the only source of a
sign-off verdict), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Verilator and Python 3. The tools behind synthesis, layout,
simulation and equivalence, with their versions, are listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make test` | The checks of continuous integration (below) |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command at each level (tile first) and the own checks; `SIGNOFF_FLAGS="--record"` or `"--release"` are passed on |
| `make own-checks` | The own checks alone: `scan-shift`, `reset-four-state`, `flat-timing`, `targets`, `latency` |
| `make tile-final`, `make cluster-final` | One level through clock tree, routing, the ECO round and GDS (`-cts`, `-grt`, `-route`, `-eco` on the way) |
| `make handoff` | The hand-off views of both routed levels in build/handoff (GDS, LEF, Liberty, netlists, SPEF, SDC, manifest) |
| `make paths` | The worst setup and hold paths of both routed levels in build/paths |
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
early`, as two parallel jobs of six threads (`TEST_JOBS`, `TEST_THREADS`). It
stops at placement, so the cluster is placed there against the placed tile's
views, where every other target uses the routed tile's. From a clean checkout
it took 18 min 0 s on this 15-core machine alone and 18 min 30 s beside a
sign-off run (runs/ci_time.rst).
build/ holds every output and can be a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | The top-level testbench, the tile testbench, the latency probe, the scan flush bench and the simulation models |
| model/ | Reference model, throughput budget and test case generator |
| tests/cases/ | Test cases written by model/gen_cases.py |
| constraints/ | SDC of both levels, functional and shift modes, and the cluster's layout constraints with the tile budgets |
| flow/ | Floorplan, macro, pin, power grid, scan, repair and ECO scripts per level |
| scripts/ | Own checks and reports |
| tools/ | Everything that names the tools: make include, synthesis script, equivalence job |
| signoff/ | Sign-off configurations, the specification's locked limits, the bump feed points and the open items |
| doc/ | Specification, interface, review findings, integration notes, pictures |
| runs/ | Run table and records of the runs that decided something |

## Open items

Every miss of the sign-off build stands in [signoff/pending](signoff/pending)
with its figure. Beyond that list:

- **Two tile port budgets** (signoff/pending). After the one rebudget, flat
  timing meets every path, and every port group holds its budget in all
  eight instances but two: `scan_en` reaches `u_tile_0` 67.1 ps after its
  5345 ps shift budget, and one scan output of `u_tile_0` may change 8.1 ps
  before its `-min` budget of 0 allows. `scan_en` is held by case analysis in
  the layout flow, so its tree is not held to the budget
  (runs/flat_timing.rst).
- **Release 1.0 is not made.** `signoff run --release` needs an empty
  signoff/pending, so it has not been run, and no tag is set.
- **Global routing** of the cluster ends 200 tracks over the adjusted capacity
  on 200 gcell edges, all within the routing reserve, which detailed routing
  clears. The two causes in the spine (the rail via stacks and the packed
  placement) were removed, which took the figure from 2,521 tracks
  (runs/cluster_congestion.rst).
- **Tile mutants.** By the cluster testbench alone the tile draw catches 26
  of 30, exactly the release bar; the four survivors cannot be seen at the
  cluster ports (runs/tile_mutants.rst).
- **Stations.** The placer does not put each station under its tile column,
  because synthesis flattens the top; the flow holds the station-to-tile
  paths to the tile budgets instead.
- **Memory estimates.** The memories have abstract, typical-only views, so
  their timing, power and drop figures are estimates.
- **Hand-off SDC.** The tile and cluster constraints load `at_mean_arrival`
  from the sign-off command's SDC library, which an integrator without that
  installation must replace by the resolved delays (doc/integration.rst).
