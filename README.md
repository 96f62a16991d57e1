# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. It is built as one flat hard macro on ASAP7 at 941 ps (1.0625 GHz), with four `fakeram_256x64` SRAMs. Release 1.2 adds `TONE_PHASE_STEP`, an additive phase step for Z rotations done as frame changes, as an ECO on release 1.1's layout.

![placement of release 1.2, the ECO's cells in black](runs/r15/layout.png)

The picture is the final placement of run r15, release 1.2, drawn from its DEF by `scripts/layout_png.py`, with the cells that the ECO added or changed in black and the others in their unit's colour, paler, under the see-through M8 and M9 straps. The four SRAMs (dark grey) stand in two columns beside the west and east edges. Lane 0 (red) fills the north-west, lane 1 (orange) the south-west, lane 2 (green) the north-east and lane 3 (blue) the south-east, with the context file (violet) west of the centre and the command unit (yellow) under the north pins. The black clusters are the four new pre-adds beside the lanes' `l0` and `l1_base` registers and the command unit's new cones.

## Targets and results

| Target | Limit | Measured (run r15, release 1.2) |
|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles |
| bit-exact against the model | every output, every cycle | 11 of 11 runs pass on the patched RTL (the ten of release 1.1 with their vectors unchanged, and `phase_step`); the synthesized and final netlists pass from three random starts and from all ones (gatesim) |
| line and branch coverage | 90% each | 100% of 464 lines, 100% of 214 branches |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (the three survivors of release 1.1, verification notes) |
| power | at most 50.2 mW at TT on the sustained workload | 49.32 mW (an estimate, since the SRAM model is typical only) |
| cells | at most 107,000 planned (1.5 times at synthesis) | 73,721 at synthesis of the patched RTL, 76,112 final (10,184.7 um2) |
| setup and hold, SS, TT and FF, both modes, 5% OCV | no negative slack | setup +9.0 ps (SS, `gate_sample[76]` to its input register), hold +5.2 ps (FF, lane 1's held-point word register to its SRAM's chip enable) |
| clock-pin slew at TT | at most 60 ps | 33.2 ps |
| port-register skew against the mean arrival | at most 47.05 ps in `func` | 31.0 ps (SS), 19.2 ps (FF), 286 port registers |
| slew, capacitance | Liberty's limits | slew 258 ps (SS) against 320 ps, capacitance 10.3 fF (FF) against 23.0 fF |
| utilization | 52% +-2 points | 53.95% with the SRAMs |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um, die 228.96 by 114.48 um (26,211 um2), as release 1.1 |
| SLVT share | at most 32% of cells | 15.15% |
| context file, placed area and worst read-port slack | reported | 1,165.4 um2 in 7,551 cells; +547.1 ps at SS, extracted (lane 3) |
| static IR drop per rail | 2.5% | 1.41% VDD, 1.35% VSS (an estimate, as power) |
| routing | M1 to M7 for signals, M8 and M9 for power | 0 router markers, no open or short |
| DRC and LVS | no class beyond a stock block's | DRC: no judged marker in 24 draws of 56 windows on the ECO layout (the default draw, 13 seeds whose windows on releases 1.0 and 1.1 cover the ECO's windows, and 10 new seeds), which reached 156 of the 157 windows that the ECO touched, only markers of rules that stock blocks break too; LVS passed (metal traced to cell pins, no device deck for the kit) |

The figures not measured by `signoff` come from `scripts/targets.sh` on the final database.

## The phase-step ECO

Release 1.2 is release 1.1's final layout changed by a scripted stage (specification, Phase-step ECO). The RTL, model and generator changes are patches in `eco/phase_step/`; release 1.1's sources and scripts are unchanged. Each lane's pre-add of phase plus frequency is rebuilt as a carry-save row and a Brent-Kung adder that take the step last, because release 1.1's adder had too little slack to take a third operand in front of it (review row S1, run record r14).

| Figure | Release 1.1 (r13) | Release 1.2 (r15) |
|---|---|---|
| cells added, removed, resized, moved | | 1,207, 950, 5, 0 |
| nets rerouted | | 3,028 (`frozen`); 2,084 with routing that differs in the DEF, in 157 of 276 DRC windows |
| worst setup at SS, whole block | +8.3 ps | +9.0 ps |
| worst hold at FF, whole block | +6.9 ps | +5.2 ps |
| pre-add (into `l1_base`): setup SS, hold FF | +44.5, +20.1 ps | +82.5, +23.1 ps |
| write-back loop (into the context phase registers): setup SS, hold FF | +43.7, +49.3 ps | +41.3, +50.9 ps |
| command registers: setup SS, hold FF | +141.5, +6.4 ps | +42.8, +7.4 ps |
| power at TT, sustained workload | 49.13 mW | 49.32 mW |
| cell area, utilization | 10,148.1 um2, 53.80% | 10,184.7 um2, 53.95% |
| SLVT share | 14.08% | 15.15% |
| wire length | 302,966 um | 308,918 um |

## Releases

This is release 1.2, commit 0b4f93d, tagged v1.2, signed off by run r15 (`runs/r15-release.rst`). Run r15 built it from a fresh clone of commit 3d2763e, whose sources it carries, and later commits on main change documents, records and `.ci/run`'s package list only. Release 1.1 is commit 64a3a2e (tag v1.1, run r13) and release 1.0 commit a7d06b5 (tag v1.0, run r10). On main, `make signoff` builds release 1.1's database from its frozen RTL and scripts and then the ECO stage on it, and signs off both. Release 1.1 rebuilds alone from its tag: `git checkout v1.1` in a fresh clone beside the locked limits, with an empty `build/`, then `make signoff`; release 1.0 the same way from `v1.0`.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the RTL of release 1.1 and the phase-step patches; the testbench with eleven runs, coverage and mutants on both; the flow from synthesis to GDS with scan, clock tree, routing and a hold ECO; the phase-step ECO as a scripted stage on the routed database; the whole `signoff` run of both configurations; the project's own scripts on both final layouts (scan flush through all eight chains, four-state reset check, targets, views read-back); the hand-off views of both. There is no `signoff/pending` file.

Open:

- DRC. The deck runs on a sample of 56 windows a draw, weighted by the logic cells that each holds. The ECO added cells or changed routing in 157 of the die's 276 windows (`scripts/eco_windows.py`). Twenty-four draws (the default draw, the 13 seeds of runs r10 and r13 whose windows cover those, and 10 new seeds) reached 156 of them with no judged marker (`runs/r15/drc_windows.txt`). The other one, 3,6, holds only 6 rerouted nets beside the west SRAM column and is checked only by the router's own checker and the wire trace of `lvs`; no draw on any release has reached it. Of the whole die, release 1.1's draws left 43 windows unchecked, most of them over the SRAMs and at the edges.
- Hold margin at FF is +5.2 ps (release 1.1: +6.9 ps), after the 8 ps hold uncertainty, on a path from a held-point register to an SRAM's chip enable in lane 1. The ECO stage does not repair hold, because on placement parasitics hundreds of release 1.1's routed paths read a few ps short (run r14, trial t3); its new paths have at least +7.4 ps at FF. A top level that times the block flat should check the block's internal hold paths at FF.
- The detailed router reads a guide for every net, although it changed the routing of 2,084 nets only. An ECO that holds every other wire fixed (unchanged nets made special in a scratch database) was not tried.
- The ECO's equivalence check compares its netlist, which keeps release 1.1's structure, with a new synthesis of the patched RTL, and proves the L1 square registers only with `patience = 4`.
- From release 1.1, still open: the clock gates deepen the tree (port-register skew 31.0 ps against 47.05 ps, mean arrival 274.1 ps at SS), and gates sized or placed to shorten their branches are not tried; three mutants survive the default draw without an input that exposes them (verification notes, Mutants).
- The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (its Python module, in `$PYTHON_EXE`, draws the layout picture), Python 3 with NumPy, GNU patch, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command and build

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It checks the generated files, runs `lock`, `design`, `bench`, coverage and mutants of both configurations (release 1.1's RTL and the patched copy), the four-state reset check, and the flow to global placement with the checks that apply there. The verification notes give its steps and times.

`make signoff` builds everything from the checkout: release 1.1's stages to GDS and its views, the patched copy and its synthesis, the ECO stage and its views, then `scripts/signoff.sh` runs the whole `signoff` of each configuration and the project's scripts on each final layout. `SIGNOFF_ARGS=--record make signoff` renews `runs/signoff.csv`. It took 187 minutes in run r15 on 8 threads beside other runs.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration and verification notes, review table |
| `rtl/`, `model/` | release 1.1's RTL and reference model |
| `eco/phase_step/` | the phase-step patches to the RTL, model and generator, and the ECO's `design.json` |
| `tb/`, `tests/` | testbench, SRAM model, vector generator and vectors, four-state and scan checks |
| `flow/` | Tcl flow by stage, constraints by mode, the ECO stage (`eco_phase_step.py`, `eco_phase_step.tcl`) |
| `scripts/` | CI, `make signoff`'s steps and the project's own checks |
| `signoff/` | both sign-off configurations and the specification's limits |
| `runs/` | run table and records, `signoff.csv` (the recorded figures) |
