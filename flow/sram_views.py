#!/usr/bin/env python3
# ==============================================================================
# sram_views.py                Run-time SRAM views for the flow
# ==============================================================================

import argparse
import math
import os
import re
from pathlib import Path

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]
TYPICAL_VIEW = "TT_1p8V_25C"

# The kit's LEF states no gate area, so the antenna checker would pass any
# net into the macro. 0.06 um2 stands for the input gate behind each pin.
GATE_AREA = "0.06"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The kit has a typical SRAM view only. The slow and fast views are estimates,
# the typical tables scaled by the standard cells' own corner ratio.
TYPICAL = "tt_025C_1v80"
CORNERS = {
    "ss_100C_1v60": ("SS_1p6V_100C", 1.60, 100),
    "ff_n40C_1v95": ("FF_1p95V_n40C", 1.95, -40),
}
REFERENCE_CELLS = [f"sky130_fd_sc_hd__{name}" for name in
                   ("buf_1", "buf_2", "buf_4", "inv_1", "inv_2", "inv_4", "nand2_1", "nand2_2", "nand2_4")]

DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
SCALED_TABLES = DELAY_TABLES + TRANSITION_TABLES + ("rise_constraint", "fall_constraint")

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


# ------------------------------------------------------------------------------
# Typical view and LEF
# ------------------------------------------------------------------------------
def strip_pin_transition(text):
    # The 0.04 ns limit on address and mask pins is met by no driving cell and
    # stops the resizer at the slow corner; the SDC limits hold these pins.
    kept, removed = [], 0
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed += 1
            continue
        kept.append(line)
    return "".join(kept), removed


def add_gate_area(text):
    pins = 0

    def mark(match):
        nonlocal pins
        pins += 1
        indent = match.group(1)
        return f"{indent}DIRECTION INPUT ;\n{indent}ANTENNAGATEAREA {GATE_AREA} ;"

    text = re.sub(r"^([ \t]*)DIRECTION INPUT ;[ \t]*$", mark, text, flags=re.M)
    return text, pins


# ------------------------------------------------------------------------------
# Standard-cell ratio
# ------------------------------------------------------------------------------
def cell_block(text, name):
    start = text.find(f'cell ("{name}")')
    if start < 0:
        raise SystemExit(f"{name} is not in the library")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise SystemExit(f"{name} has no closing brace")


def tables(block, kinds):
    pattern = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{([^{}]*)\}" % "|".join(kinds))
    found = []
    for match in pattern.finditer(block):
        body = match.group(2)
        axes = [re.search(r"index_%d\s*\(\s*\"([^\"]*)\"" % axis, body) for axis in (1, 2)]
        rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not all(axes) or not rows:
            continue
        first = [float(value) for value in axes[0].group(1).split(",")]
        second = [float(value) for value in axes[1].group(1).split(",")]
        values = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows.group(1))]
        found.append((match.group(1), first, second, values))
    return found


def bracket(axis, value):
    index = max(0, min(len(axis) - 2, next((i - 1 for i, point in enumerate(axis) if point >= value), len(axis) - 2)))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    _, first, second, values = table
    i, u = bracket(first, slew)
    j, v = bracket(second, load)
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * v
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * v
    return low + (high - low) * u


def corner_ratio(corner_text, typical_text, kinds):
    # Geometric mean of corner over typical, at every point of the typical
    # tables, so the two libraries' different index grids do not matter.
    # Points under 10 ps are left out: a slow input edge on a light load gives
    # negative delays there, which carry no ratio.
    logs = []
    for name in REFERENCE_CELLS:
        corner_tables = tables(cell_block(corner_text, name), kinds)
        typical_tables = tables(cell_block(typical_text, name), kinds)
        if len(corner_tables) != len(typical_tables) or not typical_tables:
            raise SystemExit(f"{name}: {len(corner_tables)} tables at the corner, {len(typical_tables)} at typical")
        for corner_table, typical_table in zip(corner_tables, typical_tables):
            _, first, second, values = typical_table
            for i, slew in enumerate(first):
                for j, load in enumerate(second):
                    corner_value = lookup(corner_table, slew, load)
                    if min(corner_value, values[i][j]) >= 0.010:
                        logs.append(math.log(corner_value / values[i][j]))
    return math.exp(sum(logs) / len(logs)), len(logs)


def cell_ratios():
    cell_libraries = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    typical_text = (cell_libraries / f"sky130_fd_sc_hd__{TYPICAL}.lib").read_text()
    ratios = {}
    for corner in CORNERS:
        corner_text = (cell_libraries / f"sky130_fd_sc_hd__{corner}.lib").read_text()
        ratios[corner], points = corner_ratio(corner_text, typical_text, DELAY_TABLES)
        print(f"{corner} / {TYPICAL}: cell delay ratio {ratios[corner]:.4f} over {points} table points")
    return ratios


# ------------------------------------------------------------------------------
# Scaled views
# ------------------------------------------------------------------------------
def scale_view(text, factor):
    scaled = 0

    def scale_values(match):
        nonlocal scaled
        scaled += 1
        return NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.4f}", match.group(0))

    def scale_table(match):
        return re.sub(r"values\s*\(.*?\)\s*;", scale_values, match.group(0), flags=re.S)

    pattern = r"\b(%s)\s*\([^)]*\)\s*\{[^{}]*\}" % "|".join(SCALED_TABLES)
    return re.sub(pattern, scale_table, text), scaled


def corner_view(typical, macro, corner, factor):
    suffix, voltage, temperature = CORNERS[corner]
    text, count = scale_view(typical, factor)
    if count == 0:
        raise SystemExit(f"{macro}: no timing table found to scale")
    text = text.replace(f"{macro}_{TYPICAL_VIEW}_lib", f"{macro}_{suffix}_lib", 1)

    # Operating point of the corner, so that power and the library checks
    # read the corner's supply
    text = re.sub(r"(\bvoltage\s*:\s*)1\.8\s*;", rf"\g<1>{voltage};", text, count=1)
    text = re.sub(r"(\btemperature\s*:\s*)25\s*;", rf"\g<1>{temperature};", text, count=1)
    text = re.sub(r"(\bnom_voltage\s*:\s*)1\.8\s*;", rf"\g<1>{voltage};", text, count=1)
    text = re.sub(r"(\bnom_temperature\s*:\s*)25\s*;", rf"\g<1>{temperature};", text, count=1)
    text = re.sub(r"(voltage_map\s*\(\s*VCCD1\s*,\s*)1\.8(\s*\))", rf"\g<1>{voltage}\g<2>", text, count=1)

    note = (f"/* Generated by flow/sram_views.py. Estimate: the typical view with every delay, "
            f"transition and constraint table scaled by {factor:.4f}, the {corner} to {TYPICAL} "
            f"delay ratio of the kit's standard cells. */\n")
    return note + text, count


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
    args.out.mkdir(parents=True, exist_ok=True)
    ratios = cell_ratios()

    for macro in MACROS:
        liberty = kit / "lib" / f"{macro}_{TYPICAL_VIEW}.lib"
        typical, removed = strip_pin_transition(liberty.read_text())
        if removed == 0:
            raise SystemExit(f"{liberty}: no 0.04 ns pin limit found")
        (args.out / liberty.name).write_text(typical)

        for corner, (suffix, _, _) in CORNERS.items():
            text, count = corner_view(typical, macro, corner, ratios[corner])
            (args.out / f"{macro}_{suffix}.lib").write_text(text)
            print(f"{macro}_{suffix}.lib: {count} tables scaled by {ratios[corner]:.4f}")

        lef = kit / "lef" / f"{macro}.lef"
        text, pins = add_gate_area(lef.read_text())
        if pins == 0:
            raise SystemExit(f"{lef}: no input pin found")
        (args.out / lef.name).write_text(text)

        print(f"{macro}: {removed} pin limits removed, {pins} input pins given a gate area")


if __name__ == "__main__":
    main()
