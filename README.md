# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. `TONE_PHASE_STEP` adds a step to a tone's phase for Z rotations done as frame changes. The block is one flat hard macro on ASAP7 with four `fakeram_256x64` SRAMs, and one layout is signed off at two speed grades: 1.0625 GHz (941 ps) and 1.125 GHz (888 ps), with the same outline, pins and function, cycle for cycle at every port.

![placement of release 2.0](runs/r19/layout.png)

The picture is the final placement of run r19, release 2.0, drawn from its DEF by `scripts/layout_png.py`, each unit in its colour under the see-through M8 and M9 straps. The four SRAMs (dark grey) stand in two columns beside the west and east edges, with the gate front end (light teal) in the west strip and the second filter (dark teal) in the east strip. Lane 0 (red) fills the north-west, lane 1 (orange) the south-west, lane 2 (green) the north and north-east and lane 3 (blue) the south-east, around the context file (violet) in the centre, with the command unit (yellow) under the north pins and the summation (pink) and the first filter (olive) east of the centre.

## Targets and results

| Target | Limit | 1.0625 GHz grade (941 ps) | 1.125 GHz grade (888 ps) |
|---|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 | 4.0 (same cycles) |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles | 28 cycles |
| bit-exact against the model | every output, every cycle | 11 of 11 runs pass on the RTL; the synthesized and final netlists pass from three random starts and from all ones (gatesim) | same netlists and runs |
| line and branch coverage | 90% each | 100% of 493 lines, 100% of 218 branches | same |
| mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 (survivors in the verification notes) | same |
| power at TT, sustained workload | at most 50.2 mW; at most 52.7 mW | 49.17 mW | 51.64 mW |
| cells | at most 107,000 planned | 73,664 at synthesis, 76,283 final (10,174.5 um2) | same layout |
| setup and hold, SS, TT and FF, both modes, 5% OCV | no negative slack | setup +40.8 ps (SS, `gate_sample[25]` to its input register), hold +2.8 ps (FF, the scan input of `u_hb1.y[4]` from the second filter) | setup +11.7 ps (SS, the command unit's issue register to lane 1's `l1_base[26]`, the phase step), hold +2.8 ps (FF, same path) |
| clock-pin slew at TT | at most 60 ps | 34.5 ps | 34.5 ps |
| port-register skew against the mean arrival | 5% of the period: 47.05 ps; 44.4 ps | 24.5 ps (SS), 17.2 ps (FF), 288 port registers | same |
| slew, capacitance | Liberty's limits | slew 247 ps (SS) against 320 ps, capacitance 9.9 fF (FF) against 23.0 fF | same |
| utilization | 52% +-2 points | 53.91% with the SRAMs | same layout |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um, die 228.96 by 114.48 um (26,211 um2); LEF byte for byte release 1.2's | same |
| SLVT share | at most 32% of cells | 17.99% | same layout |
| context file, placed area and worst read-port slack | reported | 1,165.7 um2 in 7,551 cells; +137.7 ps at SS, extracted (lane 3), through the L0 phase adder | +84.7 ps |
| static IR drop per rail | 2.5% | 1.84% VDD, 1.07% VSS (an estimate, as power) | 1.94% VDD, 1.13% VSS |
| routing | M1 to M7 for signals, M8 and M9 for power | 0 router markers, no open or short | same layout |
| DRC and LVS | no class beyond a stock block's | No judged marker in 34 draws of 56 windows (the default draw, the 13 seeds of runs r10 and r13, the 10 of run r15 and 10 new ones), which reached 239 of the die's 276 windows; only markers of rules that stock blocks break too. LVS passed (metal traced to cell pins, no device deck for the kit) | same layout |

The figures not measured by `signoff` come from `scripts/targets.sh` on the final database, at each grade's constraints.

## Release 2.0 against release 1.2

Release 1.2 was release 1.1's layout with the phase step added by an ECO (run r15). Release 2.0 is built from RTL that holds the step, for 888 ps, without a new stage (specification, RTL freeze; runs r16 to r18). Every figure below is at 941 ps unless it names 888 ps.

| Figure | Release 1.2 (r15) | Release 2.0 (r19) |
|---|---|---|
| worst setup at SS | +9.0 ps | +40.8 ps; +11.7 ps at 888 ps |
| worst hold at FF | +5.2 ps | +2.8 ps |
| pre-add (into `l1_base`), setup at SS | +82.5 ps | +64.7 ps; +11.7 ps at 888 ps |
| write-back loop (into the context phase registers), setup at SS | +41.3 ps | +105.3 ps; +52.3 ps at 888 ps |
| command registers, setup at SS | +42.8 ps | +99.3 ps; +69.3 ps at 888 ps |
| power at TT, sustained workload | 49.32 mW | 49.17 mW; 51.64 mW at 888 ps |
| clock power, leakage | 4.03 mW, 0.66 mW | 3.77 mW, 0.69 mW |
| mean register clock arrival at SS | 274.1 ps | 251.7 ps |
| port-register skew at SS | 31.0 ps | 24.5 ps |
| hold buffers in the final netlist | 1,218 | 768 |
| cells at synthesis, final | 73,721, 76,112 | 73,664, 76,283 |
| cell area, utilization | 10,184.7 um2, 53.95% | 10,174.5 um2, 53.91% |
| SLVT share | 15.15% | 17.99% |
| wire length | 308,918 um | 305,938 um |
| IR drop, VDD and VSS | 1.41%, 1.35% | 1.84%, 1.07% |

The slot counter of every unit, the phase-plus-frequency adder at L0 and the decodes a cycle ahead moved work off the paths that failed at 888 ps (run r16). The register-group clock gates are grouped more tightly and the tree has no dummy loads, so the mean arrival is 22 ps earlier and 450 hold buffers fewer (runs r16 and r17). An ECO on the routed database swaps the cells of the last setup paths at 888 ps to SLVT (14 cells in run r19).

## Releases

Release 2.0 is commit 16fd016, signed off at both grades by run r19 (`runs/r19-release.rst`), then `signoff run --release` of both configurations on the same build at 16fd016. Run r19 was `SIGNOFF_ARGS=--record make signoff` from a fresh clone of commit fe243fe with an empty `build/`, and it was not one uninterrupted run: the clone was moved to commit c72752f, which changes only the 1.125 GHz configuration's power workload, before the sign-off step, and that step stopped when scratch DRC draws beside it filled the disk, so `make signoff` was run again in the same clone, where it rebuilt no stage and ran the sign-off steps again. Every database of r19 equals that of run r18 byte for byte. Later commits on main change documents and records only. A tag does not travel with a fresh clone, so releases are named by commit.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 2.0 | 16fd016 | r19 | 1.0625 and 1.125 GHz grades from one layout, phase step in the RTL |
| 1.2 | 0b4f93d | r15 | phase step as an ECO on release 1.1's layout |
| 1.1 | 64a3a2e | r13 | power: held envelope points, gated SRAM clocks |
| 1.0 | a7d06b5 | r10 | first sign-off |

Each release rebuilds from its own commit: a fresh clone checked out at it, beside the locked limits, with an empty `build/`, then `make signoff`.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model and the RTL with the phase step; the testbench with eleven runs, coverage and mutants; the flow from synthesis to GDS at 888 ps with scan, clock tree, routing and an ECO stage for hold and setup; the whole `signoff` run of both grades on the one layout; the project's own scripts on it (scan flush through all eight chains, four-state reset check, targets at 941 and at 888 ps, views read-back); the hand-off views, with a constraint file for each grade. There is no `signoff/pending` file.

Open:

- DRC. The deck runs on a sample of 56 windows a draw, weighted by the logic cells that each holds. Thirty-four draws on release 2.0's layout (the default draw, the seeds of runs r10, r13 and r15, and ten new seeds) found no judged marker and reached 239 of the die's 276 windows (`runs/r19/drc_windows.txt`). The 37 windows that no draw reached lie over the two SRAM columns (columns 2 and 19), which hold no logic cells, and in the die's corners, and are checked only by the router's own checker and the wire trace of `lvs`.
- Hold margin at FF is +2.8 ps after the 8 ps hold uncertainty (release 1.2: +5.2 ps), on the scan input of `u_hb1.y[4]`, fed from a register of the second filter. The ECO stage's hold target is 3 ps, but that endpoint is driven by a register, which the stage does not swap. A top level that times the block flat should check the block's internal hold paths at FF.
- The 1.125 GHz grade has +11.7 ps of setup at SS on the phase step into lane 1's `l1_base`, the two endpoints that the ECO stage could not lift to its 12 ps target. Run r19's flow extraction and sign-off's agreed on them.
- The root of the register tree still has 10 delay buffers that balance it against the gated branches (review row G4); a tree whose gated branches need none was not found.
- Mutants: three survive the default draw over all modules and one in control logic. One of them is new: a lane's slot counter bit stuck at 1 makes two slots share a held point, which changes only the SRAM's clock edges. The testbench, which sees the ports only, is locked for this release, so no test was added (verification notes, Mutants).
- The equivalence check of the RTL against the netlist leaves 21 of 23,865 compare points, the L1 square registers, on 20,000 random cycles.
- The timing models were written and read back at 941 ps (`func.sdc`); the 888 ps grade uses the same models with its own constraint file, which `make check-views` does not compare.
- `design.json` still names `flow/constraints/func.sdc` as the flow's constraints, while the flow reads `flow/constraints/func_1125.sdc`. The 1.125 GHz sign-off notes the mismatch, and it changes no check (run r19).
- Run r19 was not one uninterrupted `make signoff` (see Releases).
- The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (its Python module, in `$PYTHON_EXE`, draws the layout picture), Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command and build

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It checks the generated files, runs `lock`, `design`, `bench`, coverage and mutants, the four-state reset check, and the flow to global placement at 888 ps with the checks that apply there, the early check of both configurations among them. The verification notes give its steps and times.

`make signoff` builds everything from the checkout, from synthesis to GDS and the hand-off views, then `scripts/signoff.sh` runs the whole `signoff` of both configurations on the one layout and the project's scripts on it. `SIGNOFF_ARGS=--record make signoff` renews `runs/signoff.csv`. In run r19 the stages to the views took 92 minutes on 8 threads and `scripts/signoff.sh` 28 minutes, beside other runs.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration and verification notes, review table |
| `rtl/`, `model/` | RTL and reference model |
| `tb/`, `tests/` | testbench, SRAM model, vector generator and vectors, four-state and scan checks |
| `flow/` | Tcl flow by stage, constraints by mode and grade |
| `scripts/` | CI, `make signoff`'s steps and the project's own checks |
| `signoff/` | the sign-off configuration of each grade and the specification's limits |
| `runs/` | run table and records, `signoff.csv` (the recorded figures) |
