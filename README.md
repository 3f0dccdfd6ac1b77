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
GDS of the release run of 56c73b6, drawn by `scripts/gds_picture.py`.
The empty corner is the notch. `doc/layout_placed.png` shows the placed
database of the same run (`scripts/layout_dump.py` and
`scripts/layout_picture.py`): macros in brown, standard cells in blue, and
the notch and placement blockages in grey.

## Status

Release 1.6 is commit 56c73b6 (section Release 1.6). Its sign-off verdict
is **SIGNOFF PASS**: every check of the sign-off command passed or had
nothing to judge. Two targets that the command does not judge stay open
after three attempts each, and one item stands against the command itself.
`signoff/pending` lists all three with their figures and causes:

| Open item | Figure (release run of 56c73b6) | Cause |
|---|---|---|
| Clock trunk layers (own check) | 2,548 and 50 runs off met3 and met4 | met2 drops from leaf-driver pins to the met3 track that the router picks for the wide rule |
| Accuracy | largest error 0.671 against 0.25 | the stored number format at 32 buckets |
| Clock-path slew limit in sign-off (tool) | sign-off holds clock pins to 1.0 ns only | sign-off's slew check does not apply the SDC's clock-path limit of 0.6 ns; the own clock check holds 0.6 ns and passes (0.525 ns at ss) |

The RTL was frozen before layout, and each change to it since then is
recorded in `runs/`, whose records give the cause and result of each pass
(`runs/runs.rst` lists them). The outline is frozen (specification,
section 7.1).

## Targets and results

The routed figures come from the release run of 56c73b6 (its sign-off run
and the own checks of the same database); the others from the targets
named in the last column. SRAM timing rests on the macros' typical Liberty
scaled to ss and ff by the kit's cell ratio, with a 10% derate on top, and
is an estimate.

| Target | Specification | Result | Source |
|---|---|---|---|
| Throughput | 10,000 cycles per tile | 7,278 cycles per tile, worst workload tile 7,442 | `make bench` |
| Worst tile (chain tree) | stated in the specification | 12,572 cycles at 32 buckets | bench run `+test=adversarial` |
| Accuracy of filled pixels | within 0.25 of the exact filter, median 1/16 | missed: max 0.671, largest tile median 0.242 (open) | `model/format_study.txt` |
| Up-pass landing | within 8 cycles of the order-list read | 8 to 8 cycles from the read each node is decided from, 12 of 12 runs pass; 6 cycles from the decision (specification, section 5.3) | `make landing` |
| Cells | about 36,000 planned | 47,757 after synthesis at `BUCKETS` = 32, which the design needs (specification, section 1) | sign-off `size` |
| Outline (frozen) | 3:2 box without the northeast 0.4 W x 0.5 H, 46% | W 3599.5 um, H 2399.04 um (8,635,344 um2), notch from x 2159.7 um, y 1199.52 um | `make check-floorplan`, sign-off `goals` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches | `make coverage` |
| Four-state check after reset | no unknown control output | passed on the RTL and on the final netlist | `make fourstate`, `make fourstate-final` |
| Scan | 8 chains, shift through each | 320 + 7 x 972 to 973 flops; shift passed on the final netlist | `make scan-shift` |
| Routing | no DRC marker, met1 to met4 | router 0 violations; sign-off routing 6 of 6; no antenna violation | sign-off `routing`, `antenna` |
| Setup at ss, routed | 0 ns | +0.117 ns `aged`, +0.362 ns `func`; `shift` +8.17 ns; +2.73 ns `aged` at tt | sign-off `slack` |
| Hold, routed | 0 ns | met in every mode, +0.104 ns at ff | sign-off `slack` |
| Electrical, routed | slew 1.0 ns data, 0.6 ns clock; Liberty capacitance; a buffer at each port | no slew, capacitance or fanout miss in any mode or corner (worst data slew 0.973 ns at ss); every port buffered; sign-off holds clock pins to 1.0 ns only (tool item), and the 0.6 ns clock limit is judged by the own clock check | sign-off `electrical`, `make clock-checks` |
| Clock skew (flip-flops and SRAM pins) | 0.6 ns | 0.578 ns at ss, 0.345 at tt, 0.225 at ff | `make clock-checks` |
| Clock insertion | 3.5 ns | clk_core 3.095 ns, clk_reg 1.397 ns at ss; 1.766 and 0.798 at tt | `make clock-checks` |
| Clock-net transition | 0.6 ns at every corner; 150 ps at clock pins at typical | 0.525 ns at ss, 0.343 at tt, 0.249 at ff; clock pins 135 ps at typical | `make clock-checks`, sign-off `clocks` |
| Port-register skew | 0.5 ns from the mean (with macros) | 0.275 ns (clk_core), 0.079 ns (clk_reg, limit 1.2) | sign-off `clocks` |
| Clock trunk | met3 and met4, double width and spacing | rule on 1,303 of 1,303 and 10 of 10 trunk nets, port stubs included; 2,548 and 50 runs off met3 and met4 (open) | `make clock-checks` |
| Aged derate | 6% on data-path cells | 1.0600 on data cells, 1.0000 on clock cells | `make clock-checks` |
| Equivalence, RTL match, gate-level bench, crossings, structure, placement, grid, macros, power, corners, parasitics, sdc, constrained, exceptions, goals | sign-off | passed in the release run | sign-off checks of those names |
| Static IR drop at ss | 3% per rail | 0.59% (9.4 mV) on VDD, 0.48% on VSS, at 139.5 mW | sign-off `ir`, `power` |
| LVS | every pin and port on its net | passed, 11 of 11 items | sign-off `lvs` |
| DRC | kit deck, no marker | passed, 3 of 3 items | sign-off `drc` |

## Required tools

The sign-off command `signoff` is required; only its verdict SIGNOFF PASS
signs the design off. Its slew check does not apply the SDC's clock-path
limit of 0.6 ns, so that item stands open as a fault of the command in
`signoff/pending`, and the own clock check (`make clock-checks`) stands in
for it. The flow also needs OpenROAD-flow-scripts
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
| `make signoff` | the own checks (clock tree, scan shift, floorplan, four-state on the final netlist, up-pass landing) and the full sign-off run |
| `make landing` | the bench runs with the up-pass landing monitor, from the sources alone |
| `make views` | the hand-off views in `build/views`: GDS, LEF, netlist, SPEF at ss and ff, one SDC per mode, Liberty at ss (aged) and ff (func) |
| `make views-compare` | the LEF against the GDS, and the Liberty models against the routed design |
| `make handoff-figures` | the tables of the integration datasheet and of the results document, in `build/figures` |
| `make sram-corners` | the SRAM views scaled to ss and ff and the union-find hop timed with them |
| `DETOUR_DB=DB openroad -exit scripts/route_detours.tcl` | the nets whose global-route guides run more than twice their pin box and 200 um beyond it |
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
| `doc/` | specification, interface, design review, integration datasheet and results |
| `runs/` | the table of runs, a record of each run that decided something, sign-off's figures (`signoff.csv`) and report excerpts of the latest release runs, and three patches kept with the records that cite them (see below) |

The three patches in `runs/` are the third up-pass landing attempt and the
guide restore after the antenna repair, as they were tried before release
1.5 took both into the design. No build or CI step applies them. With `git
apply` from the repository root,
`runs/2026-12-25-upward-pass-without-read-ahead.patch` and then
`runs/2026-12-26-upward-pass-stall-coverage.patch` apply at commit 30dec70,
and `runs/2026-12-26-antenna-guides.patch` at commit 51b1cf0.

## Release 1.6

Release 1.6 is commit 56c73b6. Its layout was built anew from synthesis by
`make final JOBS=14` in a clean checkout of 7a12a9b with an empty home
folder, and `make signoff JOBS=14` then ran in the same checkout moved to
56c73b6, which changes no RTL, constraint or flow file, so that no stage
ran again (runs/2026-12-26-seventeenth-pass.rst, runs/signoff.csv and the
report excerpts in runs/2026-12-26-release-1.6-excerpts.txt). Its sign-off
verdict is SIGNOFF PASS, and `signoff run --release` on the same build also
ended in SIGNOFF PASS (29 checks, the record of sign-off's figures among
them). The hand-off views of `make views`, their
comparisons (`make views-compare`) and the figures of the integration
datasheet and the results document come from the build of that run. Later
commits change run records, documents, the open-item list, the layout
pictures, the README and the head comment of `flow/route_overflow.tcl`,
which is an input of the global-route stage, so a build of a later commit
reruns global routing and the stages after it.

Release 1.5 was commit a5dd302 (runs/2026-12-26-sixteenth-pass.rst),
release 1.4 commit 91fab07 (runs/2026-12-25-thirteenth-pass.rst),
release 1.3 commit 7143371 (runs/2026-12-25-twelfth-pass.rst),
release 1.2 commit 61e4876 (runs/2026-12-25-eleventh-pass.rst),
release 1.1 commit 3ab88d6 (runs/2026-12-24-ninth-pass.rst), and
release 1.0 commit a10a1a2 (runs/2026-12-24-eighth-pass.rst).
