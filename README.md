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
GDS of the sixth pass (commit 8428c5d), drawn by `scripts/gds_picture.py`.
The empty corner is the notch.

## Status

The design is **not signed off**, and release 1.0 is not made. The RTL is
frozen with the changes recorded after the freeze (specification, section
5.3 and 9.1), and the outline is frozen (section 7.1).

The sixth pass built the clock tree from planned taps, timed the SRAMs with
views scaled to ss and ff, bounded the clock crossings in shift as in the
functional modes, and kept delay cells and x1 buffers out of setup repair
(runs/2026-12-24-sixth-pass.rst). Its ECO round did not converge in detailed
route and was stopped, so the routed design from before the round stands.
All of that round's routing violations lay in the line buffer of `u_ingest`,
which the clock tree's gate copies, delay stages and hold buffers fill to
95% of its area; the setup and slew misses lie on nets the router took round
that region (runs/2026-12-24-seventh-pass.rst). The round's route is now
bounded to 8 iterations and undone on any violation left. Four trials to
make room there (spreading after the gates are cloned, placement padding,
a partial blockage, a scan order by clock net) are recorded; none is in
the flow.
Its sign-off run (commit 8428c5d, in the pass's clone) gave SIGNOFF OPEN:
every check that fails is on the pending list. Routing, LVS, DRC,
parasitics, antennas, IR drop, the RTL match, gate-level simulation, hold in
every mode and shift setup pass. What fails stands in `signoff/pending` with
its figure and cause: setup at ss (-1.395 ns in `aged`, -0.722 ns in `func`)
and slew and capacitance, mostly on nets that the router took around the
clock cells of the hub, with the port-0 union-find hop 0.156 ns short in
`aged` with the scaled SRAM views, the clock-pin slew at typical on 4 pins, and the mutation score.
The own checks miss the clock skew at ss (0.743 ns), the trunk rule on the
two port stubs and the trunk layers, the up-pass landing counted from the
order-list read, and the accuracy target.

## Targets and results

The routed figures come from the sixth pass (sign-off run of 8428c5d and the
own checks of the same database); the others from the targets named in the
last column. SRAM timing rests on the macros' typical Liberty scaled to ss
and ff by the kit's cell ratio, with a 10% derate on top, and is an
estimate.

| Target | Specification | Result | Source |
|---|---|---|---|
| Throughput | 10,000 cycles per tile | 7,277 cycles per tile, worst workload tile 7,439 | `make bench` |
| Worst tile (chain tree) | stated in the specification | 13,597 cycles at 64 buckets | bench run `+test=adversarial` |
| Accuracy of filled pixels | within 0.25 of the exact filter, median 1/16 | missed: max 0.671, largest tile median 0.242 (open) | `model/format_study.txt` |
| Up-pass landing | within 8 cycles of the order-list read | 11 to 46 cycles, 0 of 12 runs pass (open); 8 cycles from the queue for the last child of a group | `make landing` |
| Cells | about 36,000 planned | 47,690 after synthesis at `BUCKETS` = 32, which the design needs (specification, section 1) | sign-off `size` |
| Outline (frozen) | 3:2 box without the northeast 0.4 W x 0.5 H, 46% | W 3599.5 um, H 2399.04 um (8,635,344 um2), notch from x 2159.7 um, y 1199.52 um | `make check-floorplan`, sign-off `goals` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 16 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches | `make coverage` |
| Four-state check after reset | no unknown control output | passed on the RTL and on the final netlist | `make fourstate`, `make fourstate-final` |
| Scan | 8 chains, shift through each | 320 + 7 x 974 flops; shift passed on the final netlist | `make scan-shift` |
| Routing | no DRC marker, met1 to met4 | router 0 violations; sign-off routing 6 of 6, antenna 1 of 1 | sign-off `routing`, `antenna` |
| Setup at ss, routed | 0 ns | -1.395 ns `aged` (5 endpoints), -0.722 ns `func` (1) (open); `shift` +7.99 ns; +2.66 ns `aged` at tt | sign-off `slack` |
| Hold, routed | 0 ns | met in every mode, +0.069 ns at ff | sign-off `slack` |
| Electrical, routed | slew 1.0 ns data, 0.6 ns clock; Liberty capacitance | slew over on 460 pins at ss (worst 4.38 ns), capacitance over on 11 (worst 131 fF on a `weights_1` read-data pin) (open) | sign-off `electrical` |
| Clock skew (flip-flops and SRAM pins) | 0.6 ns | 0.743 ns at ss (open), 0.398 at tt, 0.265 at ff | `make clock-checks` |
| Clock insertion | 3.5 ns | clk_core 3.300 ns, clk_reg 1.261 ns at ss; 1.870 and 0.734 at tt | `make clock-checks` |
| Clock-net transition | 0.6 ns at every corner; 150 ps at clock pins at typical | 0.536 ns at ss, 0.361 at tt, 0.284 at ff; clock pins 233 ps at typical on 4 of 7,138 (open) | `make clock-checks`, sign-off `clocks` |
| Port-register skew | 0.5 ns from the mean (with macros) | 0.324 ns | sign-off `clocks` |
| Clock trunk | met3 and met4, double width and spacing | rule on 1,050 of 1,051 and 5 of 6 trunk nets (the port stubs keep the default rule); 2,802 and 42 runs off met3 and met4 (open) | `make clock-checks` |
| Aged derate | 6% on data-path cells | 1.0600 on data cells, 1.0000 on clock cells | `make clock-checks` |
| Equivalence, RTL match, gate-level bench, crossings, structure, placement, grid, macros, power, corners, parasitics, sdc, constrained, exceptions | sign-off | passed | sign-off checks of those names |
| Static IR drop at ss | 3% per rail | 0.59% (9.4 mV), at 138.3 mW of which 101.6 mW in the SRAMs | sign-off `ir`, `power` |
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
| `make signoff` | the own checks (clock tree, scan shift, floorplan, four-state on the final netlist, up-pass landing) and the full sign-off run |
| `make landing` | the bench runs with the up-pass landing monitor, from the sources alone |
| `make views` | the hand-off views in `build/views`: GDS, LEF, netlist, SPEF at ss and ff, one SDC per mode, Liberty at ss (aged) and ff (func) |
| `make views-compare` | the LEF against the GDS, and the Liberty models against the routed design |
| `make handoff-figures` | the tables of the integration datasheet and of the results document, in `build/figures` |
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
| `doc/` | specification, interface, design review, integration datasheet and results |
| `runs/` | the table of runs and a record of each run that decided something |

## Release 1.0

Release 1.0 is not made. It needs one `make signoff` from a clean checkout
of the release commit, and the sixth pass was advanced by `git pull` while
it ran and had its ECO round stopped (runs/2026-12-24-sixth-pass.rst). A
clean run of 545ac2b was started and stopped in detailed route, because it
could not end within the session. A second clean run, of 2bea158 with `make
signoff JOBS=14`, repeated the sixth pass through global route and five
detailed-route iterations and was stopped for the same reason
(runs/2026-12-24-seventh-pass.rst). The hand-off views of `make views`,
their checks and the documents for integration (Integration datasheet,
Results) carry the sixth pass's figures, and the block is not signed off.
