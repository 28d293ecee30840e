"""The floorplan check passes a small placed block and fails each broken copy of it."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "check_floorplan.py")

LEF = """VERSION 5.8 ;
MACRO LOGIC
  CLASS CORE ;
  SIZE 10.0 BY 2.7 ;
END LOGIC
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO RAM
  CLASS BLOCK ;
  SIZE 10.0 BY 20.0 ;
  PIN addr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.000 0.024 1.024 ;
    END
  END addr
  PIN VDD
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.000 10.000 0.096 ;
    END
  END VDD
END RAM
"""

SETTINGS = """set target_utilization {target}
set macro_halo 1.0
set scan_chains 4
set max_signal_layer {top_layer}
set pin_groups {{
  first  {{a_*}}
  second {{b_*}}
}}
"""


def build_case(folder, **broken):
    """Writes a block of 100 x 50 um with two facing RAMs, logic below them and
    eight scan flops in four chains, with one fault where asked."""
    os.makedirs(os.path.join(folder, "platform", "lef"), exist_ok=True)
    for name in ("asap7sc7p5t_28_R_1x_220121a", "fakeregfile_128x64", "fakeram_256x128"):
        with open(os.path.join(folder, "platform", "lef", name + ".lef"), "w") as stream:
            stream.write(LEF if name.startswith("asap7") else "VERSION 5.8 ;\n")

    rows = [f"ROW ROW_{k} site 1000 {1000 + 270 * k} N DO 1000 BY 1 STEP 98 0 ;" for k in range(178)]
    components = [
        f"- ram_0 RAM + FIXED ( 20000 25000 ) {broken.get('ram_orient', 'FN')} ;",
        "- ram_1 RAM + FIXED ( 40000 25000 ) N ;",
    ]
    logic_count = 0
    for row in range(8):
        for column in range(9):
            components.append(f"- logic_{logic_count} LOGIC + PLACED ( {1000 + 10000 * column} {1000 + 2700 * row} ) N ;")
            logic_count += 1
    if broken.get("intrude"):
        components.append("- intruder LOGIC + PLACED ( 30500 30000 ) N ;")
    flops = [f"flop_{k}" for k in range(8)]
    for k, name in enumerate(flops):
        components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {92000 + 1350 * (k % 4)} {1000 + 270 * (k // 4)} ) N ;")

    pins = []
    for k, name in enumerate(["a_0", "a_1", "b_0", "b_1"]):
        x, y = 10000 + 20000 * k, 0
        if broken.get("pin_north") and name == "b_1":
            y = 50000
        layer = "M6" if broken.get("pin_layer") and name == "a_0" else "M3"
        if broken.get("groups_swapped"):
            x = 90000 - x
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + PORT + LAYER {layer} ( -12 0 ) ( 12 24 ) + PLACED ( {x} {y} ) N ;")

    sections = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 50000 ) ;"]
    sections += rows
    sections += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    if not broken.get("no_pins"):
        sections += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    sections += ["SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER + ROUTED M5 312 + SHAPE STRIPE ( 5000 0 ) ( 5000 50000 ) NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 99000 1000 ) ;", "END SPECIALNETS", "END DESIGN"]
    with open(os.path.join(folder, "block.def"), "w") as stream:
        stream.write("\n".join(sections) + "\n")

    chains = {0: flops[0:2], 1: flops[2:4], 2: flops[4:6], 3: flops[6:8]}
    if broken.get("unequal_chains"):
        chains[1].append(chains[0].pop())
    if not broken.get("no_chains"):
        with open(os.path.join(folder, "chains.tsv"), "w") as stream:
            stream.write("chain\tposition\tinstance\tcell\tx_um\ty_um\tinverted\tclock\n")
            for chain, members in chains.items():
                for position, name in enumerate(members):
                    stream.write(f"{chain}\t{position}\t{name}\tSDFHx1_ASAP7_75t_R\t0\t0\t{(position + 1) % 2}\tclk_core\n")

    # logic, intruder and flops over the core (98 x 48.06 um) less the two RAMs
    cell_area = logic_count * 27.0 + 8 * 1.35 * 0.27 + (27.0 if broken.get("intrude") else 0.0)
    utilization = cell_area / (98.0 * 178 * 0.27 - 400.0)
    target = 0.80 if broken.get("wrong_target") else round(utilization, 2)
    with open(os.path.join(folder, "setup.tcl"), "w") as stream:
        stream.write(SETTINGS.format(target=target, top_layer="M7" if broken.get("wrong_layer_setting") else "M5"))


def run_check(folder):
    command = [sys.executable, SCRIPT, "--design", "ge_tile", "--def", os.path.join(folder, "block.def"),
               "--chains", os.path.join(folder, "chains.tsv"), "--settings", os.path.join(folder, "setup.tcl"),
               "--platform", os.path.join(folder, "platform")]
    return subprocess.run(command, capture_output=True, text=True)


TILE_LEF = """VERSION 5.8 ;
MACRO ge_tile
  CLASS BLOCK ;
  SIZE 10.0 BY 20.0 ;
  PIN evt_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
      RECT 5.000 0.000 5.018 0.037 ;
    END
  END evt_in_valid
  PIN VDD
    USE POWER ;
    PORT
      LAYER M5 ;
      RECT 1.000 0.000 1.312 20.000 ;
    END
  END VDD
END ge_tile
"""


def build_cluster(folder, **broken):
    """Writes a cluster of 48 x 60 um: four columns of 10 x 20 um tiles with
    channels of 2 um, a north row in N and a south row in FS, and a spine of
    10 um between them with four scan chains, with one fault where asked."""
    build_case(folder)
    with open(os.path.join(folder, "tile.lef"), "w") as stream:
        stream.write(TILE_LEF)

    pitch = 23000 if broken.get("wide_channel") else 12000
    components = []
    for column in range(4):
        x = 1000 + column * pitch
        components.append(f"- u_tile_{column} ge_tile + FIXED ( {x} 35000 ) N ;")
        south_orient = "N" if broken.get("south_unflipped") and column == 2 else "FS"
        components.append(f"- u_tile_{column + 4} ge_tile + FIXED ( {x} 5000 ) {south_orient} ;")

    # top chains of two flops, one of them a synchronizer's second stage
    names = [f"flop_{k}" for k in range(8)]
    names[2] = "u_seq.u_request_sync.stage2"
    if broken.get("first_stage_on_chain"):
        names[5] = "u_seq.u_request_sync.stage1"
    if broken.get("chain_ends_on_synchronizer"):
        names[2], names[3] = names[3], names[2]
    clocks = ["clk_core"] * 8
    if broken.get("tck_on_chain"):
        clocks[6] = "tck"
    for k, name in enumerate(names):
        components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {2000 + 1350 * k} 29000 ) N ;")
    if broken.get("channel_cell"):
        components.append("- stray SDFHx1_ASAP7_75t_R + PLACED ( 11200 40000 ) N ;")
    rows = [f"ROW ROW_{k} site 1000 {25500 + 270 * k} N DO 900 BY 1 STEP 54 0 ;" for k in range(30)]

    width = 2000 + 3 * pitch + 10000
    pins = []
    for name, x, y in (("pass_in_data[0]", 0, 30000), ("pass_out_data[0]", width, 30000), ("m_axi_rvalid", 20000, 0), ("link_in_valid", 20000, 60000)):
        layer = "M6" if name.startswith("pass") else "M7"
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + PORT + LAYER {layer} ( -12 0 ) ( 12 24 ) + PLACED ( {x} {y} ) N ;")
    supply_layers = ["M1", "M5", "M8"] + ([] if broken.get("no_m9") else ["M9"])
    wires = " ".join(f"NEW {layer} 100 + SHAPE STRIPE ( 1000 1000 ) ( 1000 59000 )" for layer in supply_layers[1:])
    special = f"- VDD ( * VDD ) + USE POWER + ROUTED {supply_layers[0]} 18 + SHAPE FOLLOWPIN ( 1000 25500 ) ( 40000 25500 ) {wires} ;"

    sections = ["VERSION 5.8 ;", "DESIGN ge_cluster ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} 60000 ) ;"]
    sections += rows
    sections += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    sections += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    sections += ["SPECIALNETS 1 ;", special, "END SPECIALNETS", "END DESIGN"]
    with open(os.path.join(folder, "block.def"), "w") as stream:
        stream.write("\n".join(sections) + "\n")

    with open(os.path.join(folder, "chains.tsv"), "w") as stream:
        stream.write("chain\tposition\tinstance\tcell\tx_um\ty_um\tinverted\tclock\n")
        for k, name in enumerate(names):
            stream.write(f"{32 + k // 2}\t{k % 2}\t{name}\tSDFHx1_ASAP7_75t_R\t0\t0\t{(k + 1) % 2}\t{clocks[k]}\n")

    # tile chains of two flops, or four where the tiles outweigh the top
    tile_length = 4 if broken.get("long_tile_chains") else 2
    if not broken.get("no_tile_chains"):
        with open(os.path.join(folder, "tile_chains.tsv"), "w") as stream:
            stream.write("chain\tposition\tinstance\tcell\tx_um\ty_um\tinverted\tclock\n")
            for chain in range(4):
                for position in range(tile_length):
                    stream.write(f"{chain}\t{position}\ttile_flop_{chain}_{position}\tSDFHx1_ASAP7_75t_R\t0\t0\t{(position + 1) % 2}\tclk_core\n")
    with open(os.path.join(folder, "setup.tcl"), "w") as stream:
        stream.write("set macro_halo 0.5\nset scan_chains 4\nset max_signal_layer M7\n")


def run_cluster_check(folder):
    command = [sys.executable, SCRIPT, "--design", "ge_cluster", "--def", os.path.join(folder, "block.def"),
               "--chains", os.path.join(folder, "chains.tsv"), "--settings", os.path.join(folder, "setup.tcl"),
               "--platform", os.path.join(folder, "platform"), "--lef", os.path.join(folder, "tile.lef"),
               "--tile-chains", os.path.join(folder, "tile_chains.tsv")]
    return subprocess.run(command, capture_output=True, text=True)


class CheckFloorplanTest(unittest.TestCase):

    def check(self, expect_pass, failing_check=None, **broken):
        with tempfile.TemporaryDirectory() as folder:
            build_case(folder, **broken)
            result = run_check(folder)
        if expect_pass:
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertNotIn("FAIL", result.stdout)
        else:
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn(f"FAIL  {failing_check}", result.stdout)

    def test_good_block_passes(self):
        self.check(True)

    def test_utilization_off_target_fails(self):
        self.check(False, "utilization", wrong_target=True)

    def test_cell_in_halo_fails(self):
        self.check(False, "keep-outs", intrude=True)

    def test_ram_not_facing_fails(self):
        self.check(False, "macro orientation", ram_orient="N")

    def test_pin_on_wrong_edge_fails(self):
        self.check(False, "pin sides", pin_north=True)

    def test_pin_groups_out_of_order_fail(self):
        self.check(False, "pin groups", groups_swapped=True)

    def test_unequal_chains_fail(self):
        self.check(False, "scan chains", unequal_chains=True)

    def test_pin_above_top_layer_fails(self):
        self.check(False, "routing layers", pin_layer=True)

    def test_wrong_layer_setting_fails(self):
        self.check(False, "routing layers", wrong_layer_setting=True)

    def test_missing_pins_section_fails(self):
        self.check(False, "ge_tile: DEF has no PINS section", no_pins=True)

    def test_missing_chain_file_fails(self):
        self.check(False, "ge_tile: scan chain order not found", no_chains=True)


class CheckClusterFloorplanTest(unittest.TestCase):

    def check(self, expect_pass, failing_check=None, **broken):
        with tempfile.TemporaryDirectory() as folder:
            build_cluster(folder, **broken)
            result = run_cluster_check(folder)
        if expect_pass:
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertNotIn("FAIL", result.stdout)
        else:
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn(f"FAIL  {failing_check}", result.stdout)

    def test_good_cluster_passes(self):
        self.check(True)

    def test_unflipped_south_tile_fails(self):
        self.check(False, "tile placement", south_unflipped=True)

    def test_wide_channel_fails(self):
        self.check(False, "channels", wide_channel=True)

    def test_cell_in_channel_fails(self):
        self.check(False, "channels", channel_cell=True)

    def test_missing_m9_mesh_fails(self):
        self.check(False, "routing layers", no_m9=True)

    def test_synchronizer_first_stage_on_chain_fails(self):
        self.check(False, "scan exclusions", first_stage_on_chain=True)

    def test_chain_ending_on_synchronizer_fails(self):
        self.check(False, "scan exclusions", chain_ends_on_synchronizer=True)

    def test_tck_flop_on_chain_fails(self):
        self.check(False, "scan exclusions", tck_on_chain=True)

    def test_tile_chains_over_the_mean_fail(self):
        self.check(False, "chain balance", long_tile_chains=True)

    def test_missing_tile_chain_order_fails(self):
        self.check(False, "ge_cluster: scan chain order not found", no_tile_chains=True)


if __name__ == "__main__":
    unittest.main()
