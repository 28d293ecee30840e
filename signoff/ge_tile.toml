# The IR feed points are the cluster's via stacks on the tile's M5 straps, copied from the grid stage.
include = ["signoff/ge_tile.limits.toml", "signoff/ge_tile.power.toml"]
design = "designs/ge_tile.json"

[files]
synth = "build/ge_tile/synth/ge_tile.v"
def = "build/ge_tile/final/ge_tile.def"
gds = "build/ge_tile/final/ge_tile.gds"

# modes, each timed by its own constraints
[[mode]]
name = "func"
sdc = ["constraints/ge_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ge_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ge_tile/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ge_tile/mbist.sdc"]

# Every tile port is registered on both sides of the boundary, so each side takes half the period.
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# SRAMs, with the project's models since the kit's two-port model has other ports and both OR a write into the old word
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# committed copies of built files
[[rebuilt]]
committed = "signoff/ge_tile.power.toml"
built = "build/ge_tile/grid/power_sources.toml"

# The tile has no test-mode logic of its own, and keeps the pin so that its port list stays that of the specification.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode acts only at the top, on the reset synchronizers"

# Edge lists start on 32-byte beats, so the low five bits of the edge base are not read and those of a request are zero.
[[allow]]
what = "unread_input"
names = ["cfg_edge_base[0]", "cfg_edge_base[1]", "cfg_edge_base[2]", "cfg_edge_base[3]", "cfg_edge_base[4]"]
reason = "edge lists are aligned to 32-byte beats, so the base's byte offset is always zero"

[[allow]]
what = "constant_output"
names = ["edge_req_addr[0]", "edge_req_addr[1]", "edge_req_addr[2]", "edge_req_addr[3]", "edge_req_addr[4]"]
reason = "every edge request starts on a 32-byte beat, so its byte offset is tied low"

# The crossbar delivers only this tile's events, and the requester counts the beats of its own bursts.
[[allow]]
what = "unread_input"
names = ["evt_in_data[41]", "evt_in_data[42]", "evt_in_data[43]", "evt_in_data[44]", "evt_in_data[45]", "evt_in_data[46]", "evt_in_data[47]", "edge_rsp_last"]
reason = "the cluster and tile fields of an event's vertex id name this tile once the crossbar has routed it, and the requester knows each burst's length"

# Planted faults of the own checks, each made in the sign-off's copy of the project and its build. The tile's netlist
# and parasitics are simulated and timed under the cluster. The -o options keep make from redoing the layout in that
# copy, whose stamps it may take for out of date.
[[fault]]
name = "broken_tile_chain"
build = "python3 tests/cases/faults/rewire_pin.py --netlist build/ge_tile/final/ge_tile.v --instance 'u_vertex_update.g_bank[2].u_bank.s1_value[20]' --pin SI --value 0"
command = "make -o build/ge_tile/final/scan_chains.tsv -o build/ge_cluster/final/scan_chains.tsv scan-shift-sim NETSIM_STAGE=final"
says = "SCAN SHIFT FAIL"
needs = ["build/ge_tile/final/ge_tile.v", "build/ge_cluster/final/ge_cluster.v", "build/ge_tile/final/scan_chains.tsv",
  "build/ge_cluster/final/scan_chains.tsv"]

[[fault]]
name = "unreset_bist_done"
build = "python3 tests/cases/faults/rewire_pin.py --netlist build/ge_tile/final/ge_tile.v --instance bist_done --pin D --own-pin QN"
command = "make four-state-sim NETSIM_STAGE=final"
says = "bist_done is unknown"
needs = ["build/ge_tile/final/ge_tile.v", "build/ge_cluster/final/ge_cluster.v"]

[[fault]]
name = "missing_tile_parasitic"
build = "python3 tests/cases/faults/drop_spef_net.py --spef build/ge_tile/final/ge_tile_fast.spef --net first"
command = "make flat-timing FLAT_TIMING_MODES=shift FLAT_TIMING_CORNERS=FF"
says = "loaded drivers without parasitics"
needs = ["build/ge_tile/final/ge_tile.v", "build/ge_cluster/final/ge_cluster.v", "build/ge_tile/final/ge_tile_fast.spef",
  "build/ge_cluster/final/ge_cluster_fast.spef"]
