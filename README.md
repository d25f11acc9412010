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

**Status: released as 1.0.** One `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout of commit 0b7d49c, with an empty build folder, built both
levels to GDS (tile run 33, cluster run X) and gave **SIGNOFF PASS** at both
with the release bars: kmte_tile with 29 checks and kmte_cluster with 31
checks, drc included. The own checks passed in the same run: flat timing of
both levels with extracted parasitics meets in all eight tile contexts, at
both corners and in both modes, with every tile port group within its budget
(runs/release.rst, runs/flat_timing.rst). Release 1.0 is that commit, tagged
`v1.0`, and later commits change only records and documents. signoff/pending
is empty. What stays open is listed at the end.

The RTL is frozen at commit 9315e86. From there on an RTL change needs a
reason from a report, a review or a failing test, recorded in runs/. The tile
is sized for 54% utilization from its placed area: 5,824 um2 of standard
cells and 2,528 um2 of memories in a 124.2 um square core inside a 128.52 um
tile, and the cluster die is 555.984 um by 297.0 um.

## Targets and results

The table below gives each target of the specification against the result of
the release run (commit 0b7d49c: tile run 33, cluster run X and flat 13,
runs/release.rst) and the check that measured it. Figures that rest on the
memories' abstract or typical-only views are estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sustained workload | at least 88 MACs per cycle | 97.48 | testbench `+test=workload`, both sign-off runs |
| Tile outline | 16,300 to 16,800 um2 (54% utilization) | 16,517 um2, 54.1% of cells and memories over the core | tile sign-off, `make targets` |
| Cluster die | at most 168,000 um2 | 165,127 um2 | cluster sign-off |
| Tile cells after synthesis | 25,000 planned, 50,000 ceiling | 31,374 | tile sign-off |
| Top cells after synthesis | 14,000 planned, 28,000 ceiling | 17,994 | cluster sign-off |
| Tile setup and hold, routed and extracted | no negative slack | setup +22.2 ps, hold +15.6 ps | tile sign-off |
| Cluster setup and hold, on the tile views | no negative slack | setup 0 ps (a lockup latch borrows; worst functional path +91.3 ps), hold +13.3 ps | cluster sign-off, runs/worst_paths.rst |
| Flat timing, both levels extracted, all eight tiles | no negative slack | setup 0 ps, hold +31.6 ps (SS) and +16.4 ps (FF), both modes | flat 13, `make flat-timing` |
| Insertion delay to every flop and macro | at most 595 ps | 460.2 ps | flat 13 |
| Skew across the cluster | at most 100 ps | 58.5 ps spread of all clock arrivals | flat 13 |
| Tile port budgets in every context | the one rebudgeted set holds | every group, least margin +3.0 ps (scan_in in func, u_tile_7) | flat 13, runs/flat_timing.rst |
| Routing | no router markers, no global-route overflow | 0 markers at both levels; 258 tracks over the adjusted capacity at the cluster's global routing, within the reserve (open) | both sign-off runs, cluster run X, runs/cluster_congestion.rst |
| Descriptor start | at most 4 cycles after issue | 3 cycles, all tiles on one cycle | `make latency` |
| Row sums to bank | at most 6 cycles | 3 to 6 cycles | `make latency` |
| Top channels | at most 12 um | 10.15 um | `make targets` |
| SLVT cells | at most 28% per level | tile 7.9%, top 13.8% | `make targets` |
| RTL coverage | 90% of lines and branches | 98.9% / 97.5% tile, 98.1% / 96.4% cluster | both sign-off runs |
| Static IR drop | 0.5% tile, 2.5% top | 0.39% tile, 1.10% top (VSS; VDD 1.01%), estimates | both sign-off runs |
| Power, sustained workload | estimate behind the IR split | 79.0 mW a tile (63.4 mW memories), 638.9 mW cluster, estimates | both sign-off runs |
| Mutants | 85% of the draw, 70% of the control draw | tile 26 of 30 and 17 of 20 by the cluster testbench alone, cluster 28 of 30 and 19 of 20 | both sign-off runs, runs/tile_mutants.rst |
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
| `make handoff` | The hand-off views of both routed levels in build/handoff (GDS, LEF, Liberty, netlists, SPEF, SDC resolved for each corner, manifest), each SDC read back in a plain timing session |
| `make paths` | The worst setup and hold paths of both routed levels in build/paths |
| `make tile-abstract` | The tile's LEF and timing views for the slow, fast and typical corners |
| `make flat-timing` | Flat timing of both routed levels and the tile port table |
| `make targets` | Utilization, channel width and SLVT share of both routed levels; the cluster's stations, route overflow, slack before the ECO round and added buffers |
| `make hold-classes` | Every hold buffer of the routed cluster classed by the path it serves, in build/hold |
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
it took 18 min 0 s on this 15-core machine alone and 17 min 49 s beside the
release run (runs/ci_time.rst).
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

## Deliverables

The deliverable list of the specification is matched to the repository in the
table below. Nothing on it is missing. No ECO has been asked of the frozen
design, so there is no eco/ folder of patches.

| Deliverable | Where |
|---|---|
| RTL and its testbench | rtl/, tb/kmte_tb.sv (and the tile testbench tb/kmte_tile_tb.sv) |
| Constraints by mode | constraints/kmte_tile.sdc, constraints/kmte_tile.shift.sdc, constraints/kmte_cluster.sdc, constraints/kmte_cluster.shift.sdc |
| Synthesis | tools/synth.tcl |
| Scan | flow/common/scan_swap.tcl, flow/common/scan_stitch.tcl, flow/kmte_cluster/scan_stitch.tcl |
| Floorplan | flow/common/geometry.mk, flow/\*/config.mk, flow/\*/pins.tcl, flow/\*/macros.tcl |
| Power grid | flow/\*/pdn.tcl, flow/kmte_tile/pin_segments.tcl, flow/kmte_cluster/spine_stacks.tcl |
| Placement | flow/\*/config.mk, flow/common/place_repair.tcl |
| Clock tree | flow/common/pre_cts.tcl, flow/kmte_cluster/pre_cts.tcl, flow/common/post_cts.tcl, flow/kmte_cluster/scan_en.tcl |
| Routing | flow/\*/config.mk, flow/kmte_cluster/final_rc.tcl |
| ECO | flow/common/eco.tcl (`make tile-eco`, `make cluster-eco`) |
| Sign-off | signoff/ |
| Documents | doc/spec.rst, doc/interface.rst, doc/integration.rst, doc/design_review.rst |
| Run records | runs/ |
| Hand-off views | `make handoff` (scripts/handoff.mk) |

## Open items

signoff/pending is empty. The items below stay open beside it.

- **Global routing** of the cluster ends 258 tracks over the adjusted
  capacity, all within the routing reserve, which detailed routing clears
  with no marker. The two causes in the spine (the rail via stacks and the
  packed placement) were removed, which took the figure from 2,521 tracks
  (runs/cluster_congestion.rst). Detailed routing therefore starts with
  overflow, against the aim of none.
- **Tile mutants.** By the cluster testbench alone the tile draw catches 26
  of 30, exactly the release bar; the four survivors cannot be seen at the
  cluster ports (runs/tile_mutants.rst).
- **Stations.** The placer does not put each station under its tile column,
  because synthesis flattens the top; the flow holds the station-to-tile
  paths to the tile budgets instead.
- **Scan inputs in the functional mode** keep the least flat margin, 3.0 ps
  at `u_tile_7/scan_in[0]`, behind the lockup latches (runs/flat_timing.rst).
- **Deck windows.** drc ran the deck on the windows that the sign-off command
  draws, 36 of the tile's 169 and 336 of the cluster's 1,680, and found no
  judged marker. The other windows were not checked in the release run. The
  memories are empty cells in the GDS, so the deck does not see inside them.
- **Memory estimates.** The memories have abstract, typical-only views, so
  their timing, power and drop figures are estimates.
- **Hand-off SDC.** The project's constraints load `at_mean_arrival` from
  the sign-off command's SDC library. `make handoff` writes them for each
  level, mode and corner with the reference register resolved, and reads each
  in a plain timing session against the project's constraints on the same
  database (runs/handoff_sdc.rst).
