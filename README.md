# Sawatch-DPU

Sawatch-DPU is the tree-filter disparity refinement block of a robot stereo
vision processor. It takes 32x32 tiles of a disparity map from the stereo
matcher, builds the minimum spanning tree of each tile from its colour
differences, aggregates the valid disparities over that tree in an upward
and a downward pass, and fills every invalid pixel with the weighted
average. It is one flat block, `sawatch_dpu`, in SystemVerilog, taken to a
sky130hd layout at 80 MHz with ten SRAM macros on an L-shaped outline, under
the long-life grade (ss, 1.60 V, 100 C, 6% aging derate).

![Routed design](doc/layout_routed.png)

The picture shows the metal of the routed design (met1 to met5) from the
GDS of commit f6c0eaa, drawn by `scripts/gds_picture.py`. The empty corner is
the notch.

## Status

The design is **not signed off**. The RTL is frozen (specification, section
7.1) and the flow runs from synthesis to GDS with scan, the clock tree,
routing and antenna repair. The first sign-off run on the routed design is
recorded below; what fails stands in `signoff/pending` with its figure.

A second pass with fixes for most of those misses (placement blockages,
shift-aware clocking, SRAM pin buffers, the synthesis mapping of arrays and
clock leaf balancing) reached detailed route at commit 673dee1, and stopped
in the stock antenna step after it (GRT-0183, an OpenROAD heap underflow).
A third pass, `make signoff` in a new clone of commit a8910ef with that
step as a stage of its own, routed the design (global route +0.02 ns setup
with the flow SDC, hold margin met) and left one net over the antenna
ratio. Its final report stopped: the router had left the clk_reg port
stub, which carried the clock trunk rule from a narrow pin, open. The
port nets now keep the default rule (commit d75bf55); that pass has not
been run. Both passes are recorded in `runs/`. No figure in the table
below comes from them.

## Targets and results

The routed figures come from the first full pass at commit f6c0eaa (sign-off
run in groups with `--only`, and the own checks); the others from the
targets named in the last column. SRAM timing rests on the macros'
typical-corner Liberty with a 10% derate and is an estimate.

| Target | Specification | Result | Source |
|---|---|---|---|
| Throughput | 10,000 cycles per tile | 7,277 cycles per tile, worst workload tile 7,438 | `make bench` |
| Worst tile (chain tree) | stated in the specification | 13,597 cycles at 64 buckets | bench run `+test=adversarial` |
| Accuracy of filled pixels | within 0.25 of the exact filter, median 1/16 | missed: max 0.671, workload median 0.119 | `model/format_study.txt`, open |
| Cells | about 36,000 | 46,708 at `BUCKETS` = 32 (58,443 at 64) | first synthesis |
| Outline (frozen) | 3:2 box without the northeast 0.4 W x 0.5 H, 46% | W 3599.5 um, H 2399.04 um, notch from x 2159.7 um, y 1199.52 um; 46.1% planned | `make check-floorplan` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 17 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches | `make coverage` |
| Four-state check after reset | no unknown control output | passed on RTL and synthesized netlist | `make fourstate` |
| Scan | 8 chains, shift through each | 320 + 7 x 979 or 980 flops; shift passed on the final netlist | `make check-final`, `make scan-shift` |
| Up-pass landing | within 8 cycles | 9 cycles to the memory write (open) | aggregation engine simulation |
| Four-state check, final netlist | no unknown control output | passed, 1,024 pixels equal to the model | `make fourstate-final` |
| Routing | no DRC marker, met1 to met4 | router: 0 violations after detailed routing; antenna: 2 nets over (open) | flow log, sign-off `antenna` |
| Setup at ss, routed | 0 ns | -2.43 ns `func`, -3.13 ns `aged` (open) | sign-off `slack` |
| Hold, routed | 0 ns | met in `func` and `aged` at ss, tt and ff; -2.16 ns in `shift` (open) | sign-off `slack` |
| Electrical, routed | slew 1.0 ns data, 0.6 ns clock; Liberty capacitance | `test_mode` net unbuffered, SRAM `dout1` over capacitance (open) | sign-off `electrical` |
| Clock skew (flip-flops and SRAM pins) | 0.6 ns | 1.93 ns at ss, 1.09 at tt, 0.74 at ff (open) | `make clock-checks` |
| Clock insertion | 3.5 ns | 4.43 ns at ss (open), 2.55 at tt, 1.76 at ff | `make clock-checks` |
| Clock-net transition | 0.6 ns at every corner; 150 ps at clock pins at typical | 0.59 ns at ss, 0.45 at tt, 0.39 at ff; 51 pins over 150 ps (open) | `make clock-checks`, sign-off `clocks` |
| Port-register skew | 0.5 ns from the mean (with macros) | 1.07 ns at ss, 74 of 147 over (open) | sign-off `clocks` |
| Clock trunk | met3 and met4, double width and spacing | rule on all 247 + 6 trunk nets; 1,015 short jogs on met1 and met2 at pins (open) | `make clock-checks` |
| Aged derate | 6% on data-path cells | 1.0600 on data cells, 1.0000 on clock cells | `make clock-checks` |
| Equivalence, gate-level bench, crossings, structure, placement, grid, routing, macros, power, corners, parasitics, sdc, constrained, exceptions | sign-off | passed | sign-off checks of those names |
| Static IR drop at ss | 3% per rail | 0.60% (9.7 mV), at 139.6 mW of which 101.7 mW in the SRAMs (their Liberty power and the stated 6 mW each) | sign-off `ir`, `power` |
| LVS | every pin and port on its net | passed, 11 of 11 items | sign-off `lvs` |
| DRC | kit deck, no marker | passed, 3 of 3 items (run to the end after the pass, on its GDS) | sign-off `drc` |
| Match with the RTL | sign-off | 2 outputs and 1,066 register next states differ over random runs (open) | sign-off `rtl` |

## Required tools

The sign-off command `signoff` is required; only its verdict SIGNOFF PASS
signs the design off. The flow also needs OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`) and
the sky130A kit with its SRAM macros (`$PDK_ROOT`).

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's unit tests, the sign-off command's lock, design, bench,
coverage and mutation checks, the four-state check of the RTL, the flow
through placement, the early sign-off check on the placed database, and the
floorplan check. Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make mutants`, `make coverage` | sign-off function checks, each in its own folder under `build/signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, in `build/flow` |
| `make early`, `make check-floorplan` | checks of the placed database |
| `make signoff` | the own checks of the final layout (clock tree, scan shift, floorplan, four-state) and the full sign-off run |
| `make views` | the hand-off views: GDS, LEF, Liberty at ss and ff, netlist, SPEF and SDC in `build/views` |
| `make sram-corners` | the SRAM views scaled to ss and ff and the union-find hop timed with them |

`build/` may be a link to a cache folder. A stage reruns when one of its
inputs changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and quiet simulation models of the SRAM macros |
| `model/` | the bit-exact reference model, its format and cycle studies |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | one SDC per mode (`func`, `aged`, `shift`) |
| `flow/` | flow settings and hook scripts: outline, floorplan, macros, pins, power grid, scan, clock tree, routing |
| `scripts/` | own checks (floorplan, clock tree, scan shift, four-state), supply feed points and layout pictures |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |
