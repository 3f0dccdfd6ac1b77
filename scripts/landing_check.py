#!/usr/bin/env python3
# ==============================================================================
# landing_check.py             Up-pass landing check on the bench
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "signoff", "sawatch_dpu.toml")
MONITOR = os.path.join(ROOT, "tb", "upward_landing.sv")
CELL_MODELS = os.path.join(ROOT, "tb", "models")
THREADS = 4

# Stall cases of the upward pass that the bench runs must reach between them
STALL_CASES = [
    ("hazard_1",        "hazard, group closed 1 cycle before"),
    ("hazard_2",        "hazard, group closed 2 cycles before"),
    ("hazard_3",        "hazard, group closed 3 cycles before"),
    ("hazard_longer",   "hazard, node stalled again"),
    ("credit",          "no result credit"),
    ("hazard_credit",   "hazard and no credit together"),
    ("hazard_1_credit", "hazard 1 cycle back and no credit"),
    ("same_node_again", "same node stalls again"),
    ("next_node_too",   "next node stalls on its first read"),
    ("reread_odd",      "odd entry read again"),
    ("reread_even",     "even entry read again"),
    ("read_dropped",    "read behind a stall dropped"),
    ("sibling_write",   "sibling's running sum in flight"),
]


def fail(message):
    print("landing: FAIL, %s" % message)
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Kit cells in the RTL (the clock gate) take the project's own models from
# tb/models, because the kit's models are built from primitives that Verilator
# does not take.
def sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    with open(CONFIG, "rb") as handle:
        config = tomllib.load(handle)

    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    macros = [os.path.join(ROOT, path) for macro in config.get("macro", []) for path in macro.get("model", [])]
    if not macros:
        fail("%s has no [[macro]] model" % os.path.relpath(CONFIG, ROOT))

    cells = set()
    for path in rtl:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        with open(path) as handle:
            cells.update(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\w+\s*\(", handle.read(), re.MULTILINE))
    kit = [os.path.join(CELL_MODELS, cell + ".v") for cell in sorted(cells)]

    files = kit + macros + rtl + [MONITOR] + bench
    for path in files:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    return design, files


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
def build(design, files, out, timeout):
    objects = os.path.join(out, "obj")
    top = design["bench"]["top"]
    binary = os.path.join(objects, "V" + top)
    if os.path.exists(binary):
        os.remove(binary)

    includes = ["-I" + os.path.join(ROOT, path) for path in design["bench"]["inc"] + design["inc"]]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--timescale", design["bench"].get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "+define+UPWARD_LANDING",
               "--top-module", top, "--Mdir", objects] + includes + files

    log_path = os.path.join(out, "build.log")
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("the bench build took more than %d s (%s)" % (timeout, log_path))
    if result.returncode != 0 or not os.path.isfile(binary):
        fail("the bench does not build (%s)" % log_path)
    print("landing: bench built in %.0f s" % (time.time() - started))
    return binary


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def simulate(binary, plusargs, period, out, timeout):
    name = run_name(plusargs)
    command = [binary] + plusargs.split() + ["+period_ns=%g" % period]
    log_path = os.path.join(out, "run.%s.log" % name)
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
        output = result.stdout
        problem = None if result.returncode == 0 else "exit code %d" % result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        problem = "timed out after %d s" % timeout
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    summary = next((line for line in reversed(lines) if line.startswith("UPWARD LANDING") and not line.startswith("UPWARD LANDING FROM DECISION")), None)
    decision = next((line for line in reversed(lines) if line.startswith("UPWARD LANDING FROM DECISION")), None)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if problem is None and summary is None:
        problem = "no UPWARD LANDING line"
    if problem is None and decision is None:
        problem = "no UPWARD LANDING FROM DECISION line"
    if problem is None and (not verdicts or verdicts[-1] != "BENCH PASS"):
        problem = verdicts[-1] if verdicts else "no BENCH verdict"
    if problem is None and any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
        problem = "simulator error"

    misses = None
    if summary:
        found = re.search(r"(\d+) over the limit", summary)
        misses = int(found.group(1)) if found else None

    stalls = None
    stall_line = next((line for line in reversed(lines) if line.startswith("UPWARD STALL CASES")), None)
    if stall_line:
        stalls = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", stall_line)}
    elif problem is None:
        problem = "no UPWARD STALL CASES line"
    return {"name": name, "passed": problem is None, "problem": problem, "summary": summary, "decision": decision,
            "misses": misses, "stalls": stalls, "seconds": time.time() - started, "log": log_path}


# ------------------------------------------------------------------------------
# Stall cases
# ------------------------------------------------------------------------------
# Runs are numbered in the order of the report above. A case that no run
# reaches fails the check, and so does a case missing from a run's line.
def stall_table(results):
    width = max(len(label) for _, label in STALL_CASES)
    columns = [str(number) for number in range(1, len(results) + 1)] + ["all"]
    column_width = 6
    print("landing: stall cases of the upward pass, stall events per run")
    print("%-*s  %s" % (width, "case", " ".join("%*s" % (column_width, column) for column in columns)))

    unreached = []
    missing = []
    for key, label in STALL_CASES:
        counts = [result["stalls"].get(key) if result["stalls"] else None for result in results]
        total = sum(count for count in counts if count is not None)
        cells = ["%*s" % (column_width, "?" if count is None else count) for count in counts]
        cells.append("%*d" % (column_width, total))
        print("%-*s  %s" % (width, label, " ".join(cells)))
        if None in counts:
            missing.append(key)
        elif total == 0:
            unreached.append(key)
    return unreached, missing


def main():
    parser = argparse.ArgumentParser(description="Bench runs with the up-pass landing monitor compiled in")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "landing"))
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time, at most 4")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds for the Verilator build")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    design, files = sources()
    plusargs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    if not plusargs:
        fail("design.json lists no bench runs")

    binary = build(design, files, out, args.build_timeout)

    jobs = max(1, min(args.jobs, 4))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda entry: simulate(binary, entry, period, out, args.timeout), plusargs))

    # report
    width = max(len(result["name"]) for result in results)
    for number, result in enumerate(results, 1):
        verdict = "PASS" if result["passed"] else "FAIL"
        summary = result["summary"] or "no UPWARD LANDING line"
        misses = "?" if result["misses"] is None else str(result["misses"])
        problem = "" if result["passed"] else ", %s" % result["problem"]
        print("%2d %-*s  %s  %s  misses %s (%.0f s%s)"
              % (number, width, result["name"], verdict, summary, misses, result["seconds"], problem))
        print("   %-*s        %s" % (width, "", result["decision"] or "no UPWARD LANDING FROM DECISION line"))

    unreached, missing = stall_table(results)
    passed = sum(result["passed"] for result in results)
    print("landing: %d of %d runs pass" % (passed, len(results)))
    if unreached:
        print("landing: FAIL, stall cases reached in no run: %s" % ", ".join(unreached))
    if missing:
        print("landing: FAIL, stall cases without a count in some run: %s" % ", ".join(missing))
    if passed != len(results) or unreached or missing:
        print("landing: logs in %s" % out)
        sys.exit(1)


if __name__ == "__main__":
    main()
