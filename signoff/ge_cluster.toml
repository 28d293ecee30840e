include = ["signoff/ge_cluster.limits.toml", "signoff/ge_cluster.power.toml"]
design = "designs/ge_cluster.json"

# clk_ctrl is clk_core divided by two outside the cluster, so the two keep a fixed phase.
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/ge_cluster/synth/ge_cluster.v"
def = "build/ge_cluster/final/ge_cluster.def"
gds = "build/ge_cluster/final/ge_cluster.gds"

# modes, each timed by its own constraints
[[mode]]
name = "func"
sdc = ["constraints/ge_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ge_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ge_cluster/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ge_cluster/mbist.sdc"]

# Outside shift the scan pins carry no tester strobe. They get a quarter of the core period, because scan_in reaches the
# tile chains without a top register and the tile takes half the period behind its pin.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# The top is fed at its bumps, under whose pads the feed points lie on the M9
# straps, rather than over the whole length of every strap.
[[rebuilt]]
committed = "signoff/ge_cluster.power.toml"
built = "build/ge_cluster/grid/power_sources.toml"

# hardened tile, placed eight times
[[macro]]
name = "ge_tile"
lef = "build/ge_tile/final/ge_tile.lef"
gds = "build/ge_tile/final/ge_tile.gds"
lib = { slow = "build/ge_tile/final/ge_tile_slow.lib", typical = "build/ge_tile/final/ge_tile_typical.lib", fast = "build/ge_tile/final/ge_tile_fast.lib" }

# SRAMs inside the tiles, with the project's models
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
reason = "top flops join the tile chains after their scan outputs, and the chains are stitched after global placement"

# test mode bypasses the reset synchronizers, so the tester drives the resets straight
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift", "capture"]
reason = "test mode selects the raw reset pins, which the tester holds steady around each capture"

# resets, asserted asynchronously and released through a two-flop synchronizer in their own domain, in the modes where
# test mode is off; in shift and capture the bypass above applies
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, released through u_core_reset_sync and u_ctrl_reset_sync"

# IEEE 1149.1 clears the TAP asynchronously, also with tck stopped
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST resets the TAP controller, its registers and the BIST request flops, and is released while TMS holds Test-Logic-Reset"

# BIST data held across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_bist_seq.request_sel*"]
reason = "SEL is held from its request toggle until the acknowledge, and the core takes it on a request seen through u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bist_seq.status_hold*"]
reason = "the status word is held until the next request, and tck takes it on an acknowledge seen through u_acknowledge_sync"

# BIST handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_seq.request$*", "u_bist_seq.request_run*", "u_bist_seq.acknowledge$*"]
reason = "request and acknowledge toggles, and RUN as a level, each through a two-flop synchronizer"

# ports that the protocol fixes or that the design never reads
[[allow]]
what = "constant_output"
names = ["m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]",
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every edge-list read is an INCR burst of 32-byte beats that starts on a beat, so size, burst type and byte offset are fixed"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[3]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "ARID is the tile number, 0 to 7, and a burst has at most four beats"

# The lockup latch where the top's chain passes from the clk_core tree to the clk_ctrl tree. The stitching names it after
# the flop before it, which moves with the chain order.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch inserted by the scan stitching where chain 35 passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["link_in_data[48]", "link_in_data[49]", "link_in_data[50]", "link_in_data[51]", "link_in_data[52]",
  "link_in_data[53]", "link_in_data[54]", "link_in_data[55]", "m_axi_rresp[0]"]
reason = "bits 55:48 of a link word are reserved and ignored when received, and a read fails on rresp[1], which SLVERR and DECERR both set"

# Planted faults of the own checks, each made in the sign-off's copy of the project and its build. The -o options keep
# make from redoing the layout in that copy, whose stamps it may take for out of date.
[[fault]]
name = "record_ram_stuck_bit"
patch = "tests/cases/faults/record_ram_stuck_bit.patch"
command = "make mbist-sim NETSIM_STAGE=final"
says = "healthy macros reported failing"
needs = ["build/ge_tile/final/ge_tile.v", "build/ge_cluster/final/ge_cluster.v"]

[[fault]]
name = "broken_top_chain"
build = "python3 tests/cases/faults/rewire_pin.py --netlist build/ge_cluster/final/ge_cluster.v --instance 'u_crossbar.g_source[3].u_source.entry_data[3][25]' --pin SI --value 0"
command = "make -o build/ge_tile/final/scan_chains.tsv -o build/ge_cluster/final/scan_chains.tsv scan-shift-sim NETSIM_STAGE=final"
says = "SCAN SHIFT FAIL"
needs = ["build/ge_tile/final/ge_tile.v", "build/ge_cluster/final/ge_cluster.v", "build/ge_tile/final/scan_chains.tsv",
  "build/ge_cluster/final/scan_chains.tsv"]

[[fault]]
name = "stuck_capture_input"
build = "python3 tests/cases/faults/rewire_pin.py --netlist build/ge_cluster/final/ge_cluster.v --instance 'u_pass.u_stage_middle.data_out[*]' --pin D --value 0"
command = "make -o build/handoff/ge_cluster.chain_order.tsv scan-capture-sim NETSIM_STAGE=final"
says = "SCAN CAPTURE FAIL"
needs = ["build/ge_tile/final/ge_tile.v", "build/ge_cluster/final/ge_cluster.v", "build/handoff/ge_cluster.chain_order.tsv",
  "build/ge_tile/synth/ge_tile.v", "build/ge_cluster/synth/ge_cluster.v"]

[[fault]]
name = "unreset_irq"
build = "python3 tests/cases/faults/rewire_pin.py --netlist build/ge_cluster/final/ge_cluster.v --instance u_regs.irq --pin D --own-pin QN"
command = "make four-state-sim NETSIM_STAGE=final"
says = "irq is unknown"
needs = ["build/ge_tile/final/ge_tile.v", "build/ge_cluster/final/ge_cluster.v"]

[[fault]]
name = "missing_top_parasitic"
build = "python3 tests/cases/faults/drop_spef_net.py --spef build/ge_cluster/final/ge_cluster_fast.spef --net first"
command = "make flat-timing FLAT_TIMING_MODES=shift FLAT_TIMING_CORNERS=FF"
says = "loaded drivers without parasitics"
needs = ["build/ge_tile/final/ge_tile.v", "build/ge_cluster/final/ge_cluster.v", "build/ge_tile/final/ge_tile_fast.spef",
  "build/ge_cluster/final/ge_cluster_fast.spef"]
