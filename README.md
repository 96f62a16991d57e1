# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. It is built as one flat hard macro on ASAP7 at 941 ps (1.0625 GHz), with four `fakeram_256x64` SRAMs.

![placement of run r10 by unit, under the M8 and M9 straps](runs/r10/layout.png)

The picture is the final placement of run r10, release 1.0, drawn from its DEF by `scripts/layout_png.py`: cells coloured by unit under the see-through M8 and M9 straps of the grid. The four SRAMs (dark grey) stand in two columns beside the west and east edges, two in each, with the gate input unit (cyan) in the strip west of them and the second half-band filter (dark teal) in the strip east of them. Lane 0 (red) and lane 1 (orange) fill the west half beside their SRAMs, lanes 2 (green) and 3 (blue) the north-east and south, the context file (violet) the middle, with the command unit (yellow) under the north pins, the summing tree (pink) and the first half-band filter (olive) toward the east.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 | r10, 3943388 |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles | r10, 3943388 |
| bit-exact against the model | every output, every cycle | 9 of 9 runs pass on the RTL; the synthesized and final netlists pass from three random starts and from all ones (gatesim) | r10, 3943388 |
| line and branch coverage | 90% each | 100% of 435 lines, 100% of 198 branches | r10, 3943388 |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (the other two proved equivalent), 20 of 20 | r10, 3943388 |
| cells | at most 107,000 planned (1.5 times at synthesis) | 72,305 at synthesis, 74,585 final (9,818 um2) | r10, 3943388 |
| setup and hold, SS, TT and FF, both modes, 5% OCV | no negative slack | setup +27.2 ps (SS, between registers in lane 1; +29.0 ps on the worst output path), hold +2.6 ps (FF) | r10, 3943388 |
| clock-pin slew at TT | at most 60 ps | 37.3 ps | r10, 3943388 |
| port-register skew against the mean arrival | at most 47.05 ps in `func` | 22.4 ps (SS), 17.8 ps (FF), 286 port registers | r10, 3943388 |
| slew, capacitance | Liberty's limits | slew 264.6 ps (SS) against 320 ps, capacitance 9.6 fF (FF) against 23.0 fF; no signal net over 32 loads | r10, 3943388 |
| utilization | 52% | 52.44% with the SRAMs (50.3% at floorplan) | `scripts/targets.sh` on r10, 3943388 |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um, die 228.96 by 114.48 um (26,211 um2) | r10, 3943388 |
| SLVT share | at most 32% of cells | 13.54% of final cells | `scripts/targets.sh` on r10, 3943388 |
| context file, placed area | reported | 1,166.0 um2 in 7,567 cells | `scripts/targets.sh` on r10, 3943388 |
| context file, worst read-port slack | reported | +543.2 ps at SS, extracted (lane 1; lanes 0, 2, 3: +604.4, +600.6, +605.6 ps) | `scripts/targets.sh` on r10, 3943388 |
| power | reported | 55.8 mW at TT on the sustained workload (an estimate, since the SRAM model is typical only) | r10, 3943388 |
| static IR drop per rail | 2.5% | 1.87% VDD, 1.27% VSS (an estimate, as power) | r10, 3943388 |
| routing | M1 to M7 for signals, M8 and M9 for power | no net above M7, 0 router markers, no open or short | r10, 3943388 |
| DRC and LVS | no class beyond a stock block's | DRC: no judged marker in four draws of 56 windows (147 of the 276 windows), only markers of rules that stock blocks break too; LVS passed (metal traced to cell pins, no device deck for the kit) | r10, 3943388 |

This is release 1.0, commit a7d06b5. The design is signed off. Run r10, one uninterrupted `make signoff` from a fresh clone of commit 3943388 with an empty `build/`, gave SIGNOFF PASS (28 checks passed, six not applicable with the reasons in its record) and passed the project's own scripts, the read-back of the hand-off views among them. Commit a7d06b5 adds the run's figures in `runs/signoff.csv`, and `signoff run --release` on the same build at that commit gave SIGNOFF PASS with `lock` and `record` judged. The record is `runs/r10-release.rst`. The release's design rebuilds from its own checkout with `make signoff`, and later commits on main change documents and records only.

## Newer on main

Main carries the power changes for release 1.1, which is not yet signed off. Each lane keeps the odd envelope point of the word its tone read last, so every SRAM word is read once for both of its points, and each SRAM's clock is gated by its chip enable. The rebroadcast copies of the gate sample, the filters' pipeline registers and the gain products load only in their own cycle (specification, Clock gating; review rows P1 to P5; bench run `held_points`). `signoff/yaqui_dds.toml` holds a goal of at most 50.2 mW for `power_mw`. Run r12 (`runs/r12-power-release-attempt.rst`), a whole `make signoff` of commit f1ce820, gave SIGNOFF PASS with 49.29 mW, but the project's targets script failed on the final utilization (54.21% against 52% +-2 points), so it is not a release. The place stage now allows 64 loads a net instead of 32, which saves cell area, and the next release run follows from that commit.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the RTL, frozen; the testbench with nine runs, coverage and mutants; the flow from synthesis to GDS with scan, clock tree, routing and a hold ECO as a scripted stage; the whole `signoff` run in both modes; the project's own scripts on the final layout (scan flush through all eight chains, four-state reset check, targets, views read-back); the hand-off views; and the power-source check on the floorplan's grid. There is no `signoff/pending` file, so no sign-off item is listed as open. Builds repeat at a fixed thread count. Run r09 rebuilt r08's flow from a later commit (464bd4c, the same scripts up to GDS) on a later day and gave byte-identical routed and final databases and netlist, and a GDS that differed only in its date fields (`runs/r09-views-in-run.rst`).

Open:

- Hold padding at the `gate_` input ports. The clock tree now gives the late west-edge leaves a branch buffer of their own (`flow/late_leaves.tcl`), which cut the buffers at these 97 inputs from 380 to 285 and all hold buffers from 884 to 795. The rest comes from the budget method, since the 5% derates on either side of the insertion and the uncertainty stand against a pin-to-register path of one buffer and one gate. One leaf, with `sample_q[0]` to `sample_q[5]`, stayed under the step's 15 ps threshold when it ran, and sets the port-register skew (22.4 ps at SS against 20.9 ps in r08).
- The deck runs on a sample of windows. Four draws covered 147 of the 276 windows of r10's layout (`runs/r10/drc_windows.txt`); the other 129 are covered only by the router's own checker and the wire trace of `lvs`.
- Hold margin at FF. The worst hold slack is +2.6 ps (a scan input in `func`) and +5.9 ps between registers, after the 8 ps hold uncertainty. A top level that times the block flat may read internal hold a few picoseconds worse than the block alone; the flow's hold targets (10 ps at the tree, 3 ps at the ECO) leave nothing for that, and the integration notes say so.
- The design is one flat level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit c6f1867 (see the specification, RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing test, written in its commit. The power changes of commit 7b7d1de are such a change, motivated by release 1.0's power figures and reviewed as rows P1 to P5 of the review table.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (its Python module, in `$PYTHON_EXE`, draws the layout picture), Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command

`make ci` is the test command; `.ci/run` installs what it uses and calls it. The flow in CI stops at global placement, and the checks that apply there run on the globally placed database. The generated-file check runs first, the function and four-state checks run beside the flow, and the placement checks follow global placement in two lanes. `.ci/run` on a fresh clone of commit 11aa30b with an empty `build/` and an empty home, at the default 8 threads on an otherwise idle machine, took 10.8 minutes, of which the flow to global placement took 480 s (9.4 minutes and 410 s on 0640cea) (11.1 minutes at 4 threads beside an 8-thread run, on 568d233).

| Step | Command | Fails on |
|---|---|---|
| generated files | `make check-generated` | a sine table, CSD package or vector file that differs from its generator's output |
| function | `signoff run signoff/yaqui_dds.toml -j N --only lock,design,bench,coverage,mutants` | any failed check, coverage under 90% of lines or branches |
| flow to global placement | `make global_place` | a crash in synthesis, floorplan or global placement |
| size | `signoff run signoff/yaqui_dds.toml --only size` | a synthesized netlist over 1.5 times the planned cells |
| placement check | `scripts/check_place.sh --global build/flow/results/global_placed.odb` | an unconstrained endpoint, a constraint that matches nothing, an illegal macro, a supply pin that the database's rules leave untied, a supply grid that is not connected |
| targets | `scripts/targets.sh build/flow/results/global_placed.odb` | utilization, 2:1 outline or SLVT share out of bounds, or a figure that cannot be measured |
| early sign-off | `make early` (on the global placement) | a failed constraint or tap check |
| power sources | `scripts/check_power_sources.sh build/flow/results/floorplan.odb` | feed points in `signoff/yaqui_dds.toml` that differ from the strap ends of the floorplan's grid |
| floorplan check | `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan flops, routing layers, an unplaced cell |
| four-state reset | `tests/xcheck/run.sh` | an unknown control output after a minimum-length reset |

It ends with a line `N passed, N failed`. The scan chains are stitched in the place stage, which CI does not run, so their checks run in `make check-placed` and the scan flush of `make signoff`.

## Sign-off

`make signoff` builds every stage from the checkout to GDS (synthesis, floorplan, placement with scan, clock tree, global and detailed route, hold ECO, final and GDS), writes the hand-off views, and then runs `scripts/signoff.sh`: the whole `signoff run signoff/yaqui_dds.toml` in both modes, the scan flush through every chain of the final netlist, the four-state reset check, the targets script on the final database and the read-back of the views (`make check-views`). It prints one line a step with its time and the sign-off verdict, and fails unless every step passes and the verdict is PASS or OPEN. On 8 threads the whole of it took 88 minutes in run r09: detailed route 39 minutes, the views 15.5 and `scripts/signoff.sh` 13.5, of which the sign-off run took 10. `SIGNOFF_ARGS=--record make signoff` renews `runs/signoff.csv`, which is then committed, and `signoff run signoff/yaqui_dds.toml --release` on the same build judges the recorded figures and the lock as well.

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
