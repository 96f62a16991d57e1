# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. It is built as one flat hard macro on ASAP7 at 941 ps (1.0625 GHz), with four `fakeram_256x64` SRAMs.

![placement of run r13 by unit, under the M8 and M9 straps](runs/r13/layout.png)

The picture is the final placement of run r13, release 1.1, drawn from its DEF by `scripts/layout_png.py`: cells coloured by unit under the see-through M8 and M9 straps of the grid. The four SRAMs (dark grey) stand in two columns beside the west and east edges, two in each, with the gate input unit (cyan) in the strip west of them and the second half-band filter (dark teal) in the strip east of them. Lane 0 (red) fills the north-west and lane 1 (orange) the south-west, lane 2 (green) the north-east and a band north of the centre, lane 3 (blue) the south-east and a band south of it. The context file (violet) lies west of the centre, the command unit (yellow) under the north pins, and the summing tree (pink) and the first half-band filter (olive) toward the east.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 | r13, 434a4ba |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles | r13, 434a4ba |
| bit-exact against the model | every output, every cycle | 10 of 10 runs pass on the RTL; the synthesized and final netlists pass from three random starts and from all ones (gatesim) | r13, 434a4ba |
| line and branch coverage | 90% each | 100% of 461 lines, 100% of 211 branches | r13, 434a4ba |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20; the three survivors change no output (verification notes, Mutants) | r13, 434a4ba |
| power | at most 50.2 mW at TT on the sustained workload | 49.13 mW (an estimate, since the SRAM model is typical only; release 1.0: 55.81 mW) | r13, 434a4ba |
| cells | at most 107,000 planned (1.5 times at synthesis) | 73,444 at synthesis, 75,855 final (10,148 um2) | r13, 434a4ba |
| setup and hold, SS, TT and FF, both modes, 5% OCV | no negative slack | setup +8.3 ps (SS, `gate_sample[76]` to its input register), hold +6.9 ps (FF, a scan link in lane 0) | r13, 434a4ba |
| clock-pin slew at TT | at most 60 ps | 33.1 ps | r13, 434a4ba |
| port-register skew against the mean arrival | at most 47.05 ps in `func` | 31.1 ps (SS), 19.1 ps (FF), 286 port registers | r13, 434a4ba |
| slew, capacitance | Liberty's limits | slew 254.4 ps (SS) against 320 ps, capacitance 10.3 fF (FF) against 23.0 fF; no signal net over 64 loads | r13, 434a4ba |
| utilization | 52% +-2 points | 53.80% with the SRAMs (51.6% at floorplan) | `scripts/targets.sh` on r13, 434a4ba |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um, die 228.96 by 114.48 um (26,211 um2) | r13, 434a4ba |
| SLVT share | at most 32% of cells | 14.08% of final cells | `scripts/targets.sh` on r13, 434a4ba |
| context file, placed area | reported | 1,165.4 um2 in 7,551 cells | `scripts/targets.sh` on r13, 434a4ba |
| context file, worst read-port slack | reported | +548.6 ps at SS, extracted (lane 3; lanes 0, 1, 2: +566.8, +555.1, +603.0 ps) | `scripts/targets.sh` on r13, 434a4ba |
| static IR drop per rail | 2.5% | 1.41% VDD, 1.35% VSS (an estimate, as power) | r13, 434a4ba |
| routing | M1 to M7 for signals, M8 and M9 for power | no net above M7, 0 router markers, no open or short | r13, 434a4ba |
| DRC and LVS | no class beyond a stock block's | DRC: no judged marker in 21 draws of 56 windows on the release database (the default draw and 20 seeds), which checked 233 of the 276 windows, only markers of rules that stock blocks break too; LVS passed (metal traced to cell pins, no device deck for the kit) | r13, 434a4ba |

This is release 1.1, commit 64a3a2e, tagged v1.1. The design is signed off. Run r13, one uninterrupted `SIGNOFF_ARGS=--record make signoff` from a fresh clone of commit 434a4ba with an empty `build/`, gave SIGNOFF PASS (28 checks passed, six not applicable with the reasons in its record) and passed the project's own scripts, the read-back of the hand-off views among them. Commit 64a3a2e adds the run's figures in `runs/signoff.csv`, and `signoff run --release` on the same build at that commit gave SIGNOFF PASS with `lock` and `record` judged. The record is `runs/r13-release.rst`. The release's design rebuilds from its own checkout with `make signoff`, and later commits on main change documents and records only.

Release 1.1 draws a tenth less power than release 1.0 at the same clock, outline, ports and function. Each lane keeps the odd envelope point of the word its tone read last, so every SRAM word is read once for both of its points, and each SRAM's clock is gated by its chip enable. The rebroadcast copies of the gate sample, the filters' pipeline registers and the gain products load only in their own cycle (specification, Clock gating; review rows P1 to P5; bench run `held_points`). The place stage allows 64 loads a net instead of 32. Power by group, from `scripts/power_breakdown.py` on each release's sign-off table, in mW:

| Group | Release 1.0 (r10) | Release 1.1 (r13) |
|---|---|---|
| SRAMs from their Liberty (1.1 with their clock gates) | 12.07 | 6.32 |
| four lanes | 21.46 | 22.18 |
| summation | 1.41 | 0.67 |
| both half-band filters | 2.46 | 1.95 |
| gate input | 1.10 | 0.77 |
| context file and command unit | 1.49 | 1.49 |
| clock tree buffers | 4.20 | 3.93 |
| flow's repair and hold buffers, top-level cells | 4.43 | 4.62 |
| specification's 1.8 mW for each SRAM | 7.20 | 7.20 |
| total | 55.81 | 49.13 |

Release 1.0 is commit a7d06b5, tagged v1.0, signed off by run r10 (`runs/r10-release.rst`). It rebuilds from its tag: `git checkout v1.0` (or a7d06b5) in a fresh clone beside the locked limits, with an empty `build/`, then `make signoff`. Its own README gives its figures.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the RTL, with the power change of release 1.1; the testbench with ten runs, coverage and mutants; the flow from synthesis to GDS with scan, clock tree, routing and a hold ECO as a scripted stage; the whole `signoff` run in both modes; the project's own scripts on the final layout (scan flush through all eight chains, four-state reset check, targets, views read-back); the hand-off views; the power-source check on the floorplan's grid; and the power breakdown and the workload power estimate (`scripts/power_breakdown.py`, `scripts/power_estimate.sh`). There is no `signoff/pending` file, so no sign-off item is listed as open. Builds repeat at a fixed thread count: run r12, from a fresh clone, gave the same figures as the trial r11 at every stage through global route.

Open:

- The DRC deck runs on a sample of windows, drawn roughly in proportion to the logic cells that each holds. Twenty-one draws on release 1.1's layout checked 233 of the 276 windows (`runs/r13/drc_windows.txt`), and 35 draws on release 1.0's layout 226 (`runs/r10/drc_coverage.txt`). Of the 43 windows of release 1.1 that no draw reached, 35 hold no logic cell (over the SRAM columns and the blockage between them, and at the die's corners and edges) and 8 hold 1 to 98 logic cells beside the SRAM columns and at the edges. The draw picks such windows in well under one draw in twenty, so further seeds will not reach them in practice. They are covered only by the router's own checker and the wire trace of `lvs`.
- Hold padding and port-register skew. The clock gates of release 1.1 add branches of a gate and two or three buffer levels, and the tree builder balances the register tree against them with delay buffers at its root. The mean register arrival rose from 249.8 to 273.6 ps at SS, the west-edge port registers are clocked up to 31.1 ps after it (22.4 ps in release 1.0, limit 47.05 ps), and the hold repair added 1,218 buffers against 846. The worst setup path is now a `gate_` input at +8.3 ps, against +27.2 ps between registers in release 1.0. Gates sized or placed to shorten their branches are not yet tried.
- Hold margin at FF. The worst hold slack is +6.9 ps (a scan link in lane 0), after the 8 ps hold uncertainty. A top level that times the block flat may read internal hold a few picoseconds worse than the block alone; the flow's hold targets (10 ps at the tree, 3 ps at the ECO) leave little for that, and the integration notes say so.
- Three mutants survive the default draw without an input that exposes them. Each is shown in the verification notes to change no output, but the tool's proof did not settle them within its minute. One of them is a held-point gate enable stuck open, which only costs power.
- The design is one flat level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit c6f1867 for release 1.0 (see the specification, RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing test, written in its commit. The power changes of commit 7b7d1de are such a change, motivated by release 1.0's power figures and reviewed as rows P1 to P5 of the review table.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (its Python module, in `$PYTHON_EXE`, draws the layout picture), Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command

`make ci` is the test command; `.ci/run` installs what it uses and calls it. The flow in CI stops at global placement, and the checks that apply there run on the globally placed database. The generated-file check runs first, the function and four-state checks run beside the flow, and the placement checks follow global placement in two lanes. `.ci/run` on a fresh clone of commit 6d463a6 with an empty `build/` and an empty home, at the default 8 threads, took 12.6 minutes with all 10 steps passed (on 07e7152, at 4 threads beside an 8-thread release run, 12.1 minutes). On a fresh clone of commit 11aa30b, at the default 8 threads on an otherwise idle machine, it took 10.8 minutes, of which the flow to global placement took 480 s (9.4 minutes and 410 s on 0640cea) (11.1 minutes at 4 threads beside an 8-thread run, on 568d233).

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

`make signoff` builds every stage from the checkout to GDS (synthesis, floorplan, placement with scan, clock tree, global and detailed route, hold ECO, final and GDS), writes the hand-off views, and then runs `scripts/signoff.sh`: the whole `signoff run signoff/yaqui_dds.toml` in both modes, the scan flush through every chain of the final netlist, the four-state reset check, the targets script on the final database and the read-back of the views (`make check-views`). It prints one line a step with its time and the sign-off verdict, and fails unless every step passes and the verdict is PASS or OPEN. On 8 threads the whole of it took 88 minutes in run r09 on an otherwise idle machine (detailed route 39 minutes, the views 15.5 and `scripts/signoff.sh` 13.5, of which the sign-off run took 10), and 113 minutes in run r13 beside other runs. `SIGNOFF_ARGS=--record make signoff` renews `runs/signoff.csv`, which is then committed, and `signoff run signoff/yaqui_dds.toml --release` on the same build judges the recorded figures and the lock as well.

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
