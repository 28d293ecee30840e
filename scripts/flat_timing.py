#!/usr/bin/env python3
"""Flat timing of ge_cluster with its tiles, in every mode at both corners."""

import argparse
import concurrent.futures
import math
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "FF"]
SCRIPT = "flow/lib/flat_timing.tcl"

# figures that every summary must carry, in ps or as counts
FIGURES = ["setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing",
           "unannotated_drivers", "partially_annotated_drivers", "unloaded_drivers", "sinks", "unclocked_sinks",
           "skew_ps", "cross_setup_paths", "cross_hold_paths"]
# Paths between levels exist in every mode, but a mode may have none of one kind, so these may read none.
OPTIONAL_FIGURES = ["cross_setup_skew_ps", "cross_hold_skew_ps"]


def corner_files(pairs, name):
    files = {}
    for pair in pairs or []:
        corner, separator, path = pair.partition("=")
        if not separator or corner not in CORNERS:
            sys.exit(f"--{name} takes CORNER=FILE with CORNER one of {', '.join(CORNERS)}, not {pair}")
        files[corner] = path
    return files


def run_session(args, mode, corner, tile_spef, cluster_spef):
    folder = Path(args.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ["summary.txt", "summary.partial", "report.txt", "clock_arrivals.tsv", "annotation.txt"]:
        (folder / stale).unlink(missing_ok=True)
    environment = dict(os.environ, CORNER=corner, MODE=mode, OUT_DIR=str(folder),
                       TILE_NETLIST=args.tile_netlist, CLUSTER_NETLIST=args.cluster_netlist,
                       TILE_SPEF=tile_spef or "none", CLUSTER_SPEF=cluster_spef or "none",
                       FLAT_CLOCKS="ideal" if args.ideal_clocks else "propagated")
    started = time.monotonic()
    with open(folder / "session.log", "w") as log:
        process = subprocess.Popen(f"{args.runner} {SCRIPT}", shell=True, executable="/bin/bash", env=environment,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            # The runner may be a shell function around the tool, so its whole group is ended.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = f"timed out after {args.timeout} s"
    return folder, status, time.monotonic() - started


def read_summary(folder, mode, corner, development):
    """Returns (figures, problems). A figure that is absent or unreadable is a problem, never a zero."""
    problems = []
    path = folder / "summary.txt"
    if not path.exists():
        return {}, [f"no summary ({folder / 'session.log'})"]
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            problems.append(f"summary line {number} unreadable: {line!r}")
            continue
        values[words[0]] = words[1]
    if values.get("complete") != "1":
        problems.append("summary is not complete")
    if values.get("mode") != mode or values.get("corner") != corner:
        problems.append(f"summary is of mode {values.get('mode')} at {values.get('corner')}")
    if not development:
        if values.get("parasitics") != "spef":
            problems.append(f"parasitics {values.get('parasitics')}, extracted SPEF needed")
        if values.get("clocks") != "propagated":
            problems.append(f"clocks {values.get('clocks')}, propagated clocks needed")
    figures = {}
    for key in FIGURES + OPTIONAL_FIGURES:
        text = values.get(key)
        if text is None:
            problems.append(f"{key} missing")
            continue
        if text == "none" and key in OPTIONAL_FIGURES:
            continue
        try:
            figure = float(text)
        except ValueError:
            problems.append(f"{key} unreadable: {text!r}")
            continue
        if not math.isfinite(figure):
            problems.append(f"{key} is {text}, so nothing was timed")
            continue
        figures[key] = figure
    if not development:
        for key, text in [("unannotated_drivers", "loaded drivers without parasitics"),
                          ("partially_annotated_drivers", "drivers only partly annotated")]:
            if figures.get(key, 0) > 0:
                problems.append(f"{figures[key]:.0f} {text}")
    return figures, problems


def session_error(folder):
    """The script's own error line from the session log, if it stopped on one."""
    log = folder / "session.log"
    if not log.exists():
        return None
    for line in log.read_text(errors="replace").splitlines():
        if "flat timing: " in line and ("Error" in line or "ERROR" in line):
            return line.strip()[:400]
    return None


def judge(figures, skew_limit, development):
    misses = []
    for check in ["setup", "hold"]:
        slack = figures.get(f"{check}_wns_ps")
        if slack is not None and slack < 0:
            misses.append(f"{check} slack {slack:.1f} ps, {figures.get(f'{check}_failing', 0):.0f} endpoints")
    skew = figures.get("skew_ps")
    if skew is not None and skew > skew_limit:
        misses.append(f"skew {skew:.1f} ps over {skew_limit:g} ps")
    return misses


def cell(figures, key, digits=1):
    if key not in figures:
        return "-"
    return f"{figures[key]:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--tile-spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--cluster-spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--skew-limit-ps", type=float, required=True)
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script, such as 'sta -exit'")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--development", action="store_true",
                        help="allow runs without SPEF or with ideal clocks, which sign nothing off")
    parser.add_argument("--ideal-clocks", action="store_true")
    args = parser.parse_args()

    if args.ideal_clocks and not args.development:
        sys.exit("ideal clocks only with --development")
    tile_spefs = corner_files(args.tile_spef, "tile-spef")
    cluster_spefs = corner_files(args.cluster_spef, "cluster-spef")
    inputs = [args.tile_netlist, args.cluster_netlist]
    for corner in args.corners:
        if corner in tile_spefs or corner in cluster_spefs or not args.development:
            for files in [tile_spefs, cluster_spefs]:
                if corner not in files:
                    sys.exit(f"no SPEF given for {corner}")
                inputs.append(files[corner])
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        sys.exit("missing input: " + " ".join(missing))

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, mode, corner, tile_spefs.get(corner), cluster_spefs.get(corner)):
                   (mode, corner) for mode, corner in sessions}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            folder, status, seconds = future.result()
            figures, problems = read_summary(folder, mode, corner, args.development)
            if status != 0:
                problems.insert(0, f"session ended with {status} ({folder / 'session.log'})")
                error = session_error(folder)
                if error:
                    problems.insert(1, error)
            misses = judge(figures, args.skew_limit_ps, args.development)
            results[(mode, corner)] = (figures, problems, misses, seconds)
            print(f"{mode} {corner}: {'FAIL' if problems or misses else 'pass'} in {seconds:.0f} s", flush=True)

    header = ["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing",
              "skew", "setup path skew", "hold path skew", "verdict"]
    rows = []
    notes = []
    for mode, corner in sessions:
        figures, problems, misses, seconds = results[(mode, corner)]
        verdict = "error" if problems else "miss" if misses else "pass"
        rows.append([mode, corner, cell(figures, "setup_wns_ps"), cell(figures, "setup_tns_ps"),
                     cell(figures, "setup_failing", 0), cell(figures, "hold_wns_ps"), cell(figures, "hold_tns_ps"),
                     cell(figures, "hold_failing", 0), cell(figures, "skew_ps"), cell(figures, "cross_setup_skew_ps"),
                     cell(figures, "cross_hold_skew_ps"), verdict])
        notes += [f"{mode} {corner}: {text}" for text in problems + misses]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append("")
    lines.append(f"Times in ps. Skew is the spread of clock arrival over every register and SRAM clock pin of a clock, "
                 f"top and tiles together, against {args.skew_limit_ps:g} ps.")
    if args.development:
        lines.append("Development run: parasitics or clock trees may be missing, so no figure here signs anything off.")
    lines += notes
    lines.append("FLAT TIMING " + ("FAIL" if notes else "PASS"))
    text = "\n".join(lines) + "\n"
    (Path(args.out) / "flat_timing.txt").write_text(text)
    print(text, end="")
    return 1 if notes else 0


if __name__ == "__main__":
    sys.exit(main())
