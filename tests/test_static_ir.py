"""The static IR script fails, before any analysis, on a missing or unreadable input."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "static_ir.py")

DEF = """VERSION 5.8 ;
DESIGN ge_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
  - u_bin_ram fakeregfile_128x64 + FIXED ( 0 0 ) N ;
  - u_record_ram fakeram_256x128 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""

SOURCES = """[power]
sources.VDD = [["M5", 2.160, 5.720], ["M5", 6.480, 5.720]]
sources.VSS = [["M5", 4.320, 0.280], ["M5", 8.640, 0.280]]
"""


def build_case(folder, **broken):
    """Inputs that the script reads before it starts a run, with one fault where asked."""
    platform = os.path.join(folder, "platform")
    os.makedirs(os.path.join(platform, "lef"))
    for name in ["asap7_tech_1x_201209", "fakeregfile_128x64", "fakeram_256x128"] + [f"asap7sc7p5t_28_{vt}_1x_220121a" for vt in ("R", "L", "SL")]:
        with open(os.path.join(platform, "lef", name + ".lef"), "w") as stream:
            stream.write("VERSION 5.8 ;\n")
    files = {}
    for name, text in (("tile.def", DEF), ("cluster.def", DEF.replace("ge_tile", "ge_cluster")), ("tile.lef", "VERSION 5.8 ;\n"),
                       ("tile.lib", "library (ge_tile) { }\n"), ("tile_sources.toml", broken.get("sources", SOURCES)),
                       ("cluster_sources.toml", SOURCES.replace("M5", "M9"))):
        files[name] = os.path.join(folder, name)
        with open(files[name], "w") as stream:
            stream.write(text)
    if broken.get("missing"):
        os.remove(files[broken["missing"]])
    arguments = ["--tile-def", files["tile.def"], "--tile-sources", files["tile_sources.toml"], "--cluster-def", files["cluster.def"],
                 "--cluster-sources", files["cluster_sources.toml"], "--tile-lef", files["tile.lef"], "--tile-liberty", files["tile.lib"],
                 "--platform", platform, "--out", os.path.join(folder, "ir"), "--results", os.path.join(folder, "ir.json")]
    if "instances" in broken:
        for level in ("tile", "cluster"):
            signoff = os.path.join(folder, "signoff", level)
            os.makedirs(os.path.join(signoff, "power"))
            with open(os.path.join(signoff, "report.json"), "w") as stream:
                json.dump({"figures": {"power_mw": 96.5, "macro_power_mw": 88.6, "ir_drop_pct": 0.49}}, stream)
            with open(os.path.join(signoff, "power", "instances.tsv"), "w") as stream:
                stream.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + broken["instances"])
            arguments += [f"--signoff-{level}", signoff]
    return arguments


class StaticIrInputs(unittest.TestCase):
    def run_case(self, **broken):
        with tempfile.TemporaryDirectory() as folder:
            arguments = build_case(folder, **broken)
            result = subprocess.run([sys.executable, SCRIPT] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=60)
            with open(os.path.join(folder, "ir.json")) as stream:
                rows = json.load(stream)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual([row["verdict"] for row in rows], ["FAIL"])
        return result.stdout

    def test_missing_def(self):
        self.assertIn("DEF not found", self.run_case(missing="tile.def"))

    def test_missing_feed_points(self):
        self.assertIn("feed points not found", self.run_case(missing="tile_sources.toml"))

    def test_unparsed_feed_point(self):
        output = self.run_case(sources=SOURCES.replace('["M5", 6.480, 5.720]', '["M5", "6.480"]'))
        self.assertIn("feed point of VDD not read", output)

    def test_unparsed_instance_power(self):
        output = self.run_case(instances="u_bin_ram\tfakeregfile_128x64\t0.004\t0.0\t0.0001\t0.0041\n_1234_\tINVx1_ASAP7_75t_R\t1e-9\n")
        self.assertIn("line 3 not read", output)


if __name__ == "__main__":
    unittest.main()
