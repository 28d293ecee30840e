#!/usr/bin/env python3
"""Static IR drop of the tile and the top at 1.25 times the heavier of full-load functional and scan-shift power."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, parse_settings  # noqa: E402

# typical corner, at which power is taken
SUPPLY = 0.70
LOAD_FACTOR = 1.25
TOTAL_LIMIT_PCT = 3.0

# Activity per period of the fastest clock of the mode. Functional full load
# toggles every data net at 0.2 a core cycle, which gives the logic about four
# times the power of the sustained workload. Scan shift toggles every net at
# 0.5 a shift cycle, since every scan flop shifts random data and the logic
# behind the flops follows it.
ACTIVITIES = {"func": 0.2, "shift": 0.5}

# The own figure at the workload's power and the sign-off figure may differ by
# this share of the larger before the cross check fails.
CROSS_CHECK_MARGIN = 0.15

SRAM_CLOCK_PINS = ["clk", "rclk", "wclk"]
TIMEOUT = 3600


def read_toml(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def share_limit(limits_file):
    limits = read_toml(limits_file, "limits file").get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"{limits_file} has no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def read_points(sources_file):
    """Feed points of each supply net, as layer, x and y in um."""
    sources = read_toml(sources_file, "feed points").get("power", {}).get("sources", {})
    points = {}
    for net in ("VDD", "VSS"):
        entries = sources.get(net)
        if not entries:
            raise CheckError(f"{sources_file} has no feed points for {net}")
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str) or not all(isinstance(value, (int, float)) for value in entry[1:]):
                raise CheckError(f"{sources_file}: feed point of {net} not read: {entry}")
        points[net] = entries
    return points


def write_sources(sources_file, folder):
    points = read_points(sources_file)
    paths = {}
    for net, voltage in (("VDD", SUPPLY), ("VSS", 0.0)):
        paths[net] = os.path.join(folder, f"{net}.sources.csv")
        with open(paths[net], "w") as stream:
            for _, x, y in points[net]:
                stream.write(f"{x:.3f}, {y:.3f}, 0.3, {voltage}\n")
    return paths


def write_sink_lef(path, layer, size):
    """A square pin of each supply net, placed at a feed point to draw a block's current there."""
    with open(path, "w") as stream:
        stream.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            stream.write(f"MACRO ir_sink_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {size:.3f} BY {size:.3f} ;\n"
                         f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER {layer} ;\n"
                         f"        RECT 0.000 0.000 {size:.3f} {size:.3f} ;\n    END\n  END {net}\nEND ir_sink_{net}\n")
        stream.write("END LIBRARY\n")


def write_sinks(master, sources_file, path):
    """The block's own feed points, where the level above draws its current."""
    points = read_points(sources_file)
    layers = {layer for entries in points.values() for layer, _, _ in entries}
    if len(layers) != 1:
        raise CheckError(f"{sources_file}: feed points on more than one layer: {sorted(layers)}")
    with open(path, "w") as stream:
        for net, entries in points.items():
            for _, x, y in entries:
                stream.write(f"{master} {net} {x:.3f} {y:.3f}\n")
    return layers.pop()


def parse_run(folder, log_path):
    """Power of the level and worst drop of each rail, from the session's reports."""
    power_report = os.path.join(folder, "power.rpt")
    if not os.path.isfile(power_report):
        raise CheckError(f"no power report, see {log_path}")
    with open(power_report) as stream:
        total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", stream.read(), re.M)
    with open(log_path) as stream:
        log = stream.read()
    added = re.search(r"^macro power (\S+) mW on (\d+) instances", log, re.M)
    drops = {net: float(drop) for net, drop in re.findall(r"^Net\s+:\s+(\S+)\n(?:.*\n)*?Worstcase IR drop:\s+(\S+) V", log, re.M)}
    if not total or not added or set(drops) != {"VDD", "VSS"}:
        raise CheckError(f"the run did not report power and both rails, see {log_path}")
    sinks = [(name, float(power), int(count)) for name, power, count in re.findall(r"^(\S+) draws (\S+) mW at (\d+) via stacks", log, re.M)]
    cells = float(total.group(1)) * 1e3
    workload = re.search(r"^workload power (\S+) mW on (\d+) instances", log, re.M)
    if workload:
        cells += float(workload.group(1))
    return {"power_mw": cells + float(added.group(1)), "macro_mw": float(added.group(1)), "macros": int(added.group(2)),
            "drops_v": drops, "sinks": sinks}


def run_mode(level, mode, folder, inputs, macro_power):
    os.makedirs(folder, exist_ok=True)
    workload = mode.startswith("workload")
    sinks = inputs.get("sinks") if mode != "workload_at_pins" else None
    for name in ("def", "spef"):
        if inputs.get(name) and not os.path.isfile(inputs[name]):
            raise CheckError(f"{level} {name.upper()} not found: {inputs[name]}")
    sources = write_sources(inputs["sources"], folder)
    environment = dict(os.environ,
                       IR_LEFS=" ".join(inputs["lefs"]),
                       IR_LIBERTY=" ".join(inputs["liberty"]),
                       IR_DEF=inputs["def"],
                       IR_SDC="" if workload else os.path.join("constraints", level, f"{mode}.sdc"),
                       IR_SPEF=inputs.get("spef") or "",
                       IR_LAYER_RESISTANCE=" ".join(f"{layer} {value}" for layer, value in inputs["layer_resistance"].items()),
                       IR_ACTIVITY="0" if workload else str(ACTIVITIES[mode]),
                       IR_INSTANCE_POWER=inputs["workload_power"] if workload else "",
                       IR_MACRO_POWER_MW=" ".join(f"{name} {value}" for name, value in macro_power.items()),
                       IR_MACRO_CLOCK_PINS=" ".join(SRAM_CLOCK_PINS),
                       IR_NETS=f"VDD {SUPPLY} {sources['VDD']} VSS 0.0 {sources['VSS']}",
                       IR_SINK_FILE="",
                       IR_OUT=folder)
    if sinks:
        master, sources_file, size = sinks
        environment["IR_SINK_FILE"] = os.path.join(folder, "sinks.txt")
        sink_lef = os.path.join(folder, "sinks.lef")
        write_sink_lef(sink_lef, write_sinks(master, sources_file, environment["IR_SINK_FILE"]), size)
        environment["IR_LEFS"] += " " + sink_lef
    log_path = os.path.join(folder, "static_ir.log")
    command = ["openroad", "-threads", "1", "-no_splash", "-exit", "flow/lib/static_ir.tcl"]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{level} {mode} run timed out after {TIMEOUT} s, see {log_path}")
    if status != 0:
        raise CheckError(f"{level} {mode} run ended with status {status}, see {log_path}")
    result = parse_run(folder, log_path)
    expected = inputs["macro_count"] if not workload or inputs.get("sinks") else 0
    if result["macros"] != expected:
        raise CheckError(f"{level} {mode}: macro power set on {result['macros']} instances, expected {expected}")
    if sinks:
        points = sum(1 for _ in open(environment["IR_SINK_FILE"]))
        if len(result["sinks"]) != expected or any(count != points for _, _, count in result["sinks"]):
            raise CheckError(f"{level} {mode}: not every block draws its current at its {points} feed points, see {log_path}")
    return result


def run_level(level, folder, inputs, macro_power, workers):
    """Both activity settings of one level, and the heavier of the two for each rail, with the workload's run where asked."""
    modes = list(ACTIVITIES)
    if inputs.get("workload_power"):
        modes.append("workload")
        # The sign-off draws a block's current at the middle of its supply pin
        # shapes, joined as one node. A second workload run draws it the same
        # way, so that the cross check compares the two solvers on one model.
        if inputs.get("sinks"):
            modes.append("workload_at_pins")
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {mode: pool.submit(run_mode, level, mode, os.path.join(folder, level, mode), inputs, macro_power.get(mode, {}))
                   for mode in modes}
        runs = {mode: future.result() for mode, future in futures.items()}
    worst = {}
    for net in ("VDD", "VSS"):
        mode = max(ACTIVITIES, key=lambda name: runs[name]["drops_v"][net])
        worst[net] = {"mode": mode, "drop_pct": 100.0 * LOAD_FACTOR * runs[mode]["drops_v"][net] / SUPPLY}
    return runs, worst


def write_workload_power(folder, added_mw, path):
    """Each instance's power less its leakage in the sign-off command's workload run, with the power that it adds to macros."""
    table = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(table):
        raise CheckError(f"sign-off instance power not found: {table}")
    count = 0
    with open(table) as stream, open(path, "w") as out:
        if stream.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{table}: header not read")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[5]) - float(fields[4])
            except (IndexError, ValueError):
                raise CheckError(f"{table} line {number} not read: {line.strip()[:80]}")
            if fields[1] in added_mw:
                if added_mw[fields[1]] is None:
                    continue
                watts += added_mw[fields[1]] * 1e-3
            out.write(f"{fields[0]} {watts:.6e}\n")
            count += 1
    if count == 0:
        raise CheckError(f"{table} holds no instance")
    return path


def signoff_figures(folder):
    """Power and drop of the sign-off command's own run of one level."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"sign-off report not found: {path}")
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    wanted = ("power_mw", "macro_power_mw", "ir_drop_pct")
    if any(not isinstance(figures.get(key), (int, float)) for key in wanted):
        raise CheckError(f"{path} lacks one of {', '.join(wanted)}")
    return {key: float(figures[key]) for key in wanted}


def platform_lefs(platform):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeram_256x128")]
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing or len(lefs) < 6:
        raise CheckError(f"kit LEF views not found under {platform}: {missing}")
    return lefs


def count_masters(def_file, masters):
    if not os.path.isfile(def_file):
        raise CheckError(f"DEF not found: {def_file}")
    pattern = re.compile(r"^\s*- \S+ (" + "|".join(re.escape(name) for name in masters) + r") ")
    with open(def_file) as stream:
        return sum(1 for line in stream if pattern.match(line))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-spef", help="default: parasitics estimated from placement")
    parser.add_argument("--tile-sources", required=True, help="feed points of the tile, TOML as the grid stage writes them")
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--cluster-spef")
    parser.add_argument("--cluster-sources", required=True, help="bump feed points of the top")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-liberty", required=True, help="the tile's timing view at the typical corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--signoff-tile", help="the sign-off command's output folder of the tile, whose workload and ir figure are cross-checked")
    parser.add_argument("--signoff-cluster", help="the same for the cluster")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    args = parser.parse_args(argv)

    rows = []
    try:
        lefs = platform_lefs(args.platform)
        tile_limits = read_toml("signoff/ge_tile.limits.toml", "tile limits")
        sram_power = tile_limits.get("power", {}).get("macro_mw", {})
        if set(sram_power) != {"fakeregfile_128x64", "fakeram_256x128"}:
            raise CheckError(f"SRAM power for IR analysis not found in the tile limits: {sram_power}")
        shares = {"ge_tile": share_limit("signoff/ge_tile.limits.toml"), "ge_cluster": share_limit("signoff/ge_cluster.limits.toml")}
        top_settings = parse_settings("flow/ge_cluster/setup.tcl")
        layer_resistance = {"M8": top_settings["m8_resistance"], "M9": top_settings["m9_resistance"]}
        strap_width = float(parse_settings("flow/lib/grid_plan.tcl")["m5_width"])
        signoff_folders = {"ge_tile": args.signoff_tile, "ge_cluster": args.signoff_cluster}
        if args.signoff_cluster and not args.signoff_tile:
            raise CheckError("the cluster's cross check needs the tile's sign-off output too, for the tiles' power")
        reference = {level: signoff_figures(folder) for level, folder in signoff_folders.items() if folder}

        tile_inputs = {"def": args.tile_def, "spef": args.tile_spef, "sources": args.tile_sources, "lefs": lefs, "liberty": [],
                       "layer_resistance": {}, "macro_count": count_masters(args.tile_def, sram_power)}
        cluster_workload = None
        if reference:
            os.makedirs(args.out, exist_ok=True)
            tile_inputs["workload_power"] = write_workload_power(args.signoff_tile, sram_power, os.path.join(args.out, "ge_tile.workload.txt"))
            if args.signoff_cluster:
                cluster_workload = write_workload_power(args.signoff_cluster, {"ge_tile": None}, os.path.join(args.out, "ge_cluster.workload.txt"))
        tile_runs, tile_worst = run_level("ge_tile", args.out, tile_inputs, {mode: sram_power for mode in ACTIVITIES}, args.workers)

        # Every tile draws its own run's power at the top, mode by mode.
        for name in (args.tile_lef, args.tile_liberty):
            if not os.path.isfile(name):
                raise CheckError(f"tile view not found: {name}")
        tile_power = {mode: {"ge_tile": run["power_mw"]} for mode, run in tile_runs.items()}
        if cluster_workload:
            tile_power["workload"] = {"ge_tile": reference["ge_tile"]["power_mw"]}
            tile_power["workload_at_pins"] = tile_power["workload"]
        cluster_inputs = {"def": args.cluster_def, "spef": args.cluster_spef, "sources": args.cluster_sources, "lefs": lefs + [args.tile_lef],
                          "liberty": [args.tile_liberty], "layer_resistance": layer_resistance, "macro_count": count_masters(args.cluster_def, ["ge_tile"]),
                          "sinks": ("ge_tile", args.tile_sources, strap_width), "workload_power": cluster_workload}
        cluster_runs, cluster_worst = run_level("ge_cluster", args.out, cluster_inputs, tile_power, args.workers)
    except (CheckError, KeyError, ValueError) as error:
        rows.append({"check": "static IR", "level": "-", "figure": "-", "limit": "-", "verdict": "FAIL", "detail": str(error)})
        write_results(args.results, rows)
        print(f"FAIL  static IR: {error}")
        return 1

    # The limits files hold each level's share at the workload's power, which
    # the plan derives as 3% / 1.25 split between the levels. At 1.25 times
    # the load the shares scale with it.
    for level, runs, worst in (("ge_tile", tile_runs, tile_worst), ("ge_cluster", cluster_runs, cluster_worst)):
        limit = shares[level] * LOAD_FACTOR
        powers = ", ".join(f"{mode} {run['power_mw']:.1f} mW" for mode, run in runs.items())
        for net in ("VDD", "VSS"):
            figure = worst[net]["drop_pct"]
            rows.append({"check": f"static IR {net}", "level": level, "figure": f"{figure:.3f}%", "limit": f"{limit:.3f}%",
                         "verdict": "PASS" if figure <= limit else "FAIL",
                         "detail": f"{worst[net]['mode']} heavier ({powers}), drop {runs[worst[net]['mode']]['drops_v'][net] * 1e3:.2f} mV at 1.0x"})
        if level in reference:
            rows += cross_check(level, runs, reference[level])
    for net in ("VDD", "VSS"):
        total = tile_worst[net]["drop_pct"] + cluster_worst[net]["drop_pct"]
        rows.append({"check": f"static IR {net}", "level": "tile + top", "figure": f"{total:.3f}%", "limit": f"{TOTAL_LIMIT_PCT:.3f}%",
                     "verdict": "PASS" if total <= TOTAL_LIMIT_PCT else "FAIL", "detail": "worst tile point added to the worst top point"})
    write_results(args.results, rows)
    for row in rows:
        print(f"{row['verdict']:4s}  {row['check']:16s} {row['level']:11s} {row['figure']:>9s} against {row['limit']:>9s}  {row['detail']}")
    return 0 if all(row["verdict"] == "PASS" for row in rows) else 1


def cross_check(level, runs, figures):
    """Full-load logic against the workload's, and the own drop at the workload's power against the sign-off drop."""
    # The sign-off power counts each SRAM twice, once from its Liberty view and
    # once from the specification's figure, so the logic is what is left
    # after the macros. A tile counts as a macro at the top.
    func = runs["func"]
    workload_logic = figures["power_mw"] - figures["macro_power_mw"]
    own_logic = func["power_mw"] - func["macro_mw"]
    rows = [{"check": "static IR load", "level": level, "figure": f"{own_logic:.1f} mW", "limit": f"{workload_logic:.1f} mW",
             "verdict": "PASS" if own_logic >= workload_logic else "FAIL",
             "detail": "logic power at functional full load against the sign-off workload's"}]
    workload = runs["workload"]
    if abs(workload["power_mw"] - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        return rows + [{"check": "static IR cross", "level": level, "figure": f"{workload['power_mw']:.1f} mW", "limit": f"{figures['power_mw']:.1f} mW",
                        "verdict": "FAIL", "detail": "the workload run did not draw the sign-off workload's power"}]
    own = 100.0 * max(workload["drops_v"].values()) / SUPPLY
    detail = f"own worst rail at the sign-off workload's {workload['power_mw']:.1f} mW against the sign-off figure"
    if "workload_at_pins" in runs:
        at_stacks = own
        own = 100.0 * max(runs["workload_at_pins"]["drops_v"].values()) / SUPPLY
        detail += f", blocks drawing at their pins as in the sign-off ({at_stacks:.3f}% drawing at their via stacks)"
    gap = abs(own - figures["ir_drop_pct"]) / max(own, figures["ir_drop_pct"])
    rows.append({"check": "static IR cross", "level": level, "figure": f"{own:.3f}%", "limit": f"{figures['ir_drop_pct']:.3f}%",
                 "verdict": "PASS" if gap <= CROSS_CHECK_MARGIN else "FAIL",
                 "detail": f"{detail}, {100 * gap:.0f}% apart"})
    return rows


def write_results(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        json.dump(rows, stream, indent=1)


if __name__ == "__main__":
    sys.exit(main())
