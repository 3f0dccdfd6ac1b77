#!/usr/bin/env python3
# ==============================================================================
# handoff_figures.py           Tables of the integration and results documents
# ==============================================================================
# Run from the project root after make views and make clock-checks:
#   python3 scripts/handoff_figures.py RESULTS VIEWS CLOCK_WORK OUT --run "LABEL"

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_views import DESIGN, libraries  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "handoff_figures.tcl"
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "aged"]
PERIODS = {"clk_core": 12.5, "clk_reg": 40.0}
UNCERTAINTY = {"clk_core": 0.4, "clk_reg": 1.2}
INTERFACES = {
    "matcher": ("in_*", "clk_core", "matcher_budget"),
    "writer": ("out_*", "clk_core", "writer_budget"),
    "register": ("reg_*", "clk_reg", "register_budget"),
}


def run(name, settings, work, command=None):
    environment = dict(os.environ, **{key: str(value) for key, value in settings.items()})
    log = work / f"{name}.log"
    started = time.time()
    command = command or ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", str(SESSION)]
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    figures = [line.split("\t")[1:] for line in log.read_text().splitlines() if line.startswith("FIGURE\t")]
    print(f"{name:18s} {time.time() - started:5.0f} s  {'done' if code == 0 else f'FAILED (code {code}, see {log})'}")
    return code == 0, figures


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def signed(value):
    return f"{float(value):+.3f}"


# ------------------------------------------------------------------------------
# Cells per unit from the hierarchical synthesis netlist
# ------------------------------------------------------------------------------
def cells_per_unit(netlist):
    counts = defaultdict(int)
    macros = defaultdict(int)
    unit = None
    for line in open(netlist):
        match = re.match(r"module \\?(\S+)", line)
        if match:
            name = match.group(1)
            path = name.split("$", 1)[1] if "$" in name else name
            parts = path.split(".")
            unit = parts[1] if len(parts) > 1 else "(top level)"
            continue
        match = re.match(r"\s+(sky130_\w+)\s", line)
        if match and unit is not None:
            if match.group(1).startswith("sky130_sram_"):
                macros[unit] += 1
            else:
                counts[unit] += 1
    return counts, macros


# ------------------------------------------------------------------------------
# Clock check results
# ------------------------------------------------------------------------------
def clock_checks(work):
    found = {}
    runs = {}
    for log in sorted(work.glob("func_*.log")):
        for line in log.read_text().splitlines():
            match = re.match(r"(PASS|FAIL)\s+(skew|insertion|transition) (clk_\w+) (\w+)\s+(-?\d+\.\d+)", line)
            if match:
                verdict, figure, clock, corner, value = match.groups()
                found[(figure, clock, corner[:2])] = (float(value), verdict)
            match = re.match(r"(PASS|FAIL)\s+trunk layers (clk_\w+)\s+.*?(\d+) runs elsewhere", line)
            if match:
                runs[match.group(2)] = int(match.group(3))
    missing = [f"{figure} {clock} {corner}" for figure in ("skew", "insertion", "transition")
               for clock in PERIODS for corner in CORNERS if (figure, clock, corner) not in found]
    missing += [f"trunk layers {clock}" for clock in PERIODS if clock not in runs]
    if missing:
        sys.exit(f"handoff_figures: the clock checks in {work} give no figure for " + ", ".join(missing))
    return found, runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=Path)
    parser.add_argument("views", type=Path)
    parser.add_argument("clock_work", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--run", required=True, help="the run that made the figures, as the documents name it")
    parser.add_argument("--sram-views", type=Path, default=ROOT / "build" / "flow" / "sram_views")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    results, views, out = args.results.resolve(), args.views.resolve(), args.out.resolve()
    sram_views = args.sram_views.resolve()
    work = out / "logs"
    work.mkdir(parents=True, exist_ok=True)
    database = results / "6_final.odb"
    spef = {corner: views / f"{DESIGN}_{corner}.spef" for corner in ("ss", "ff")}
    spef["tt"] = work / f"{DESIGN}_tt.spef"
    ok = True

    ok &= run("extract_tt", {"FIGURES_STEP": "extract", "FIGURES_DB": database, "FIGURES_SPEF": spef["tt"]},
              work)[0]
    ok &= run("pins", {}, work, ["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts" / "block_lef.py"),
                                 str(database), str(work / f"{DESIGN}.lef"), str(work / "pins.tsv")])[0]

    sessions = [(f"{mode}_{corner}", {
        "FIGURES_STEP": "timing", "FIGURES_DB": database, "FIGURES_SPEF": spef[corner],
        "FIGURES_SDC": f"constraints/{mode}.sdc",
        "FIGURES_LIBRARIES": " ".join(f"{{{path}}}" for path in libraries(corner, sram_views))})
        for mode in MODES for corner in CORNERS]
    sessions.append(("clock", {
        "FIGURES_STEP": "clock", "FIGURES_DB": database, "FIGURES_SDC": "constraints/func.sdc",
        "FIGURES_LIBRARIES": " ".join(f"{{{path}}}" for path in libraries("ss", sram_views))}))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = dict(zip([name for name, _ in sessions],
                            pool.map(lambda session: run(*session, work), sessions)))
    ok &= all(done for done, _ in finished.values())
    figures = {name: figures for name, (_, figures) in finished.items()}
    sram_note = ", ".join(sorted({path.name for corner in CORNERS for path in libraries(corner, sram_views)[1:]}))

    # --------------------------------------------------------------------------
    # Aging table
    # --------------------------------------------------------------------------
    setup, binding = {}, {}
    for mode in MODES:
        for corner in CORNERS:
            for fields in figures.get(f"{mode}_{corner}", []):
                if fields[0] == "setup":
                    setup[(mode, corner)] = fields[1:]
                elif fields[0] == "binding":
                    binding[(mode, corner)] = fields[1:]
    rows = []
    for corner in CORNERS:
        func = setup.get(("func", corner))
        aged = setup.get(("aged", corner))
        if not func or not aged:
            ok = False
            rows.append([corner, "not run", "", "", ""])
            continue
        rows.append([corner, signed(func[0]), signed(aged[0]), f"{float(func[0]) - float(aged[0]):.3f}",
                     f"{aged[2]} ({float(aged[1]):.3f})"])
    aging = table(["Corner", "func WNS (ns)", "aged WNS (ns)", "Slack lost to aging (ns)",
                   "aged endpoints failing (TNS, ns)"], rows)
    paths = table(["Mode", "Corner", "Startpoint", "Endpoint"],
                  [[mode, corner, binding[(mode, corner)][0], binding[(mode, corner)][1]]
                   for mode in MODES for corner in CORNERS if (mode, corner) in binding])

    # --------------------------------------------------------------------------
    # Port budgets
    # --------------------------------------------------------------------------
    budgets = {}
    for line in (ROOT / "constraints" / "func.sdc").read_text().splitlines():
        match = re.match(r"set (\w+_budget)\s+([\d.]+)", line)
        if match:
            budgets[match.group(1)] = float(match.group(2))
    port_rows = []
    for interface, (pattern, clock, budget_name) in INTERFACES.items():
        external = budgets[budget_name]
        internal = PERIODS[clock] - external - UNCERTAINTY[clock]
        for side in ("input", "output"):
            cells = [f"``{pattern}`` {side}s", f"{external:.2f}", f"{internal:.2f}"]
            for mode in MODES:
                slack = next((fields[4] for fields in figures.get(f"{mode}_ss", [])
                              if fields[:4] == ["port", interface, side, "setup"]), None)
                cells.append("" if slack is None else f"{internal - float(slack):.2f} ({signed(slack)})")
            hold = next((fields[4] for fields in figures.get("func_ff", [])
                         if fields[:4] == ["port", interface, side, "hold"]), None)
            cells.append("" if hold is None else signed(hold))
            port_rows.append(cells)
    ports = table(["Ports", "External (ns)", "Internal (ns)", "Used, func ss (slack)", "Used, aged ss (slack)",
                   "Hold slack, func ff"], port_rows)

    # --------------------------------------------------------------------------
    # Clock trunks
    # --------------------------------------------------------------------------
    stages = defaultdict(lambda: defaultdict(int))
    masters = defaultdict(lambda: defaultdict(lambda: defaultdict(int)))
    sink_depths = defaultdict(lambda: defaultdict(int))
    trunk_rules = defaultdict(dict)
    trunk_wire = defaultdict(dict)
    rules = defaultdict(dict)
    for fields in figures.get("clock", []):
        if fields[0] == "stage":
            clock, depth, kind, count = fields[1], int(fields[2]), fields[3], int(fields[4])
            if kind == "sinks":
                sink_depths[clock][depth] += count
            else:
                stages[clock][depth] += count
                masters[clock][depth][kind.replace("sky130_fd_sc_hd__", "")] += count
        elif fields[0] == "trunk_rule":
            trunk_rules[fields[1]][fields[2]] = int(fields[3])
        elif fields[0] == "trunk_wire":
            trunk_wire[fields[1]][fields[2]] = float(fields[3])
        elif fields[0] == "rule":
            rules[fields[1]][fields[2]] = (fields[3], fields[4])
    checks, runs_off = clock_checks(args.clock_work.resolve())

    # Runs of equal single-cell stages are given as one row
    stage_rows = []
    for clock in sorted(stages):
        depth = max(list(stages[clock]) + list(sink_depths[clock]))
        level = 1
        while level <= depth:
            kinds = masters[clock][level]
            last = level
            while (last + 1 <= depth and dict(masters[clock][last + 1]) == dict(kinds)
                   and not sink_depths[clock].get(last + 1) and not sink_depths[clock].get(level)):
                last += 1
            main = ", ".join(f"{count} {name}" for name, count in
                             sorted(kinds.items(), key=lambda item: -item[1])[:3])
            if len(kinds) > 3:
                main += f", {sum(sorted(kinds.values())[:-3])} other"
            stage_rows.append([clock, str(level) if last == level else f"{level} to {last}",
                               stages[clock].get(level, 0), main, sink_depths[clock].get(level, 0)])
            level = last + 1
    stage_table = table(["Clock", "Stage below the port", "Tree cells a stage", "Cells", "Sinks driven"],
                        stage_rows)

    trunk_rows = []
    for clock in sorted(trunk_rules):
        wire = trunk_wire[clock]
        upper = wire.get("met3", 0.0) + wire.get("met4", 0.0)
        lower = sum(length for layer, length in wire.items() if layer not in ("met3", "met4"))
        total = upper + lower
        rule_text = ", ".join(f"{rule} {count}" for rule, count in sorted(trunk_rules[clock].items()))
        trunk_rows.append([clock, sum(trunk_rules[clock].values()), rule_text,
                           f"{wire.get('met3', 0.0):,.0f}", f"{wire.get('met4', 0.0):,.0f}",
                           f"{lower:,.0f} ({100 * lower / total:.1f}%)" if total else "",
                           runs_off.get(clock, "")])
    trunk_table = table(["Clock", "Trunk nets", "Rule (nets)", "met3 (um)", "met4 (um)", "Other layers (um)",
                         "Runs off met3 and met4"], trunk_rows)
    rule_table = table(["Rule", "Layer", "Width (um)", "Spacing (um)"],
                       [[rule, layer, width, spacing] for rule, layers in sorted(rules.items())
                        for layer, (width, spacing) in sorted(layers.items()) if layer in ("met3", "met4")])

    check_rows = []
    for figure, limit in (("skew", 0.6), ("insertion", 3.5), ("transition", 0.6)):
        for clock in ("clk_core", "clk_reg"):
            cells = [figure, clock, f"{limit:.1f}"]
            for corner in CORNERS:
                value = checks.get((figure, clock, corner))
                cells.append("" if value is None else f"{value[0]:.3f}{'' if value[1] == 'PASS' else ' (over)'}")
            check_rows.append(cells)
    if not checks:
        ok = False
    check_table = table(["Figure", "Clock", "Limit (ns)", "ss (ns)", "tt (ns)", "ff (ns)"], check_rows)

    # --------------------------------------------------------------------------
    # Cells per unit
    # --------------------------------------------------------------------------
    counts, macros = cells_per_unit(results / "1_2_yosys.v")
    total = sum(counts.values())
    groups = defaultdict(lambda: [0, 0, 0])
    for unit, count in counts.items():
        if macros.get(unit):
            name = "SRAM wrappers, ``u_<memory>``"
        elif unit.endswith("_mux"):
            name = "memory port selects, ``u_<memory>_p<n>_mux``"
        elif unit.startswith("u_reset_"):
            name = "reset synchronizers, ``u_reset_*``"
        else:
            name = unit if unit.startswith("(") else f"``{unit}``"
        groups[name][0] += count
        groups[name][1] += macros.get(unit, 0)
        groups[name][2] += 1
    cell_rows = [[name if instances == 1 or not name.startswith(("SRAM", "memory", "reset")) else f"{name} ({instances})",
                  f"{count:,}", f"{100 * count / total:.1f}", sram or ""]
                 for name, (count, sram, instances) in sorted(groups.items(), key=lambda item: -item[1][0])]
    cell_rows.append(["Total", f"{total:,}", "100.0", sum(macros.values())])
    cell_table = table(["Unit", "Standard cells", "Share (%)", "SRAM macros"], cell_rows)

    # --------------------------------------------------------------------------
    # Pins by edge
    # --------------------------------------------------------------------------
    pin_rows = []
    groups = defaultdict(list)
    pins_file = work / "pins.tsv"
    for line in pins_file.read_text().splitlines() if pins_file.exists() else []:
        name, direction, layer, edge, x, y = line.split("\t")
        groups[(edge, re.sub(r"\[\d+\]$", "", name), direction, layer)].append((float(x), float(y)))
    budget_of = {"in": "matcher_budget", "out": "writer_budget", "reg": "register_budget",
                 "scan": "test_budget", "test": "test_budget", "rst": "test_budget"}
    for (edge, name, direction, layer), points in sorted(groups.items(),
                                                           key=lambda item: (item[0][0], min(item[1]))):
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        along = xs if edge in ("south", "north", "notch floor") else ys
        across = ys[0] if along is xs else xs[0]
        axis, other = ("x", "y") if along is xs else ("y", "x")
        position = (f"{axis} {along[0]:.2f}" if len(points) == 1 else f"{axis} {along[0]:.2f} to {along[-1]:.2f}") \
            + f", {other} {across:.2f}"
        label = name if len(points) == 1 else f"{name}[{len(points) - 1}:0]"
        prefix = name.split("_")[0]
        if name in ("scan_en", "test_mode"):
            budget = "static"
        else:
            budget = f"{budgets[budget_of[prefix]]:.2f}" if prefix in budget_of else ""
        pin_rows.append([edge, f"``{label}``", direction, layer, position, budget])
    if not pin_rows:
        ok = False
    pin_table = table(["Edge", "Pin", "Direction", "Layer", "Position (um)", "Budget (ns)"], pin_rows)

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------
    heading = (f".. Generated by scripts/handoff_figures.py from the {args.run}.\n"
               f".. SRAM views: {sram_note}.\n\n")
    files = {"aging.rst": aging + "\n" + paths, "ports.rst": ports, "clock_stages.rst": stage_table,
             "clock_trunk.rst": trunk_table + "\n" + rule_table, "clock_checks.rst": check_table,
             "cells.rst": cell_table, "pins.rst": pin_table}
    for name, text in files.items():
        (out / name).write_text(heading + text)
        print(f"\n----- {name}\n{text}", end="")
    print(f"\nFIGURES {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
