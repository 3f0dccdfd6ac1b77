#!/usr/bin/env python3
# ==============================================================================
# clock_checks.py              Clock tree and aging checks, every corner
# ==============================================================================
# Run from the project root: python3 scripts/clock_checks.py DATABASE.odb

import argparse
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_checks.tcl"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SLOW = "ss_100C_1v60"

POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((.+)\)\s*$")


def run_session(name, settings, work):
    environment = dict(os.environ, **{key: str(value) for key, value in settings.items()})
    log = work / f"{name}.log"
    started = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(
            ["openroad", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
            cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
        ).returncode
    lines = [line.rstrip() for line in log.read_text().splitlines()
             if line.startswith(("PASS", "FAIL", "FIGURE", "NOTE", "      "))]
    if code != 0 and not any(line.startswith("FAIL") for line in lines):
        lines.append(f"FAIL  evaluation {name:27s} openroad stopped with code {code}, see {log}")
    return name, code, lines, time.time() - started


# ------------------------------------------------------------------------------
# Aging comparison
# ------------------------------------------------------------------------------
def path_arcs(report):
    # {(from pin, edge, to pin, edge, kind): delay in ns} over the launch side
    # of each path, kind being clock or data and cell or net. The clock side
    # ends at the startpoint, and a line that is no pin (an input delay, for
    # example) breaks the chain.
    arcs = {}
    start = None
    previous = None
    in_clock = False
    launch = False
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
            previous = None
            in_clock = True
            launch = True
            continue
        if "data arrival time" in line:
            launch = False
            continue
        if not launch:
            continue
        match = POINT.match(line)
        if not match:
            previous = None
            continue
        delay, _, edge, pin, cell = match.groups()
        instance = pin.rsplit("/", 1)[0] if "/" in pin and cell not in ("in", "out") else None
        if previous is not None:
            before_pin, before_edge, before_instance = previous
            kind = "cell" if instance is not None and instance == before_instance else "net"
            side = "clock" if in_clock else "data"
            arcs[(before_pin, before_edge, pin, edge, f"{side} {kind}")] = float(delay)
        if in_clock and (instance == start or pin == start):
            in_clock = False
        previous = (pin, edge, instance)
    return arcs


def compare_aging(func_report, aged_report, aging, tolerance, minimum):
    func = path_arcs(func_report)
    aged = path_arcs(aged_report)
    ratios = {}
    for key, before in func.items():
        after = aged.get(key)
        if after is None or before < 0.001:
            continue
        ratios.setdefault(key[4], []).append(after / before)

    lines = []
    failed = False
    expected = {"data cell": aging, "clock cell": 1.0, "clock net": 1.0, "data net": 1.0}
    for kind in ["data cell", "clock cell", "data net", "clock net"]:
        values = ratios.get(kind, [])
        target = expected[kind]
        if len(values) < minimum:
            lines.append(f"FAIL  aged derate {kind:18s} only {len(values)} arcs timed in both modes, "
                         f"at least {minimum} needed")
            failed = True
            continue
        worst = max(values, key=lambda value: abs(value - target))
        passed = abs(worst - target) <= tolerance
        failed |= not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  aged derate {kind:18s} ratio "
                     f"{statistics.median(values):.4f} median, {min(values):.4f} to {max(values):.4f} "
                     f"over {len(values)} arcs, expected {target:.3f} within {tolerance}")
    return failed, lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "clock")
    parser.add_argument("--sram-views", type=Path, default=ROOT / "build" / "flow" / "sram_views")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--aged-sdc", default="constraints/aged.sdc")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--skew-limit", type=float, default=0.6)
    parser.add_argument("--insertion-limit", type=float, default=3.5)
    parser.add_argument("--slew-limit", type=float, default=0.6)
    parser.add_argument("--aging", type=float, default=1.06)
    parser.add_argument("--aging-tolerance", type=float, default=0.002)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    database = args.database.resolve()
    if not database.exists():
        print(f"FAIL  evaluation {'':27s} {database} does not exist")
        print("CLOCK CHECKS FAIL")
        return 1

    # One SPEF a corner, extracted by the first session of that corner
    spef = {corner: args.work / f"{database.stem}_{corner}.spef" for corner in args.corners}
    for path in spef.values():
        path.unlink(missing_ok=True)
    args.work.joinpath(f"{database.stem}.spef").unlink(missing_ok=True)
    common = {
        "CLOCK_DB": database,
        "CLOCK_SRAM_VIEWS": args.sram_views.resolve(),
        "CLOCK_SKEW_LIMIT": args.skew_limit,
        "CLOCK_INSERTION_LIMIT": args.insertion_limit,
        "CLOCK_SLEW_LIMIT": args.slew_limit,
    }
    func_paths = args.work / "paths_func.rpt"
    aged_paths = args.work / "paths_aged.rpt"
    func_paths.unlink(missing_ok=True)
    aged_paths.unlink(missing_ok=True)

    # The slow functional session runs first, because on a routed database it
    # extracts the slow SPEF that the aged session reads too. The other
    # corners extract their own.
    if SLOW not in args.corners:
        print(f"FAIL  evaluation {'':27s} the corners leave out {SLOW}")
        print("CLOCK CHECKS FAIL")
        return 1
    sessions = [(f"func_{SLOW}", dict(common, CLOCK_CORNER=SLOW, CLOCK_SDC=args.sdc, CLOCK_SPEF=spef[SLOW],
                                      CLOCK_CHECKS="tree trunk", CLOCK_PATHS=func_paths))]
    for corner in args.corners:
        if corner != SLOW:
            sessions.append((f"func_{corner}", dict(common, CLOCK_CORNER=corner, CLOCK_SDC=args.sdc,
                                                    CLOCK_SPEF=spef[corner], CLOCK_CHECKS="tree")))
    sessions.append((f"aged_{SLOW}", dict(common, CLOCK_CORNER=SLOW, CLOCK_SDC=args.aged_sdc, CLOCK_SPEF=spef[SLOW],
                                          CLOCK_CHECKS="none", CLOCK_PATHS=aged_paths)))

    started = time.time()
    results = [run_session(*sessions[0], args.work)]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results += list(pool.map(lambda session: run_session(*session, args.work), sessions[1:]))

    failed = False
    for name, code, lines, seconds in results:
        print(f"----- {name} ({seconds:.0f} s)")
        for line in lines:
            print(line)
        failed |= code != 0

    print("----- aging")
    if func_paths.exists() and aged_paths.exists():
        aging_failed, lines = compare_aging(func_paths, aged_paths, args.aging, args.aging_tolerance, 10)
        failed |= aging_failed
        for line in lines:
            print(line)
    else:
        print(f"FAIL  aged derate {'':18s} no path report from one of the modes")
        failed = True

    print(f"----- {time.time() - started:.0f} s in all")
    print(f"CLOCK CHECKS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
