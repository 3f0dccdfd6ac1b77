#!/usr/bin/env python3
# ==============================================================================
# model_compare.py             Timing models against the routed design
# ==============================================================================
# Run from the project root after scripts/handoff_views.py:
#   python3 scripts/model_compare.py VIEWS [--liberty CORNER=FILE]

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "sawatch_dpu"
MODELS = {"ss": ("aged", "late"), "ff": ("func", "early")}
TOLERANCE = {"setup": 0.002, "hold": 0.002, "late": 0.010, "early": 0.010}

SHOWN = ["in_valid", "in_last", "in_data[0]", "in_data[31]", "in_ready",
         "out_ready", "out_valid", "out_last", "out_data[0]", "out_data[15]",
         "reg_req", "reg_we", "reg_addr[0]", "reg_wdata[0]", "reg_ack", "reg_rdata[0]", "reg_rdata[31]"]

SESSION = """
read_liberty {liberty}
read_verilog {wrapper}
link_design top
{clocks}
set_propagated_clock [all_clocks]
{loads}
source {root}/scripts/port_timing.tcl
set handle [open {out} w]
port_margins {{{arcs}}} $handle model
close $handle
"""


# ------------------------------------------------------------------------------
# Wrapper around the model cell
# ------------------------------------------------------------------------------
def model_ports(liberty):
    text = liberty.read_text()
    widths = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for name, body in re.findall(r'\n    bus\("(\w+)"\) \{\s*bus_type : (\w+);', text):
        direction = re.search(rf'bus\("{name}"\) {{\s*bus_type : \w+;\s*direction : (\w+);', text).group(1)
        ports.append((name, direction, widths[body]))
    for name, direction in re.findall(r'\n    pin\("(\w+)"\) \{\s*direction : (\w+);', text):
        ports.append((name, direction, None))
    return ports


def wrapper(ports):
    names = ", ".join(name for name, _, _ in ports)
    lines = [f"module top ({names});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {DESIGN} u_block ({connections});", "endmodule", ""]
    return "\n".join(lines)


def read_arcs(path, label):
    arcs = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == label:
            arcs[tuple(fields[1:5])] = float(fields[5])
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--liberty", action="append", default=[],
                        help="CORNER=FILE, a model to judge in place of the views' own")
    args = parser.parse_args()
    views = args.views.resolve()
    work = views / "logs"
    chosen = dict(item.split("=", 1) for item in args.liberty)

    failed = False
    for corner, (mode, output_kind) in MODELS.items():
        liberty = Path(chosen.get(corner, views / f"{DESIGN}_{corner}.lib")).resolve()
        measured = work / f"{DESIGN}_{corner}.lib.arcs"
        sdc = views / f"{DESIGN}_{mode}.sdc"
        if not liberty.exists() or not measured.exists() or not sdc.exists():
            print(f"FAIL  {corner}: {liberty.name}, {measured.name} or {sdc.name} is missing")
            failed = True
            continue
        routed = read_arcs(measured, "derated")
        ports = model_ports(liberty)
        directions = {name: direction for name, direction, _ in ports}

        # The model's arcs timed by OpenSTA in a wrapper, with the mode's
        # periods and port loads and propagated clocks. The model's clock
        # tree arcs stand for the block's insertion delay only when the
        # clock is propagated.
        sdc_text = sdc.read_text()
        clocks = "\n".join(line for line in sdc_text.splitlines() if line.startswith("create_clock"))
        loads = "\n".join(line for line in sdc_text.splitlines() if line.startswith("set_load"))
        pairs = sorted({(port, clock) for port, clock, _, _ in routed})
        arcs = " ".join(f"{{{port} {clock} {directions[port.split('[')[0]]}}}" for port, clock in pairs)
        wrapper_file = work / f"compare_{corner}_top.v"
        wrapper_file.write_text(wrapper(ports))
        timed = {}
        raw = work / f"{DESIGN}_{corner}.lib.raw"
        for name, model_file in (("model", liberty), ("raw", raw)):
            if name == "raw" and not raw.exists():
                continue
            out = work / f"compare_{corner}_{name}.arcs"
            script = work / f"compare_{corner}_{name}.tcl"
            script.write_text(SESSION.format(liberty=model_file, wrapper=wrapper_file, clocks=clocks, loads=loads,
                                             root=ROOT, out=out, arcs=arcs))
            log = work / f"compare_{corner}_{name}.log"
            with open(log, "w") as handle:
                code = subprocess.run(["sta", "-no_splash", "-exit", str(script)], stdout=handle,
                                      stderr=subprocess.STDOUT).returncode
            if code != 0 or not out.exists():
                print(f"FAIL  {corner}: the session of {model_file.name} stopped (code {code}), see {log}")
                failed = True
                continue
            timed[name] = read_arcs(out, "model")
        if "model" not in timed:
            continue

        # Table
        print(f"{liberty.name}: {mode} mode at {corner}, each model timed in OpenSTA against the routed design "
              f"with the mode's derates (ns)")
        print(f"  {'Port':14s} {'Clock':9s} {'Arc':6s} {'Edge':5s} {'Routed':>8s} {'Model':>8s} {'Diff':>7s} "
              f"{'Unmoved':>8s} {'Diff':>7s}")
        kinds = ("setup", "hold", output_kind)
        worst = {kind: (0.0, "every arc") for kind in kinds}
        unmoved_worst = {kind: (0.0, "every arc") for kind in kinds}
        missing = []
        for key, value in sorted(routed.items()):
            port, clock, kind, edge = key
            if kind not in kinds:
                continue
            model_key = (port, clock, kind if kind in ("setup", "hold") else "late", edge)
            found = timed["model"].get(model_key)
            if found is None:
                missing.append(f"{port} {kind} {edge} to {clock}")
                continue
            difference = found - value
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, f"{port} {edge}")
            unmoved = timed.get("raw", {}).get(model_key)
            if unmoved is not None and abs(unmoved - value) > abs(unmoved_worst[kind][0]):
                unmoved_worst[kind] = (unmoved - value, f"{port} {edge}")
            if port in SHOWN:
                tail = "" if unmoved is None else f" {unmoved:8.3f} {unmoved - value:7.3f}"
                print(f"  {port:14s} {clock:9s} {kind:6s} {edge:5s} {value:8.3f} {found:8.3f} {difference:7.3f}{tail}")
        for kind in kinds:
            difference, where = worst[kind]
            passed = abs(difference) <= TOLERANCE[kind]
            failed |= not passed
            print(f"{'PASS' if passed else 'FAIL'}  {corner} {kind:6s} largest difference {difference * 1000:8.2f} ps "
                  f"at {where}, limit {TOLERANCE[kind] * 1000:.0f} ps")
        for kind in kinds:
            if "raw" in timed:
                difference, where = unmoved_worst[kind]
                print(f"NOTE  {corner} {kind:6s} write_timing_model alone differs by up to {difference * 1000:8.2f} ps "
                      f"at {where}")
        if missing:
            failed = True
            print(f"FAIL  {corner}: {len(missing)} routed arcs have no model arc, first {missing[0]}")
        print()

    print(f"MODEL COMPARISON {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
