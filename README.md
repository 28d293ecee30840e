# Creedite-GE

Creedite-GE is the event-driven graph engine cluster of a graph analytics
accelerator. It runs graph algorithms as vertex-update events: each of its
eight tiles owns 2,048 vertices, merges the events addressed to them in 256
four-way bins, applies them to the vertex records, and sends new events along
the edge lists that it reads over AXI4. The top level holds the event
crossbar, the AXI4 read master, the AXI4-Lite registers, the 64-bit event
link, a three-stage pass-through of the neighbouring HBM controller's return
bus, the TAP and the MBIST sequencer for all 96 SRAMs. It is implemented on
ASAP7 at 800 MHz as two hardened levels, `ge_tile` (placed eight times) and
`ge_cluster`.

![Routed cluster](doc/images/cluster_routed.png)

The routed cluster, drawn by `make doc-pictures` with the tiles' obstructions
left out: eight tiles in two rows, the north row in R0 and the south row
mirrored, the spine between them with the pass-through on M6 from west to
east, and the pins on M7 at the north and south edges. The same target draws
the routed tile without its M5 layer (`doc/images/tile_routed.png`), the
placement density of the tile (`doc/images/tile_density.png`) and the M6
congestion of a global route of the cluster after its clock tree
(`doc/images/cluster_congestion.png`). What the chip needs from the cluster,
and the hand-off views, are described in *Integration notes*.

The design is **not signed off**. Release 1.4 ([release notes](doc/release_1.4.rst))
is the latest hand-off. The tile gives SIGNOFF PASS in every mode at both
corners, also with `signoff run --release`, which counts only its main bench
for mutants (28 of 30 and 18 of 20). The cluster passes every other sign-off
check in every mode and corner, static IR, DRC, LVS, port buffers,
gate-level simulation, planted faults and mutants included, and stays open
only on its four throughput goals. The rate with even destinations is taken
over a sustained window, after the edge buffers have filled, and the rates
with uniform destinations from the random_dest run. The figures are in the
throughput row below. Every project's own check passes.

The event coalescer merges each event by the mode that it takes with the
merge's identity, which a START that changes MODE cannot split
(`runs/mode_change.rst`), and both levels are laid out from that RTL with
the flow's settings of release 1.3. After a core reset, record accesses wait
for a record fence until every event that the link took during the record
clear has been applied (`runs/record_fence.rst`). Five attempts at the throughput
goals are recorded (`runs/throughput_attempts.rst`, `runs/crossbar_queues.rst`,
`runs/column_queues_placed.rst`), and the sustained measurement in
`runs/sustained_throughput.rst`. The column queues of the last two attempts
reached the port rate in simulation with even destinations, but the cluster
did not route with them in the spine, so they were taken out. A unit
testbench of the crossbar (`make bench-crossbar`) runs in CI. What is open
stands in `signoff/pending` with its figure and cause. The RTL is frozen
(see below).

## Targets and results

Figures are from `make signoff-tile` with `THREADS=8 SIGNOFF_ARGS=--record`
of commit 3c29d0d and `make signoff-cluster` with `THREADS=14
SIGNOFF_ARGS=--record` of commit d2e86ef on this machine, and from `make
handoff`, `make own-checks` and `make layout-checks` on the same layouts
(release 1.4, `doc/release_1.4.rst`, `runs/mode_change.rst`), unless the row
names another run.

| target | specification | measured | status |
|---|---|---|---|
| clock, tile | 800 MHz at SS, hold at FF | setup +62.4 ps at SS, hold +4.1 ps at FF (+5.7 ps in mbist), in all four modes (sign-off, 3c29d0d) | met |
| clock, cluster | 800 MHz at SS, hold at FF | setup +42.3 ps at SS (capture; +49.6 ps in func and mbist), hold +10.0 ps at FF, in every mode (sign-off, d2e86ef) | met |
| tile throughput | 1 event and 1 drained vertex a cycle | 1.000 and 1.000 (tile bench workload) | met in RTL simulation |
| cluster throughput | 8 events and 8 edges a cycle | even destinations: 7.986 events and 7.986 edges a cycle over cycles 16,000 to 36,000 of the sign-off's workload run, a sustained workload whose edge buffers fill in its first few thousand cycles; uniform destinations: 7.015 events and 7.032 edges a cycle (its random_dest run), sign-off of d2e86ef. Attempts at 8.0: three in `runs/throughput_attempts.rst`, a fourth in `runs/crossbar_queues.rst`, a fifth in `runs/column_queues_placed.rst`; the sustained measurement in `runs/sustained_throughput.rst` | open |
| tile cells | planned 35,000 (first estimate 22,000), size check at 1.5 times 44,000 | 35,419 after synthesis | met |
| top cells | planned 32,000 (first estimate 16,000), size check at 1.5 times 32,000 | 34,169 after synthesis | met |
| partition utilization | 53% | 51.8% of the routed tile's core less its macros | met |
| channels | plain channels at most 12 um | 4.32 um in the tile, 10.8 um between tiles; record channels 16.3 and 21.7 um and bin channels 13.7 um carry their RAMs' pins | met for plain channels |
| outline | about 2:1 | cluster 709.8 x 332.6 um (2.13:1), tile 168.3 x 126.4 um | met |
| SLVT share | at most 35% of cells | tile 0.16%, top 0.04%, cluster 0.14% | met |
| scan chains | longest at most 5% above the mean | 2,461 (chain 35) against a mean of 2,368.2 (3.92%) | met |
| skew | 100 ps across the hierarchy | clk_core 48.4 ps at SS and 62.6 ps at FF over both levels' registers and SRAM clock pins, in every mode (`make flat-timing`) | met |
| flat timing | every mode at both corners | setup +18.3 ps at SS (func, capture and mbist), hold +0.3 ps at FF, worst of all modes, with the tile netlists and SPEF under every instance (`make flat-timing`) | met |
| hold buffers | under 10% of cell area in every mode | tile 2.92%, top 5.54%, cluster 3.36% of cell area | met |
| static IR drop | sign-off at most 1.8% at the cluster; own check 3% per rail at 1.25 times full load | sign-off at the bump points: tile 0.33%, cluster 1.19% on VDD and 1.23% on VSS; own check: tile 0.34%, top 1.49% against its 2.25% share, together 1.83% on VDD and 1.64% on VSS | met |
| MBIST on the final netlist | passes, logs address and bit of a failing model | passes with healthy models; a stuck-at and a coupling fault planted in a bin RAM and a record RAM, in north and south tiles, are each reported at their macro, address and bit and placed by the BIST macro map (`make mbist-sim fail-locations`) | met |
| scan shift on the final netlist | every chain | all 36 chains shift a pattern out after exactly their length, 2,356 to 2,461 cells (`make scan-shift-sim`) | met |
| scan capture on the final netlist | load, one capture, unload | all 84,167 comparable scan flops match the synthesized netlist loaded with the same state; 1,090 fed from unknown SRAM read data, some through a clock gate whose enable they set, are not comparable (`make scan-capture-sim`) | met where compared |
| control outputs after reset | no unknown control output, four states | none unknown in the cluster's or the tile's final netlist (`make four-state-sim`) | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | met |
| mutants | 26 of 30 and 14 of 20 | tile 28 of 30 and 18 of 20 by its main bench alone, which binds at a release (sign-off, 3c29d0d); cluster 28 of 30 and 19 of 20 (sign-off, d2e86ef) | met |

## RTL freeze

The RTL is frozen. The last changes before the freeze came from the first
full pass: each SRAM wrapper registers its BIST compare inputs, and TRST
clears the TAP's acknowledge synchronizer. From now on an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message. CI runs the coverage check of both levels from the freeze on.

Since the freeze the RTL changed for these reasons, each given in its
commit: the crossbar's arbiter inputs are registered by column and the lane
credit returns with the grant (setup misses on the issue path); the column
resets are cleared by the pin and the synchronizer's test-mode bypass is
written as one gate (gate-level simulation and crossings); every assertion
holds only once its module has seen a reset, in code that synthesis leaves
out (gate-level simulation from random starts); the BIST sequencer
registers the tile fail flags before counting them (flat timing in the mbist
mode); and after a core reset a record fence in the register block holds
record accesses until every event that the link took during the record
clear has been applied, for which each tile reports ``stat_drained`` (a host
write overwritten by a word of the ended run, `runs/record_fence.rst`); and
the event coalescer keeps the mode that it takes with a merge's identity for
that merge (a record of the ended run saturated by a START that changed
MODE, `runs/mode_change.rst`). The tile's netlist changed only with the
record fence and the coalescer's mode.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, synthesizes both levels, places the tile and the cluster
(the cluster with the tile's placed views), proves the placed tile netlist
equal to the RTL, runs the early sign-off of both levels on their placed
DEFs and holds the placed designs to the floorplan and scan targets. The
cluster's function checks run beside the layout steps at 11 threads, and
each step writes its log to `build/ci`. `make bench-tile` and
`make bench-cluster` run the testbenches in the two-state and four-state
simulators, and `make help` lists the other targets. On this machine CI took
15.6 minutes on a clean copy with an empty HOME (12 steps passed), against
26 minutes when the steps ran one after another
([runs/mutants_ci.rst](runs/mutants_ci.rst)). On commit 0f7bb69 it passed
all 12 steps on a new machine with the sign-off command's version 1.6d, in
38 minutes at low priority beside a whole `make signoff`, and on commit
940e54d it passed all 12 steps in 34 minutes the same way. With the
crossbar's unit bench added, it passed all 13 steps on commit 3f28305 in 37.6
minutes at low priority beside the project's own checks and a sign-off run,
and on commit 09729ed in 94.2 minutes at low priority beside a sign-off run
at 14 threads. On commit 7d57701, after the fifth throughput attempt was
taken out, it passed all 13 steps in 28.3 minutes, with one layout run at low priority
beside it for its first ten minutes. With the record fence it passed all 13
steps on commit 07a2dc3 in 44.5 minutes at low priority beside two sign-off
runs, and on commit b423a7e in 17.0 minutes at low priority, beside the end
of the own checks for its first seven minutes. With the sustained workload
in the cluster bench it passed all 13 steps on commit d2e86ef in 25.9
minutes at low priority beside the end of a sign-off run and the own checks,
and on commit 7ef1f6c in 15.2 minutes with the machine to itself.

`make signoff` runs outside CI. It builds both levels to GDS, runs
`signoff run` on the tile and then on the cluster (both after the cluster's
layout and its test views, which the planted faults of the own checks read), collects the hand-off views
of both levels in `build/handoff` (GDS, LEF, Liberty at three corners,
netlist, SPEF, SDC by mode, chain order and BIST macro map, explained in
`doc/test_views.rst`), and runs the own checks (`make own-checks`): layout
targets and static IR, flat timing across the hierarchy, the scan shift, scan
capture, four-state reset and MBIST simulations of the final netlists, and the
placing of their fails through the test views. Each step runs
even after another fails, and the last line counts them.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), together with Verilator,
OpenROAD, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every result and can be a link to another disk.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | tile and cluster testbenches, and the benches of the netlist simulations |
| `model/`, `tests/` | reference model, case generator, generated cases and script tests |
| `scripts/` | the own checks and the writers of the test views |
| `sim/` | SRAM models and the netlist simulations' make file |
| `constraints/` | SDC of each level for the func, shift, capture and mbist modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, GDS and view scripts, and the own checks' make files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes, test views |
| `runs/` | run table and records |
