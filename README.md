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

![Placed tile](doc/images/tile_placed.png)

The placed tile at commit 047e2dd, drawn by `make doc-pictures`: the four
record RAMs and eight bin RAMs as facing pairs along the north edge, logic
in the channels and below, and all pins on the south edge, which faces the
spine.

The design is **not signed off**. Both levels are synthesized and placed at
full size on their designed floorplans; clock trees, routing, GDS and the
full sign-off run are still to come, and the open items stand in
`signoff/pending`.

## Targets and results

Figures are from the CI run of commit 241d887 (`make ci` on a clean
checkout), unless the row names a record in `runs/`. Placement figures use
estimated wires and ideal clocks, and nothing has been routed in detail.

| target | specification | measured | status |
|---|---|---|---|
| clock | 800 MHz at SS, 0.63 V, 100 C | tile WNS 0 ps, top worst slack +9.5 ps after placement; tile -303 ps after global route | open |
| tile throughput | 1 event and 1 drained vertex a cycle | 1.000 and 1.000 (tile bench workload) | met in RTL simulation |
| cluster throughput | 8 events and 8 edges a cycle | 7.947 events, 7.961 edges (cluster bench workload) | open |
| tile cells | estimate 22,000, ceiling 44,000 | 35,053 after synthesis | within ceiling |
| top cells | estimate 16,000, ceiling 32,000 | 32,274 after synthesis | open |
| partition utilization | 53% | 55.3% after placement (53% at the floorplan) | met within the check's tolerance |
| channels between tiles | at most 12 um | 10.8 um | met |
| outline | about 2:1 | 688.2 x 319.7 um (2.15:1) | met |
| SLVT share | at most 35% of cells | tile 0.4%, top 2.0% after placement ([runs](runs/trial_placement.rst)) | met |
| scan chains | longest at most 5% above the mean | 2,391 against a mean of 2,337.4 (2.3%) | met |
| uncertainty | 40 ps setup, 8 ps hold, hold also at FF | in the SDC of every mode | not yet timed after routing |
| port budgets | AXI4-Lite 1,125 ps, AXI4 read 690 ps, link 500 ps, pass-through 560 ps, scan 4 ns, TAP 16 ns | in the SDC; early sign-off passes `sdc`, `constrained`, `exceptions` at both levels | not yet timed after routing |
| skew | 100 ps across the hierarchy | no clock tree yet | not run |
| hold buffers | under 10% of cell area in every mode | no hold repair yet | not run |
| static IR drop | 3% per rail at 1.25 times the heavier load | grid built, no analysis yet | not run |
| MBIST on the final netlist | passes, logs address and bit of a failing model | passes on the RTL with failing models in both benches | netlist not run |
| mutants | 26 of 30 and 14 of 20 | tile 27 of 30 and 18 of 20; cluster 23 of 30 and 19 of 20 | cluster open |
| global route of the tile | no overflow before detailed routing | 4,266 tracks over, 9.4% of the die ([runs](runs/tile_groute_2.rst)) | open |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, synthesizes both levels, places the tile and the cluster, proves the
placed tile netlist equal to the RTL, runs the early sign-off of both levels
and holds the placed designs to the floorplan and scan targets. It took 24
minutes on this machine, most of it the cluster's mutants. `make bench-tile`
and `make bench-cluster` run the testbenches in the two-state and four-state
simulators, `make tile-groute` routes the tile globally, and `make help`
lists the other targets. `make signoff` is meant to rebuild every level and
run the full sign-off outside CI; its layout stages after placement are not
written yet.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), together with Verilator,
OpenROAD, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every result and can be a link to another disk.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/macros/` | SRAM models with the kit's pins and an injectable fault |
| `tb/` | tile and cluster testbenches |
| `model/`, `tests/` | reference model, case generator, generated cases and script tests |
| `constraints/` | SDC of each level for the func, shift, capture and mbist modes |
| `flow/` | floorplan, grid, scan, placement and global-route scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and records |
