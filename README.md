# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. It is built as one flat hard macro on ASAP7 at 941 ps (1.0625 GHz), with four `fakeram_256x64` SRAMs.

![routed layout of run r06](runs/r06/routed.png)

The picture is the routed layout of run r06, drawn from its GDS by `scripts/gds_png.py`: wires on M3 (green), M4 (ochre), M5 (red), M6 (violet) and M7 (teal) under the outlines of the M8 and M9 power straps. The four SRAMs stand in the two columns at a quarter and three quarters of the width, with the lanes beside them, the context file in the middle, the gate input strip on the west edge and the filters on the east edge.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 | sign-off of r06, a55406e |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles | sign-off of r06, a55406e |
| bit-exact against the model | every output, every cycle | 9 of 9 runs pass on the RTL; the synthesized and final netlists pass (gatesim) | sign-off of r06, a55406e |
| line and branch coverage | 90% each | 100% lines, 100% branches | sign-off of r06, a55406e |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (the other two proved equivalent), 20 of 20 | sign-off of r06, a55406e |
| cells | at most 107,000 planned (1.5 times at synthesis) | 72,305 at synthesis, 75,675 placed | sign-off of r06, a55406e |
| setup and hold, SS, TT and FF, both modes, 5% OCV | no negative slack | setup +15.5 ps (SS), hold +2.7 ps (FF) | sign-off of r06, a55406e |
| clock-pin slew at TT | at most 60 ps | 34.7 ps | sign-off of r06, a55406e |
| slew, capacitance | Liberty's limits | capacitance met; slew missed on one net: 49 pins at SS, worst 369 ps against 320 ps (open, `signoff/pending`) | sign-off of r06, a55406e |
| utilization | 52% | 52.6% with the SRAMs (50.3% at floorplan) | sign-off of r06, a55406e |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um, die 228.96 by 114.48 um | r06 |
| SLVT share | at most 32% of cells | 13.3% of placed cells | `scripts/targets.sh` on r06 |
| context file, placed area | reported | 1,165.9 um2 in 7,567 cells | `scripts/targets.sh` on r06 |
| context file, worst read-port slack | reported | +565.6 ps at SS, extracted | `scripts/targets.sh` on r06 |
| static IR drop per rail | 2.5% | 1.82% VDD, 1.22% VSS, at 55.8 mW (TT, workload) | sign-off of r06, a55406e |
| routing | M1 to M7 for signals, M8 and M9 for power | no net above M7, 0 router markers, no open or short | sign-off of r06, a55406e |
| DRC and LVS | no class beyond a stock block's | DRC: no judged marker on the 56 of 276 windows that the deck ran, nor on 56 more drawn with `--seed 2`; LVS passed (metal traced to cell pins, no device deck for the kit) | sign-off of r06, a55406e |

The design is not signed off. The last whole run (r06, `make signoff` at commit a55406e) ended SIGNOFF OPEN: 26 checks passed and one, `electrical`, failed only on the row listed in `signoff/pending` (slew on one wide net of the gate input unit). The run was made in one clone, whose stages were built once and redone where a later commit changed their inputs, so every stage of the final database matches the scripts of a55406e.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the RTL, frozen; the testbench with nine runs, coverage and mutants; the flow from synthesis to GDS with scan, clock tree, routing and a hold ECO as a scripted stage; the hand-off views (`make views`); the whole `signoff` run in both modes; and the project's own scripts on the final layout (scan flush through all eight chains, four-state reset check, targets, power sources).

Open:

- Slew on one net (`signoff/pending`). A buffer ECO on the routed design needs incremental detailed routing, which did not work in this flow (run r06); the fix is a slew margin in the repair after global route at the next full rebuild.
- The deck runs on a sample of windows; the rest of the die is covered only by the router's own checker and the trace of `lvs`.
- The design is one flat level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit c6f1867 (see the specification, RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (its Python module, in `$PYTHON_EXE`, draws the layout picture), Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It took about 35 minutes on a clean clone of a55406e and runs, in order:

| Step | Command | Fails on |
|---|---|---|
| generated files | `make check-generated` | a sine table, CSD package or vector file that differs from its generator's output |
| function | `signoff run signoff/yaqui_dds.toml --only lock,design,bench,coverage,mutants` | any failed check, coverage under 90% of lines or branches |
| flow to placement | `make place` | a crash, an illegal placement |
| size | `signoff run signoff/yaqui_dds.toml --only size` | a synthesized netlist over 1.5 times the planned cells |
| placement check | `scripts/check_place.sh` | an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an untied supply pin |
| targets | `scripts/targets.sh build/flow/results/placed.odb` | utilization, 2:1 outline or SLVT share out of bounds, or a figure that cannot be measured |
| early sign-off | `make early` | a failed constraint or tap check |
| power sources | `scripts/check_power_sources.sh build/flow/results/floorplan.odb` | feed points in `signoff/yaqui_dds.toml` that differ from the strap ends of the floorplan's grid |
| floorplan check | `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan flops, routing layers |
| four-state reset | `tests/xcheck/run.sh` | an unknown control output after a minimum-length reset |

It ends with a line `N passed, N failed`.

## Sign-off

`make signoff` builds every stage from the checkout to GDS (synthesis, floorplan, placement with scan, clock tree, global and detailed route, hold ECO, final and GDS), writes the hand-off views, and then runs `scripts/signoff.sh`: the whole `signoff run signoff/yaqui_dds.toml` in both modes, the scan flush through every chain of the final netlist, the four-state reset check and the targets script on the final database. It prints one line a step and the sign-off verdict, and fails unless every step passes and the verdict is PASS or OPEN. On 8 threads the stages take about two and a half hours, detailed route 92 minutes of it, and the whole run about 25 minutes. `SIGNOFF_ARGS=--record make signoff` renews `runs/signoff.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | SystemVerilog, one module per file; `yd_sincos_rom.sv` and `yd_hb_csd_pkg.sv` are generated by `model/sincos.py` and `model/halfband.py` |
| `model/` | reference model and table generators |
| `tb/`, `tests/` | testbench, SRAM model, vector generator and its vectors (`tests/cases/`), four-state check |
| `flow/` | Tcl flow by stage, constraints by mode (`flow/constraints/`) |
| `scripts/` | CI and the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records, `signoff.csv` (the recorded figures) |

`build/` is left out of the repository; every result rebuilds from the committed files.
