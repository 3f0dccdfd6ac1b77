#!/usr/bin/env python3
# ==============================================================================
# sram_corners.py              SRAM path timing, typical and scaled views
# ==============================================================================
# Run from the project root after the flow has made its SRAM views:
#   python3 flow/sram_corners.py OUT_FOLDER --database DB.odb

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from sram_views import CORNERS, MACROS, TYPICAL_VIEW

ROOT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Hop and SRAM path timing
# ------------------------------------------------------------------------------
# The session reads the aged SDC at the slow corner, so the SRAMs keep its 10%
# derate with either view.
TIMING_TCL = r"""
read_db {database}
read_liberty {cell_library}
foreach library {{{sram_libraries}}} {{
  read_liberty $library
}}

set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set tree_built [expr {{[llength [$clock_net getITerms]] <= 32}}]
if {{$tree_built}} {{
  set ::clock_tree_built 1
}}
read_sdc constraints/aged.sdc
if {{$tree_built}} {{
  set_propagated_clock [all_clocks]
}}

set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

proc worst {{name args}} {{
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 {{*}}$args]
  if {{![llength $ends]}} {{
    puts "RESULT $name none"
    return
  }}
  set failing 0
  set least ""
  foreach end $ends {{
    set slack [sta::time_sta_ui [$end slack]]
    if {{$slack < 0}} {{
      incr failing
    }}
    if {{$least eq "" || $slack < $least}} {{
      set least $slack
      set endpoint [get_full_name [$end pin]]
    }}
  }}
  puts [format "RESULT %s %.3f %d %d %s" $name $least $failing [llength $ends] $endpoint]
}}

puts "CLOCKS [expr {{$tree_built ? "propagated" : "ideal"}}]"
set parents [get_cells u_parents/u_macro]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set flop_inputs {{}}
foreach pin [all_registers -edge_triggered -data_pins] {{
  if {{![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]}} {{
    lappend flop_inputs $pin
  }}
}}

# Each find reads and follows on its own port, so each port has a hop.
set hop_start [get_pins {{u_parents/u_macro/dout0[*] u_parents/u_macro/dout1[*]}}]
worst hop_port0 -from $parents -through [get_pins u_parents/u_macro/dout0[*]] -to [get_pins u_parents/u_macro/addr0[*]]
worst hop_port1 -from $parents -through [get_pins u_parents/u_macro/dout1[*]] -to [get_pins u_parents/u_macro/addr1[*]]
worst hop_cross -from $parents -through [get_pins u_parents/u_macro/dout0[*]] -to [get_pins u_parents/u_macro/addr1[*]]
worst sram_to_sram -from $srams -to $sram_inputs
worst sram_to_flop -from $srams -to $flop_inputs
report_checks -path_delay max -from $parents -through $hop_start -to [get_pins -of_objects $parents -filter "direction == input"] \
  -format full_clock_expanded -fields {{input_pins slew}} -digits 3 > {report}
"""


def time_paths(database, libraries, cell_library, work, label):
    script = work / f"timing_{label}.tcl"
    report = work / f"hop_{label}.rpt"
    script.write_text(TIMING_TCL.format(
        database=database, cell_library=cell_library, report=report,
        sram_libraries=" ".join(str(library) for library in libraries)))
    log = work / f"timing_{label}.log"
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
                              cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    results = {}
    clocks = "unknown"
    for line in log.read_text().splitlines():
        if line.startswith("RESULT"):
            fields = line.split()
            results[fields[1]] = fields[2:]
        elif line.startswith("CLOCKS"):
            clocks = line.split()[1]
    if code != 0 or len(results) != 5:
        raise SystemExit(f"timing with the {label} views failed, see {log}")
    return results, clocks


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "flow" / "sram_views")
    parser.add_argument("--database", type=Path, required=True)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    views = args.views.resolve()

    database = args.database.resolve()
    slow = next(iter(CORNERS))
    cell_library = Path(os.environ["PDK_ROOT"]) / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{slow}.lib"
    typical_libraries = [views / f"{macro}_{TYPICAL_VIEW}.lib" for macro in MACROS]
    scaled_libraries = [views / f"{macro}_{CORNERS[slow][0]}.lib" for macro in MACROS]
    for library in typical_libraries + scaled_libraries:
        if not library.exists():
            raise SystemExit(f"{library} is missing: run the flow's views step first")
    with ThreadPoolExecutor(max_workers=2) as pool:
        before = pool.submit(time_paths, database, typical_libraries, cell_library, out, "typical")
        after = pool.submit(time_paths, database, scaled_libraries, cell_library, out, "scaled")
        (before, clocks), (after, _) = before.result(), after.result()

    print(f"{database.name}, aged mode at {slow}, {clocks} clocks, placement parasitics, 10% SRAM derate")
    print(f"{'paths':14s} {'typical':>10s} {'scaled':>10s}   failing endpoints   worst endpoint (scaled)")
    for name in ("hop_port0", "hop_port1", "hop_cross", "sram_to_sram", "sram_to_flop"):
        if before[name][0] == "none" or after[name][0] == "none":
            print(f"{name:14s} no path found")
            continue
        print(f"{name:14s} {float(before[name][0]):7.3f} ns {float(after[name][0]):7.3f} ns"
              f"   {before[name][1]:>4s} -> {after[name][1]:>4s} of {after[name][2]:>4s}   {after[name][3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
