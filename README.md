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

![Routed cluster, cluster run C5: the stations (green) under their tile columns and the gather chain (hatched) along the spine](doc/pictures/kmte_cluster.png)

**Status: release 1.3 with four RTL repairs, laid out again and signed off
OPEN.** One `make signoff` from a clean checkout of commit b3716b5, with an
empty build folder, built both levels to GDS (tile run 35, cluster run C5)
and ran the sign-off command at both. Every check passed except the die-area
goal of each level, which the specification's limits now set for the
smaller outline of the next release. Both goals stand in signoff/pending, so
the verdict is **SIGNOFF OPEN** at both levels, kmte_tile with 28 checks
passed and kmte_cluster with 29 (its `levels` check reads the tile's open
verdict). All five own checks passed in the same run, among them flat timing
of both levels with extracted parasitics in all eight tile contexts
(runs/rtl_repair.rst).

The repairs mend four faults of the release 1.3 RTL, each seen at the cluster
ports: an ExecuteStreaming before the first ExecuteMapping after power-up
hung the cluster, a Write right after SetOVNLayout of its half returned the
sums from before the clear, a load packet cut at its header wrote no zero
words, and the RTL assertions judged scan data during shift. Four new cases
of the cluster testbench fail on the old RTL and pass on the mended one, and
every earlier bench run, review probe and case still passes
(runs/rtl_repair.rst, runs/review_probes.rst). The layout needed two changes
of the flow, both to pass checks that the new placement exposed: port buffers
on scan outputs whose last flop also feeds logic, and repair of the
`scan_mode` net at the top.

Release 1.3 (commit d038fc5) extended the verification of the design of
release 1.2: a probe for every serious review finding with an RTL fix, new
reset rounds, and equivalence proofs of the surviving mutants
(runs/release_1_3.rst). Release 1.2 rebuilt the top around its data flow, with
a 256-bit gather chain through the stations and the stations held under their
tile columns (runs/spine_release_1_2.rst). Three targets stay open in
signoff/pending and are listed at the end: the two outline goals of the next
release and the overflow of global routing.

Each release is named by its commit: release 1.0 is commit 0b7d49c, release
1.1 commit 7809a26, release 1.2 commit 49588ff and release 1.3 commit
d038fc5, each buildable from its own checkout. The repaired design is commit
b3716b5, and later commits change only records and documents. A tag exists
only where a clone of main shows one, and a clone of main holds none.

The RTL is frozen at commit 9315e86. From there on an RTL change needs a
reason from a report, a review or a failing test, recorded in runs/. Two
changes were made since: the gather chain of release 1.2, which answers the
overflow of the floorplans that held the stations under their tiles
(runs/spine_release_1_2.rst), and the four repairs of commit 8c9d85b, each
for a failing case (runs/rtl_repair.rst). The tile is sized for 54%
utilization from its placed area: 5,826 um2 of standard cells and 2,528 um2
of memories in a 124.2 um square core inside a 128.52 um tile, and the
cluster die is 555.984 um by 297.0 um.

## Targets and results

The table below gives each target of the specification against the result of
the sign-off build of the repaired design (commit b3716b5: tile run 35,
cluster run C5 and their flat timing, runs/rtl_repair.rst) and the check that
measured it. The figures of release 1.3 stand beside them in that record.
Figures that rest on the memories' abstract or typical-only views are
estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sustained workload | at least 88 MACs per cycle | 97.48 | testbench `+test=workload`, both sign-off runs |
| Tile outline | 15,850 to 16,400 um2, the next release's outline (54% utilization) | 16,517 um2, 54.2% of cells and memories over the core (open) | tile sign-off, `make targets` |
| Cluster die | at most 164,200 um2, the next release's outline | 165,127 um2 (open) | cluster sign-off |
| Tile cells after synthesis | 25,000 planned, 50,000 ceiling | 31,280 | tile sign-off |
| Top cells after synthesis | 14,000 planned, 28,000 ceiling | 21,251 (the gather chain's cells and the kept stations) | cluster sign-off |
| Tile setup and hold, routed and extracted | no negative slack | setup +12.6 ps, hold +17.1 ps | tile sign-off |
| Cluster setup and hold, on the tile views | no negative slack | setup 0 ps (a lockup latch borrows), hold +9.2 ps | cluster sign-off |
| Flat timing, both levels extracted, all eight tiles | no negative slack | setup 0 ps, hold +30.1 ps (SS) and +12.3 ps (FF), both modes | own check, `make flat-timing` |
| Insertion delay to every flop and macro | at most 595 ps | 460.2 ps | flat timing |
| Skew across the cluster | at most 100 ps | 46.4 ps spread of all clock arrivals | flat timing |
| Tile port budgets in every context | the one rebudgeted set holds | every group, least setup margin +68.6 ps (scan_in in func, u_tile_7), least hold margin +16.9 ps (scan_out at FF, u_tile_6) | flat timing |
| Routing | no router markers, no global-route overflow | 0 markers at both levels; 23 tracks over the adjusted capacity after the cluster's last congestion round (26 after the first route), within the reserve (open) | both sign-off runs, `make targets` |
| Descriptor start | at most 4 cycles after issue | 3 cycles, all tiles on one cycle | `make latency` |
| Row sums to bank | at most 6 cycles | 3 to 6 cycles | `make latency` |
| Top channels | at most 12 um | 10.15 um | `make targets` |
| SLVT cells | at most 28% per level | tile 8.9%, top 13.4% | `make targets` |
| RTL coverage | 90% of lines and branches | 97.7% / 96.1% tile, 99.5% / 99.0% cluster | both sign-off runs |
| Static IR drop | 0.5% tile, 2.5% top | 0.39% tile, 1.61% top (VDD; VSS 1.27%), estimates | both sign-off runs |
| Power, sustained workload | estimate behind the IR split | 78.9 mW a tile (63.4 mW memories), 637.3 mW cluster of which 6.2 mW in the top, estimates | both sign-off runs |
| Mutants | 85% of the draw, 70% of the control draw | tile 27 of 30 and 17 of 20 by the cluster testbench alone (29 of 30 with the tile testbench), cluster 28 of 30 and 19 of 20 | both sign-off runs, runs/tile_mutants.rst |
| Scan chains | 2 per tile, 8 at the cluster | all 10 flush on the routed netlists | `make scan-shift` |
| Stations under their tile columns | centroid in the tile's x-span, 90% of cells in the span and half a channel | every centroid in its span, 97.5% to 99.9% of each station's cells | `make targets` |
| Nets across a column boundary in the spine | at most 800 east of the port group | 665 and 625 (869 at the first boundary, reported only) | `make targets` |
| Spine paths at SS | positive setup slack at placement and sign-off | gather chain +117.2 ps placed, +153.4 ps routed (789.6 ps used against the 800 to 850 ps estimate); select and take, descriptor and load buses +118.6 ps or more | `make paths` |
| Buffers the flow adds to the top after placement | at most 4,000 | 3,244 (3,036 hold), 29,432 placed cells | `make targets` |
| Flow slack before the cluster's ECO round | no negative figure | setup 0 ps (printed -0.0; the lockup latches borrow to exactly 0), hold +7.9 ps | `make targets`, runs/eco.rst |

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
| `make paths` | The worst setup and hold paths of both routed levels, and the worst setup path of each spine group (gather chain, select and take, descriptor and load buses) placed and routed, in build/paths |
| `make tile-abstract` | The tile's LEF and timing views for the slow, fast and typical corners |
| `make flat-timing` | Flat timing of both routed levels and the tile port table |
| `make targets` | Utilization, channel width and SLVT share of both routed levels; the cluster's stations, nets across each column boundary, route overflow, slack before the ECO round and added buffers |
| `make hold-classes` | Every hold buffer of the routed cluster classed by the path it serves, in build/hold |
| `make latency` | Descriptor start and row-to-bank latency, measured in simulation |
| `make scan-shift` | A flush of every scan chain of both routed levels |
| `make reset-four-state` | The testbench's reset run in four-state simulation |
| `make review-probes` | Each review fix taken out of a copy of the RTL, and the covering bench runs required to fail there and pass on the design (runs/review_probes.rst) |
| `make mutant-proofs` | The surviving mutants of the sign-off draws tried with the equivalence checker against the unpatched tile (runs/mutant_proofs.rst) |
| `make route-choices` | Every event of one PE row routed through a transcription of the reduction network's switch choices; choices 2 and 3 must never be taken (runs/mutant_proofs.rst, section 5) |
| `make ci-flow` | The tile through global placement with its design, equivalence and floorplan checks |
| `make early` | The sign-off command's early check of both placed levels |
| `make bump-sources` | The bump feed points of the cluster's drop analysis, signoff/kmte_cluster.bumps.toml |
| `make pictures` | The layout pictures in doc/pictures |
| `python3 model/test_model.py` | Checks of the reference model |
| `python3 model/gen_cases.py` | Writes tests/cases from the model |

`make test` runs the model checks, holds tests/cases to the generator, runs
the four-state reset simulation, the sign-off command with `--only
lock,design,bench,coverage,mutants` at both levels, `make ci-flow` and `make
early`, as two parallel jobs of seven threads (`TEST_JOBS`, `TEST_THREADS`). It
stops at placement, so the cluster is placed there against the placed tile's
views, where every other target uses the routed tile's. From a clean checkout
it took 10 min 34 s on this 15-core machine alone on commit 84d5dc1
(runs/ci_time.rst).
build/ holds every output and can be a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | The top-level testbench, the tile testbench, the latency probe, the scan flush bench and the simulation models |
| model/ | Reference model, throughput budget and test case generator |
| tests/cases/ | Test cases written by model/gen_cases.py, and patches written by hand: faults of the own checks, review probes and surviving mutants |
| constraints/ | SDC of both levels, functional and shift modes, and the cluster's layout constraints with the tile budgets |
| flow/ | Floorplan, macro, pin, power grid, scan, repair and ECO scripts per level |
| scripts/ | Own checks and reports |
| tools/ | Everything that names the tools: make include, synthesis script, equivalence job |
| signoff/ | Sign-off configurations, the specification's locked limits, the bump feed points and the open items |
| doc/ | Specification, interface, review findings, integration notes, pictures |
| runs/ | Run table and records of the runs that decided something |

## Deliverables

The deliverable list of the specification is matched to the repository in the
table below. Nothing on it is missing. The RTL repairs were laid out by a new
run of both levels, not by an ECO, so there is no eco/ folder of patches.

| Deliverable | Where |
|---|---|
| RTL and its testbench | rtl/, tb/kmte_tb.sv (and the tile testbench tb/kmte_tile_tb.sv) |
| Constraints by mode | constraints/kmte_tile.sdc, constraints/kmte_tile.shift.sdc, constraints/kmte_cluster.sdc, constraints/kmte_cluster.shift.sdc; resolved for each corner by `make handoff` |
| Synthesis | tools/synth.tcl |
| Scan | flow/common/scan_swap.tcl, flow/common/scan_stitch.tcl, flow/kmte_cluster/scan_stitch.tcl, flow/kmte_cluster/scan_leaves.tcl |
| Floorplan | flow/common/geometry.mk, flow/\*/config.mk, flow/\*/pins.tcl, flow/\*/macros.tcl, flow/kmte_cluster/column_groups.tcl |
| Power grid | flow/\*/pdn.tcl, flow/kmte_tile/pin_segments.tcl, flow/kmte_cluster/spine_stacks.tcl |
| Placement | flow/\*/config.mk, flow/common/place_repair.tcl, flow/kmte_cluster/post_global_place.tcl |
| Clock tree | flow/common/pre_cts.tcl, flow/kmte_cluster/pre_cts.tcl, flow/common/post_cts.tcl, flow/kmte_cluster/scan_en.tcl |
| Routing | flow/\*/config.mk, flow/kmte_cluster/pre_global_route.tcl, flow/kmte_cluster/final_rc.tcl |
| ECO | flow/common/eco.tcl (`make tile-eco`, `make cluster-eco`) |
| Sign-off | signoff/ |
| Documents | doc/spec.rst, doc/interface.rst, doc/integration.rst, doc/design_review.rst |
| Run records | runs/ |
| Hand-off views | `make handoff` (scripts/handoff.mk) |

## Open items

Three targets stand in signoff/pending, with the figures of tile run 35 and
cluster run C5.

- **Outline goals of the next release.** The specification's limits set the
  tile die to 15,850 to 16,400 um2 and the cluster die to at most
  164,200 um2, for the outline planned with the next release's hold
  recovery. The present outline, 16,517 um2 and 165,127 um2, is above both.
  These are the only checks that keep the verdict at SIGNOFF OPEN.
- **Global routing** of the cluster ends 23 tracks over the adjusted
  capacity after its last congestion round (26 after the first route),
  within the unchanged reserve, where the spine's buses leave the port group
  across column group 0, and detailed routing clears it with no marker. The
  column groups, hold repair at global routing only for ends that miss and
  sparser rail stacks there took the routed runs of the new spine to
  between 11 and 187 tracks, and small changes of placement move the figure
  across that range. The run that ended at 11 had no rail stacks across
  column group 0 and broke the drop limit (runs/spine_release_1_2.rst).

The items below stay open beside it.

- **Hold padding and in_data.** Of the top's 3,036 hold buffers in cluster
  run C5, 2,451 sit on tile-to-station paths, which with the stations beside
  their tiles meet hold without them by less than the 10 ps margin, and 408
  on `in_data` into the ingress unit (`make hold-classes`), whose registers are clocked later than the reference
  register that the port delay counts from. A tree that clocked them ahead
  of the mean cut that class to 198, but broke sign-off hold at `in_data`, the
  port skew limit and the flat skew limit, and was not kept
  (runs/spine_release_1_2.rst).
- **Surviving mutants.** By the cluster testbench alone the tile draw
  catches 27 of 30, and the tile testbench catches two more (3 and 32).
  The survivors, tile mutants 20, 91, 95 and 109 and cluster mutants 1, 29
  and 104, were given to the equivalence checker against the unpatched tile
  (run `mutant_proofs 3`, on the mended RTL). Cluster mutant 1 was proved
  equal; tile 91 and 109 and cluster 29 and 104 differ only at a memory's
  enable pin, which the checker compares as an output, with free inputs;
  tile mutants 20 and 95 gave no answer within 180 s. Each unproved survivor
  stays listed with its reason, read from the RTL, in runs/tile_mutants.rst.
  Cluster mutant 104 can raise one tile's `sts_idle` for one cycle, which the
  cluster's `status_idle` does not show while all tiles run in step; no tile
  run was written that shows the pulse at the tile port. Why the cluster
  testbench misses tile mutant 32, an inverted reset of the accumulate
  valids, was not worked out.
- **Resets not seen.** Five reset faults tried in a copy of the RTL passed
  the cluster testbench: the station's `dr_ready` registers, the egress
  Write queue, the issue queue and `write_half` kept through reset, and an
  ingress credit counter that starts from the entries still full
  (runs/reset_rules.rst, section 5).
- **Deck windows.** drc ran the deck on the windows that the sign-off command
  draws, 36 of the tile's 169 and 336 of the cluster's 1,680, and found no
  judged marker. The other windows were not checked in the sign-off build. The memories are empty cells in the GDS, so the
  deck does not see inside them.
- **Memory estimates.** The memories have abstract, typical-only views, so
  their timing, power and drop figures are estimates.
- **Hand-off SDC.** The project's constraints load `at_mean_arrival` from
  the sign-off command's SDC library. `make handoff` writes them for each
  level, mode and corner with the reference register resolved, and reads each
  in a plain timing session against the project's constraints on the same
  database (runs/handoff_sdc.rst, on the release 1.0 build).
