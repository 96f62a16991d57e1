# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. `TONE_PHASE_STEP` adds a step to a tone's phase for Z rotations done as frame changes. The block is one flat hard macro on ASAP7 with four `fakeram_256x64` SRAMs, and one layout is signed off at two speed grades: 1.0625 GHz (941 ps) and 1.125 GHz (888 ps), with the same outline, pins and function, cycle for cycle at every port. From release 2.1 the layout carries 12 clusters of spare cells among its control logic, so that a fault found after tape-out can be fixed by a change of the metal masks alone.

![placement of release 2.1](runs/r22/layout.png)

The picture is the final placement of run r22, release 2.1, drawn from its DEF by `scripts/layout_png.py`, each unit in its colour under the see-through M8 and M9 straps, with each spare cluster in a black box. The four SRAMs (dark grey) stand in two columns beside the west and east edges, with the gate front end (light teal) in the west strip and the second filter (dark teal) in the east strip. Lane 0 (red) fills the north-west, lane 1 (orange) the south-west, lane 2 (green) the north and north-east and lane 3 (blue) the south-east, around the context file (violet) in the centre, with the command unit (yellow) under the north pins and the summation (pink) and the first filter (olive) east of the centre.

## Targets and results

All figures are from run r22 (release 2.1) on its one final layout.

| Target | Limit | 1.0625 GHz grade (941 ps) | 1.125 GHz grade (888 ps) |
|---|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 | 4.0 (same cycles) |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles | 28 cycles |
| bit-exact against the model | every output, every cycle | 11 of 11 runs pass on the RTL; the synthesized and final netlists pass from three random starts and from all ones (gatesim) | same netlists and runs |
| line and branch coverage | 90% each | 100% of 493 lines, 100% of 218 branches | same |
| mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 (survivors in the verification notes) | same |
| power at TT, sustained workload | at most 50.2 mW; at most 52.7 mW | 49.16 mW | 51.62 mW |
| cells | at most 107,000 planned | 73,664 at synthesis, 76,268 final (10,177.4 um2), 108 of them spare | same layout |
| setup and hold, SS, TT and FF, both modes, 5% OCV | no negative slack | setup +31.2 ps (SS, `gate_valid` to `u_gate_io.valid_q`), hold +2.4 ps (FF, the scan input of `u_hb1.y[4]` from the second filter) | setup +12.2 ps (SS, `gate_valid` to `u_gate_io.valid_q`), hold +2.4 ps (FF, same path) |
| clock-pin slew at TT | at most 60 ps | 36.3 ps | same |
| port-register skew against the mean arrival | 5% of the period: 47.05 ps; 44.4 ps | 17.0 ps (SS), 12.0 ps (FF), 288 port registers | same |
| slew, capacitance | Liberty's limits | slew 245 ps (SS) against 320 ps, capacitance 9.8 fF (FF) against 23.0 fF | same |
| utilization | 52% +-2 points | 53.92% with the SRAMs | same layout |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um, die 228.96 by 114.48 um (26,211 um2); LEF byte for byte release 2.0's | same |
| SLVT share | at most 32% of cells | 17.78% | same layout |
| context file, placed area and worst read-port slack | reported | 1,165.7 um2 in 7,551 cells; read port +124.3 ps at SS, extracted | +71.3 ps |
| static IR drop per rail | 2.5% | 1.68% VDD, 1.38% VSS (an estimate, as power) | 1.77% VDD, 1.47% VSS |
| routing | M1 to M7 for signals, M8 and M9 for power | 0 router markers, no open or short | same layout |
| DRC and LVS | no class beyond a stock block's | No judged marker in 22 draws of 56 windows: the default draws of runs r21 and r22, 17 seeded draws on r21's layout and 3 on r22's, which reached 227 of the die's 276 windows, every tile that holds a spare cell among them; only markers of rules that stock blocks break too. LVS passed (metal traced to cell pins, no device deck for the kit) | same layout |
| spare cells | every control register within 30 um of a cluster, no spare input untied or output loaded | 12 clusters, 11.37 um2; farthest control register 21.2 um; no fault | same layout |

The figures not measured by `signoff` come from `scripts/targets.sh` on the final database, at each grade's constraints.

## Spare cells

Each cluster holds an `INVx1`, `NAND2xp5`, `NOR2xp33`, `AOI22xp5`, `OAI22xp5`, `XOR2xp5` and `BUFx2`, all LVT, a scan flop `SDFHx1` and one `TIELOx1` that ties every gate input and the flop's D low (0.948 um2 a cluster). The gates' outputs are open, and the gates, the tie cell and its net are `dont_touch`. The flop is clocked by the tree, its SE is on `scan_en`, and it is a link of a scan chain like any other flop. The global placement stage spreads the 12 clusters over the 771 control registers of the command unit, the gate front end, the summation and output control and each lane's control, held-point and phase-step registers, off the SRAMs and their channels (specification, Spare cells). Twelve is what the utilization band leaves room for: release 2.0 ended 21.8 um2 under its top. A fix that adds one spare gate costs its delay and the wire to the cluster and back, and in metal no Vt can change, so the specification lists, for each control group, the slack that such a fix would leave. At 888 ps it is negative on the gate front end's worst path and on the phase-step registers of lanes 0, 1 and 3, and 0.4 ps on lane 2's, so a fix on those paths needs new base layers.

## Release 2.1 against release 2.0

Release 2.1 is release 2.0's RTL and floorplan with the spare fabric placed in the global placement stage, rebuilt from synthesis (run r22). Every figure below is at 941 ps unless it names 888 ps.

| Figure | Release 2.0 (r19) | Release 2.1 (r22) |
|---|---|---|
| worst setup at SS | +40.8 ps; +11.7 ps at 888 ps | +31.2 ps; +12.2 ps at 888 ps |
| worst hold at FF, at SS | +2.8 ps, +4.9 ps | +2.4 ps, +11.6 ps |
| pre-add (into `l1_base`), setup at SS | +64.7 ps; +11.7 ps at 888 ps | +79.6 ps; +26.6 ps at 888 ps |
| write-back loop, setup at SS | +105.3 ps; +52.3 ps at 888 ps | +104.0 ps; +51.0 ps at 888 ps |
| command registers, setup at SS | +99.3 ps; +69.3 ps at 888 ps | +110.0 ps; +80.0 ps at 888 ps |
| power at TT, sustained workload | 49.17 mW; 51.64 mW at 888 ps | 49.16 mW; 51.62 mW at 888 ps |
| spare cells, their power | none | 108 cells, 11.37 um2; 0.016 mW at 941 ps, the clock pins of the 12 flops |
| hold buffers in the final netlist | 768 | 699 |
| cells at synthesis, final | 73,664, 76,283 | 73,664, 76,268 |
| cell area, utilization | 10,174.5 um2, 53.91% | 10,177.4 um2, 53.92% |
| SLVT share | 17.99% | 17.78% |
| wire length | 305,938 um | 305,673 um |
| port-register skew at SS | 24.5 ps | 17.0 ps |
| IR drop, VDD and VSS | 1.84%, 1.07% | 1.68%, 1.38% |

The command-register figures of release 2.1 come from the targets script as corrected after the release, which counts the port budgets from sign-off's reference register (release 2.0's were counted from the register picked before the parasitics, and the other rows do not depend on it). The spares took 11.4 um2, and the layout around them needed 69 fewer hold buffers than release 2.0's, so the cell area grew by 2.9 um2. The ECO and final stages now read the constraints again after their extraction, since the budgets' reference register is picked when the constraints are read: run r21, the first sign-off of this layout, failed on one hold path that the ECO stage had timed from another register (runs r21 and r22).

## Releases

Release 2.1 is commit 18902c0, signed off at both grades by run r22 (`runs/r22-release.rst`), one uninterrupted `SIGNOFF_ARGS=--record make signoff` from a fresh clone of commit e814630 beside the lock with an empty `build/`, then `signoff run --release` of both configurations on the same build at 18902c0. Commit 18902c0 adds to e814630 the recorded figures, run r21's record and the spare-cell group of the power breakdown script, and changes no input of the flow or of `signoff`. Later commits on main change documents and records, and make the targets script read the constraints again after the parasitics, as the ECO stage does, which corrects the slack of the gate front end's fix margin (its worst path starts at `gate_valid`); the script was run again on r22's final database. A tag does not travel with a fresh clone, so releases are named by commit.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 2.1 | 18902c0 | r22 | release 2.0 with 12 spare-cell clusters for metal-only changes |
| 2.0 | 16fd016 | r19 | 1.0625 and 1.125 GHz grades from one layout, phase step in the RTL |
| 1.2 | 0b4f93d | r15 | phase step as an ECO on release 1.1's layout |
| 1.1 | 64a3a2e | r13 | power: held envelope points, gated SRAM clocks |
| 1.0 | a7d06b5 | r10 | first sign-off |

Each release rebuilds from its own commit: a fresh clone checked out at it, beside the locked limits, with an empty `build/`, then `make signoff`.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model and the RTL with the phase step; the testbench with eleven runs, coverage and mutants; the flow from synthesis to GDS at 888 ps with scan, spare cells, clock tree, routing and an ECO stage for hold and setup; the whole `signoff` run of both grades on the one layout; the project's own scripts on it (scan flush through all eight chains, four-state reset check, targets with the spare checks at 941 and at 888 ps, views read-back at both grades); the hand-off views, with a constraint file for each grade. `design.json` names the flow's constraints and its 888 ps target, and the 941 ps configuration reads a copy with its own clock (`designs/yaqui_dds.json`). There is no `signoff/pending` file.

Open:

- DRC. The deck runs on a sample of 56 windows a draw, weighted by the logic cells that each holds. The default draws of runs r21 and r22, 17 seeded draws on r21's layout (which differs from r22's in the cells of 6 tiles) and 3 on r22's found no judged marker and reached 227 of the die's 276 windows (`runs/r22/drc_windows.txt`). Release 2.0 had 34 draws, and 17 of its seeds were not drawn on this layout. Of the 49 windows that no draw reached, 23 lie over the two SRAM columns (columns 2 and 19), which hold no logic cells, 21 in the corners and along the short edges beside the strips, and 5 along the north and south edges. Tile 0,0, in the south-west corner, holds the port buffer of `scan_in[2]` that r22's ECO swapped. These windows are checked only by the router's own checker and the wire trace of `lvs`.
- Fix margins. A metal-only fix that puts a spare gate on the worst path of the gate front end or of the phase-step registers would fail setup at 888 ps (specification, Spare cells). Other paths of those groups can have more room.
- Hold margin at FF is +2.4 ps after the 8 ps hold uncertainty, on the scan input of `u_hb1.y[4]`, fed from a register of the second filter. The ECO stage's hold target is 3 ps, but that endpoint is driven by a register, which the stage does not swap. A top level that times the block flat should check the block's internal hold paths at FF.
- The root of the register tree still has delay buffers that balance it against the gated branches (review row G4); a tree whose gated branches need none was not found.
- Mutants: three survive the default draw over all modules and one in control logic, as in release 2.0. One is a lane's slot counter bit stuck at 1, which makes two slots share a held point and changes only the SRAM's clock edges. The testbench sees the ports only and is locked, and mutants are simulated without assertions, so no check of the project's catches it (verification notes, Mutants).
- The equivalence check of the RTL against the netlist leaves 21 of its compare points, the L1 square registers, on 20,000 random cycles.
- The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (its Python module, in `$PYTHON_EXE`, draws the layout picture), Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command and build

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It checks the generated files, runs `lock`, `design`, `bench`, coverage and mutants, the four-state reset check, and the flow to global placement at 888 ps with the checks that apply there, the early check of both configurations among them. The verification notes give its steps and times.

`make signoff` builds everything from the checkout, from synthesis to GDS and the hand-off views, then `scripts/signoff.sh` runs the whole `signoff` of both configurations on the one layout and the project's scripts on it. `SIGNOFF_ARGS=--record make signoff` renews `runs/signoff.csv`. In run r22 the stages to the views took 116 minutes on 8 threads and `scripts/signoff.sh` 40 minutes, beside DRC draws and, at the end, the `--release` runs. CI took 18.0 minutes at 4 threads on a fresh clone beside a flow run (verification notes).

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration and verification notes, review table |
| `rtl/`, `model/` | RTL and reference model |
| `tb/`, `tests/` | testbench, SRAM model, vector generator and vectors, four-state and scan checks |
| `flow/` | Tcl flow by stage, constraints by mode and grade |
| `scripts/` | CI, `make signoff`'s steps and the project's own checks |
| `signoff/` | the sign-off configuration of each grade and the specification's limits |
| `runs/` | run table and records, `signoff.csv` (the recorded figures) |
