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
GDS of the fifth pass (commit 8e36904), drawn by `scripts/gds_picture.py`.
The empty corner is the notch.

## Status

The design is **not signed off**. The RTL is frozen (specification, section
7.1), and `make signoff` runs from a clean checkout through synthesis, scan,
the clock tree, routing with antenna repair and an ECO round, GDS, the own
checks and the sign-off command.

The fifth pass, `make signoff` in a new clone of commit 8e36904, gave
SIGNOFF FAIL, on misses that were listed and on three pending rows that no
longer failed. With the pending list brought to its results (commit
c631007), `make signoff` in the same clone, whose flow stages were all up to
date, gave SIGNOFF OPEN: every check that fails is on the pending list.
Setup is met in every mode and corner (+0.040 ns in `aged` at ss), and
routing, LVS, DRC, parasitics, antennas, IR drop and the RTL match pass.
What fails stands in `signoff/pending` with its figure and cause: hold and
removal in `shift` on the crossing into the core half of the register port,
slew and capacitance on SRAM inputs and on buffers of the ECO round, one
port register's clock skew, and the mutation score. The own checks miss the
clock skew and insertion targets at ss, the trunk layers, and the
four-state check on the final netlist (one scan output). The runs are
recorded in `runs/`, the last two in the record of the fourth pass.

## Targets and results

The routed figures come from the fifth pass at commit 8e36904 (sign-off
run of the pending list of c631007, and the own checks of the same run);
the others from the targets named in the last column. SRAM timing rests on
the macros' typical-corner Liberty with a 10% derate and is an estimate.

| Target | Specification | Result | Source |
|---|---|---|---|
| Throughput | 10,000 cycles per tile | 7,277 cycles per tile, worst workload tile 7,438 | `make bench` |
| Worst tile (chain tree) | stated in the specification | 13,597 cycles at 64 buckets | bench run `+test=adversarial` |
| Accuracy of filled pixels | within 0.25 of the exact filter, median 1/16 | missed: max 0.671, workload median 0.119 | `model/format_study.txt`, open |
| Cells | about 36,000 | 47,084 after synthesis at `BUCKETS` = 32 (58,443 at 64) | sign-off `size` |
| Outline (frozen) | 3:2 box without the northeast 0.4 W x 0.5 H, 46% | W 3599.5 um, H 2399.04 um, notch from x 2159.7 um, y 1199.52 um; 46.1% planned | `make check-floorplan` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 17 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches | `make coverage` |
| Four-state check after reset | no unknown control output | passed on the RTL and the synthesized netlist | `make fourstate` |
| Four-state check, final netlist | no unknown control output | failed: `scan_out[2]` unknown from 5 cycles after reset (open) | `make fourstate-final` |
| Scan | 8 chains, shift through each | 320 + 7 x 977 or 978 flops; shift passed on the final netlist | `make scan-shift` |
| Up-pass landing | within 8 cycles | 9 cycles to the memory write (open) | aggregation engine simulation |
| Routing | no DRC marker, met1 to met4 | router 0 violations; sign-off routing 6 of 6, antenna 2 of 2 | sign-off `routing`, `antenna` |
| Setup at ss, routed | 0 ns | +0.351 ns `func`, +0.040 ns `aged`; `shift` met | sign-off `slack` |
| Hold, routed | 0 ns | met in `func` and `aged` (+0.077 ns at ff); -0.297 ns at ss, -0.304 at tt, -0.236 at ff in `shift` (open) | sign-off `slack` |
| Removal, routed | 0 ns | -0.099 ns at ss in `shift` (open) | sign-off `slack` |
| Electrical, routed | slew 1.0 ns data, 0.6 ns clock; Liberty capacitance | slew up to 4.50 ns at ss on SRAM inputs (55 pins), capacitance up to 203 fF on ECO buffers (16 pins) (open) | sign-off `electrical` |
| Clock skew (flip-flops and SRAM pins) | 0.6 ns | 1.136 ns at ss, 0.644 at tt (open), 0.436 at ff | `make clock-checks` |
| Clock insertion | 3.5 ns | clk_core 4.369 ns, clk_reg 3.908 ns at ss (open); 2.518 and 2.174 at tt | `make clock-checks` |
| Clock-net transition | 0.6 ns at every corner; 150 ps at clock pins at typical | 0.536 ns at ss, 0.376 at tt, 0.320 at ff; clock pins 135 ps at typical | `make clock-checks`, sign-off `clocks` |
| Port-register skew | 0.5 ns from the mean (with macros) | 0.777 ns at ss, 1 of 147 over (open) | sign-off `clocks` |
| Clock trunk | met3 and met4, double width and spacing | rule on 1,052 of 1,053 and 19 of 20 trunk nets (the port stubs keep the default rule); 1,638 runs off met3 and met4 (open) | `make clock-checks` |
| Aged derate | 6% on data-path cells | 1.0600 on data cells, 1.0000 on clock cells | `make clock-checks` |
| Equivalence, RTL match, gate-level bench, crossings, structure, placement, grid, routing, macros, power, corners, parasitics, sdc, constrained, exceptions | sign-off | passed | sign-off checks of those names |
| Static IR drop at ss | 3% per rail | 0.60% (9.5 mV), at 141.0 mW of which 101.6 mW in the SRAMs (their Liberty power and the stated 6 mW each) | sign-off `ir`, `power` |
| LVS | every pin and port on its net | passed, 11 of 11 items | sign-off `lvs` |
| DRC | kit deck, no marker | passed, 3 of 3 items | sign-off `drc` |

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, in `build/flow`; `route` holds the detailed route, the antenna rounds and one ECO round in one session |
| `make early`, `make check-floorplan` | checks of the placed database |
| `make signoff` | the own checks of the final layout (clock tree, scan shift, floorplan, four-state) and the full sign-off run |
| `make views` | the hand-off views: GDS, LEF, Liberty at ss and ff, netlist, SPEF and SDC in `build/views` |
| `make sram-corners` | the SRAM views scaled to ss and ff and the union-find hop timed with them |
| `python3 scripts/report_excerpts.py FILE` | after `make signoff`, short excerpts of its reports (check items, DRC and LVS, worst paths, congestion) for `runs/` |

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
