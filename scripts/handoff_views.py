#!/usr/bin/env python3
# ==============================================================================
# handoff_views.py             Hand-off views from the final database
# ==============================================================================
# Run from the project root: python3 scripts/handoff_views.py RESULTS OUT

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "handoff_views.tcl"
DESIGN = "sawatch_dpu"

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
TYPICAL_VIEW = "TT_1p8V_25C"
SRAM_VIEWS = {"ss": "SS_1p6V_100C", "tt": TYPICAL_VIEW, "ff": "FF_1p95V_n40C"}
CELL_CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
EXTRACTION = {"ss": "max", "ff": "min"}

MODES = ["func", "aged", "shift"]

# The ss model is for end-of-life setup and the ff model for hold.
MODELS = {"ss": "aged", "ff": "func"}
OUTPUT_FIGURE = {"ss": "late", "ff": "early"}
CLOCK_PORTS = ("clk_core", "clk_reg")
MATCH_TOLERANCE = 0.002


def libraries(corner, sram_views):
    # The scaled SRAM view of a corner where the flow made one, else the
    # typical view, which the SDC derates
    cells = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    found = [cells / f"sky130_fd_sc_hd__{CELL_CORNERS[corner]}.lib"]
    for macro in MACROS:
        scaled = sram_views / f"{macro}_{SRAM_VIEWS[corner]}.lib"
        found.append(scaled if scaled.exists() else sram_views / f"{macro}_{TYPICAL_VIEW}.lib")
    return found


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


def run(name, settings, log_folder, command=None):
    environment = dict(os.environ, **{key: str(value) for key, value in settings.items()})
    log = log_folder / f"{name}.log"
    started = time.time()
    command = command or ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", str(SESSION)]
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text().splitlines() if line.startswith(("VIEWS", "[ERROR", "Error"))]
    status = "done" if code == 0 else f"FAILED (code {code}, see {log})"
    print(f"{name:14s} {time.time() - started:5.0f} s  {status}")
    for line in lines:
        print(f"               {line}")
    return code == 0


# ------------------------------------------------------------------------------
# Mode SDC
# ------------------------------------------------------------------------------
# write_sdc names the library of each SRAM view, which differs from corner to
# corner, so the SRAM derates name the cells under any library, once each.
def portable_sdc(path):
    kept, seen = [], set()
    for line in path.read_text().splitlines(keepends=True):
        line = re.sub(r"\{[^{}/]*_lib/(sky130_sram_\w+)\}", r"{*/\1}", line)
        if line.startswith("set_timing_derate"):
            if line in seen:
                continue
            seen.add(line)
        kept.append(line)
    path.write_text("".join(kept))


# write_timing_model adds the clock port's driving cell to every arc, so the
# model sessions read the mode SDC without it. The port delays go too, since
# the arcs are measured against delays of 0.
def model_sdc(source, target):
    kept, dropped = [], 0
    for line in source.read_text().splitlines(keepends=True):
        if line.startswith("set_driving_cell") and any(f"{{{port}}}" in line for port in CLOCK_PORTS):
            dropped += 1
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            continue
        kept.append(line)
    if dropped != len(CLOCK_PORTS):
        raise SystemExit(f"{source}: {dropped} clock driving cells found, {len(CLOCK_PORTS)} expected")
    target.write_text("".join(kept))


# ------------------------------------------------------------------------------
# Derated model
# ------------------------------------------------------------------------------
# Every check arc is moved by its derated figure less its nominal one, both
# measured on the routed design, and must equal the nominal figure first,
# which shows that the measurement and the model agree. An output table is
# moved as a whole so that it gives the derated figure at the load that a
# parent's timing sums, the model pin's capacitance plus the port's SDC
# load. The table's own slope is kept, which on the routed nets is steeper
# than the routed delay.
def interpolate(axis, values, load):
    i = max(0, min(len(axis) - 2, next((k - 1 for k, point in enumerate(axis) if point >= load), len(axis) - 2)))
    return values[i] + (values[i + 1] - values[i]) * (load - axis[i]) / (axis[i + 1] - axis[i])


def sdc_loads(path):
    loads = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    return loads


def read_arcs(path):
    arcs = {}
    for line in path.read_text().splitlines():
        label, port, clock, kind, edge, value = line.split("\t")
        arcs[(label, port, clock, kind, edge)] = float(value)
    return arcs


def derate_model(raw, arcs, loads, target, corner, mode):
    output_kind = OUTPUT_FIGURE[corner]
    lines = raw.read_text().splitlines(keepends=True)
    pin = clock = role = edge = table = axis = None
    capacitance = {}
    moved, worst_mismatch, largest = 0, 0.0, 0.0
    errors = []
    result = []
    for line in lines:
        stripped = line.strip()
        match = re.match(r'(pin|bus)\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
        match = re.match(r"capacitance : ([\d.]+);", stripped)
        if match and pin is not None:
            capacitance[pin] = float(match.group(1))
        match = re.match(r'index_1\("([^"]+)"\)', stripped)
        if match:
            axis = [float(value) for value in match.group(1).split(",")]
        match = re.match(r'related_pin : "(\w+)"', stripped)
        if match:
            clock = match.group(1)
        match = re.match(r"timing_type : (\w+)", stripped)
        if match:
            role = match.group(1)
        match = re.match(r"(\w+)\(", stripped)
        if match and match.group(1) not in ("values", "index_1", "pin", "bus", "timing"):
            table = match.group(1)
            edge = table.replace("_constraint", "").replace("cell_", "")
        if stripped.startswith("values(") and role in ("setup_rising", "hold_rising", "rising_edge") \
                and table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            if role == "rising_edge":
                kind, nominal_kind = output_kind, "late"
            else:
                kind = nominal_kind = role.split("_")[0]
            derated = arcs.get(("derated", pin, clock, kind, edge))
            nominal = arcs.get(("nominal", pin, clock, nominal_kind, edge))
            if derated is None or nominal is None:
                errors.append(f"{pin} {role} {edge} to {clock}: not measured")
            else:
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", stripped)]
                if role == "rising_edge":
                    delta = derated - interpolate(axis, values, capacitance[pin] + loads.get(pin, 0.0))
                else:
                    delta = derated - nominal
                    worst_mismatch = max(worst_mismatch, abs(values[0] - nominal))
                text = ",".join(f"{value + delta:.5f}" for value in values)
                line = line[:line.index("values(")] + f'values("{text}");\n'
                moved += 1
                largest = max(largest, abs(delta))
        result.append(line)
    if worst_mismatch > MATCH_TOLERANCE:
        errors.append(f"a check arc differs from its nominal measurement by {worst_mismatch * 1000:.1f} ps")
    note = (f"/* Generated by scripts/handoff_views.py: write_timing_model at {corner} in the {mode} mode, "
            f"every arc moved to the mode's derates as measured on the routed design "
            f"(outputs at their {output_kind} arrival at the SDC load). */\n")
    target.write_text(note + "".join(result))
    print(f"{'derate ' + corner:14s} {moved} arcs moved, by up to {largest:.3f} ns; "
          f"check arcs within {worst_mismatch * 1000:.2f} ps of the nominal measurement")
    for error in errors[:10]:
        print(f"               FAIL  {error}")
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--sram-views", type=Path, default=ROOT / "build" / "flow" / "sram_views")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    results = args.results.resolve()
    out = args.out.resolve()
    sram_views = args.sram_views.resolve()
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    database = results / "6_final.odb"
    for source in (database, results / "6_final.gds", results / "6_final.v"):
        if not source.exists():
            raise SystemExit(f"{source} does not exist")

    # Layout and netlist
    shutil.copyfile(results / "6_final.gds", out / f"{DESIGN}.gds")
    shutil.copyfile(results / "6_final.v", out / f"{DESIGN}.v")
    print(f"{'gds, netlist':14s} copied from {results}")

    ok = run("lef", {}, logs, ["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts" / "block_lef.py"),
                               str(database), str(out / f"{DESIGN}.lef")])

    # Parasitics
    extraction = " ".join(f"{corner} {EXTRACTION[corner]}" for corner in ("ss", "ff"))
    ok &= run("extract", {"VIEWS_STEP": "extract", "VIEWS_DB": database, "VIEWS_OUT": out,
                          "VIEWS_EXTRACTION": extraction}, logs)
    spef = {corner: out / f"{DESIGN}_{corner}.spef" for corner in ("ss", "ff")}
    if not ok or not all(path.exists() for path in spef.values()):
        raise SystemExit("views: the LEF or the parasitics failed")

    # Mode SDCs, resolved at both corners
    corners = " ".join(f"{corner} {{{tcl_list(libraries(corner, sram_views))}}} {spef[corner]}"
                       for corner in ("ss", "ff"))
    for corner in ("ss", "ff"):
        print(f"{'libraries ' + corner:14s} {', '.join(path.name for path in libraries(corner, sram_views))}")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = pool.map(lambda mode: run(f"sdc_{mode}", {
            "VIEWS_STEP": "sdc", "VIEWS_DB": database, "VIEWS_CORNERS": corners,
            "VIEWS_SDC": f"constraints/{mode}.sdc", "VIEWS_OUT": out / f"{DESIGN}_{mode}.sdc"}, logs), MODES)
        ok &= all(list(done))
    if not ok:
        raise SystemExit("views: a mode SDC failed")
    for mode in MODES:
        portable_sdc(out / f"{DESIGN}_{mode}.sdc")

    # Timing models, one corner a session
    sessions = []
    for corner, mode in MODELS.items():
        sdc = logs / f"model_{corner}_{mode}.sdc"
        model_sdc(out / f"{DESIGN}_{mode}.sdc", sdc)
        sessions.append((f"model_{corner}", {
            "VIEWS_STEP": "model", "VIEWS_DB": database, "VIEWS_SDC": sdc,
            "VIEWS_CORNERS": f"{corner} {{{tcl_list(libraries(corner, sram_views))}}} {spef[corner]}",
            "VIEWS_LIBRARY": f"{DESIGN}_{corner}", "VIEWS_OUT": logs / f"{DESIGN}_{corner}.lib"}))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        ok &= all(list(pool.map(lambda session: run(*session, logs), sessions)))
    for corner, mode in MODELS.items():
        raw = logs / f"{DESIGN}_{corner}.lib.raw"
        measured = logs / f"{DESIGN}_{corner}.lib.arcs"
        if not ok or not raw.exists() or not measured.exists():
            ok = False
            continue
        ok &= derate_model(raw, read_arcs(measured), sdc_loads(out / f"{DESIGN}_{mode}.sdc"),
                           out / f"{DESIGN}_{corner}.lib", corner, mode)

    print("VIEWS PASS" if ok else "VIEWS FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
