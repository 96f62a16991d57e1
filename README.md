# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. `TONE_PHASE_STEP` adds a step to a tone's phase for Z rotations done as frame changes. The block is one flat hard macro on ASAP7 with four `fakeram_256x64` SRAMs, and one layout serves two speed grades, 1.0625 GHz (941 ps) and 1.125 GHz (888 ps), with the same outline, pins and function, cycle for cycle at every port. Release 2.3 is signed off at both grades. It mends the command link's behaviour when `rst_n` falls, which release 2.2 carried without being signed off (see Releases). From release 2.1 the layout carries 12 clusters of spare cells among its control logic, so that a fault found after tape-out can be fixed by a change of the metal masks alone.

![placement of release 2.3](runs/r25/layout.png)

The picture is the final placement of run r25, release 2.3, drawn from its DEF by `scripts/layout_png.py`, each unit in its colour under the see-through M8 and M9 straps, with each spare cluster in a black box. The four SRAMs (dark grey) stand in two columns beside the west and east edges, with the gate front end (light teal) in the west strip and the second filter (dark teal) in the east strip. Lane 0 (red) fills the north-west, lane 1 (orange) the south-west, lane 2 (green) the north and north-east and lane 3 (blue) the south-east, around the context file (violet) in the centre, with the command unit (yellow) under the north pins and the summation (pink) and the first filter (olive) east of the centre.

## Targets and results

All figures are from run r25 (release 2.3) on its one final layout.

| Target | Limit | 1.0625 GHz grade (941 ps) | 1.125 GHz grade (888 ps) |
|---|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 | 4.0 (same cycles) |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles | 28 cycles |
| bit-exact against the model | every output, every cycle | 11 of 11 runs pass on the RTL; the synthesized and final netlists pass from three random starts and from all ones (gatesim) | same netlists and runs |
| line and branch coverage | 90% each | 100% of 493 lines, 100% of 218 branches | same |
| mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 (survivors in the verification notes) | same |
| power at TT, sustained workload | at most 50.2 mW; at most 52.7 mW | 49.08 mW | 51.54 mW |
| cells | at most 107,000 planned | 73,687 at synthesis, 76,175 final (10,188.2 um2), 108 of them spare | same layout |
| setup and hold, SS, TT and FF, both modes, 5% OCV | no negative slack | setup +37.7 ps (SS, `gate_sample[32]` to `u_gate_io.sample_q[32]`), hold +7.7 ps (FF, a scan link from lane 0's L5 active register to an L2 register) | setup +12.4 ps (SS, lane 2's SRAM read data to `g_lane[2].u_lane.l2_base[27]`), hold +7.7 ps (FF, same path) |
| clock-pin slew at TT | at most 60 ps | 40.8 ps | same |
| port-register skew against the mean arrival | 5% of the period: 47.05 ps; 44.4 ps | 27.0 ps (SS), 19.2 ps (FF), 287 port registers | same |
| slew, capacitance | Liberty's limits | slew 244.2 ps (SS) against 320 ps, capacitance 10.1 fF (FF) against 23.0 fF | same |
| utilization | 52% +-2 points | 53.97% with the SRAMs | same layout |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um, die 228.96 by 114.48 um (26,211 um2); pins as in release 2.1 | same |
| SLVT share | at most 32% of cells | 18.05% | same layout |
| context file, placed area and worst read-port slack | reported | 1,165.8 um2 in 7,551 cells; read port +136.0 ps at SS, extracted | +83.0 ps |
| static IR drop per rail | 2.5% | 1.53% VDD, 1.52% VSS (an estimate, as power) | 1.62% VDD, 1.61% VSS |
| routing | M1 to M7 for signals, M8 and M9 for power | 0 router markers, no open or short | same layout |
| DRC and LVS | no class beyond a stock block's | No judged marker in the default draws of both sign-off runs and 18 seeded draws of 56 windows on this layout, which reached 227 of the die's 276 windows, every tile that holds a spare cell among them; only markers of rules that stock blocks break too. LVS passed (metal traced to cell pins, no device deck for the kit) | same layout |
| spare cells | every control register within 30 um of a cluster, no spare input untied or output loaded | 12 clusters, 11.37 um2; farthest control register 22.8 um; no fault | same layout |
| timing views | each interface row within 1% or 2 ps of the flat timing | every row within 0.60 ps, every output row within 0.20 ps, at SS, TT and FF | same |

The figures not measured by `signoff` come from `scripts/targets.sh` on the final database, at each grade's constraints, and the timing views' row from `make check-views`.

## Spare cells

Each cluster holds an `INVx1`, `NAND2xp5`, `NOR2xp33`, `AOI22xp5`, `OAI22xp5`, `XOR2xp5` and `BUFx2`, all LVT, a scan flop `SDFHx1` and one `TIELOx1` that ties every gate input and the flop's D low (0.948 um2 a cluster). The gates' outputs are open, and the gates, the tie cell and its net are `dont_touch`. The flop is clocked by the tree, its SE is on `scan_en`, and it is a link of a scan chain like any other flop. The global placement stage spreads the 12 clusters over the 771 control registers of the command unit, the gate front end, the summation and output control and each lane's control, held-point and phase-step registers, off the SRAMs and their channels (specification, Spare cells). Twelve is what the utilization band leaves room for: release 2.0 ended 21.8 um2 under its top. A fix that adds one spare gate costs its delay and the wire to the cluster and back, and in metal no Vt can change, so the specification lists, for each control group, the slack that such a fix would leave. At 888 ps it is negative on the gate front end's worst path and on the phase-step registers of all four lanes, and at 941 ps on the gate front end's, so a fix on those paths needs new base layers.

## Release 2.3 against release 2.1

Release 2.3 mends the command unit's reset behaviour. The command buffer loads on its own ready register, so the asynchronous port gate that drops `cmd_ready` as `rst_n` falls gates the port alone, and no envelope read starts once the reset pipeline's second flop holds the reset. A fall of `rst_n` near a clock edge could otherwise reach some of the buffer's flops before the edge and others after it, and replay a stale or mixed word into the envelope SRAMs, which keep their contents through reset. The interface description (Reset) states what a word offered as `rst_n` falls does, and `tests/reset_skew/run.sh` checks it. The mend was rebuilt from synthesis rather than made with the spare cells, because no database of release 2.1 was left on this machine. Hold repair now pads with the delay cells `HB1xp67` to `HB4xp67`, which give about twice a `BUFx2`'s delay for their area, and the timing models' clock-to-output arcs are measured in the block at seven loads (integration notes, Hand-off views). Every figure below is at 941 ps unless it names 888 ps.

| Figure | Release 2.1 (r22) | Release 2.3 (r25) |
|---|---|---|
| worst setup at SS | +31.2 ps; +12.2 ps at 888 ps | +37.7 ps; +12.4 ps at 888 ps |
| worst hold at FF, at SS | +2.4 ps, +11.6 ps | +7.7 ps, +28.9 ps |
| pre-add (into `l1_base`), setup at SS | +79.6 ps; +26.6 ps at 888 ps | +71.5 ps; +18.5 ps at 888 ps |
| write-back loop, setup at SS | +104.0 ps; +51.0 ps at 888 ps | +105.0 ps; +52.0 ps at 888 ps |
| command registers, setup at SS | +110.0 ps; +80.0 ps at 888 ps | +149.5 ps; +119.5 ps at 888 ps |
| worst gate output, setup at SS | +107.4 ps; +88.4 ps at 888 ps | +79.8 ps; +60.8 ps at 888 ps, from the reset synchronizer |
| power at TT, sustained workload | 49.16 mW; 51.62 mW at 888 ps | 49.08 mW; 51.54 mW at 888 ps |
| hold cells, timing-repair buffers | 699 buffers, 868 | 395 `HB4xp67`, 50 `BUFx2` and one `BUFx4`, 987 |
| cells at synthesis, final | 73,664, 76,268 | 73,687, 76,175 |
| cell area, utilization | 10,177.4 um2, 53.92% | 10,188.2 um2, 53.97% |
| SLVT share | 17.78% | 18.05% |
| wire length | 305,673 um | 303,184 um |
| port-register skew at SS | 17.0 ps | 27.0 ps |
| IR drop, VDD and VSS | 1.68%, 1.38% | 1.53%, 1.52% |
| timing views, worst row | 1.22 ps | 0.60 ps |

## Releases

Release 2.3 (commit 3e616a8) is signed off at both grades. It was built by run r25 (`runs/r25-release.rst`), one uninterrupted `SIGNOFF_ARGS=--record make signoff` from a fresh clone of commit 7e4b5b6 beside the lock with an empty `build/`: SIGNOFF PASS at both grades (28 passed each) and all 8 of the project's steps passed. `signoff run --release` of both configurations on the same build at 3e616a8 gave SIGNOFF PASS (29 passed each). Commit 3e616a8 adds to 7e4b5b6 the recorded figures and run r25's files and removes `signoff/pending`, whose two rows (utilization and one timing-view row of release 2.2) are closed. It changes no input of the flow. Later commits on main add the run records, the DRC draws, the documents and this README. Release 2.2 (commit 4add173, run r23) carried the same RTL and passed the whole `signoff` run, but missed the utilization band (54.02%) and the views read-back (`gate_active[0]`, 2.27 ps), so it was not signed off. A tag does not travel with a fresh clone, so releases are named by commit.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 2.3 | 3e616a8 | r25 | the command unit's reset mend, hold padded with delay cells, measured clock-to-output arcs in the timing models |
| 2.2 | 4add173 | r23 | the command unit's reset mend; not signed off (utilization and one timing-view row, by small margins) |
| 2.1 | 18902c0 | r22 | release 2.0 with 12 spare-cell clusters for metal-only changes |
| 2.0 | 16fd016 | r19 | 1.0625 and 1.125 GHz grades from one layout, phase step in the RTL |
| 1.2 | 0b4f93d | r15 | phase step as an ECO on release 1.1's layout |
| 1.1 | 64a3a2e | r13 | power: held envelope points, gated SRAM clocks |
| 1.0 | a7d06b5 | r10 | first sign-off |

Each release rebuilds from its own commit: a fresh clone checked out at it, beside the locked limits, with an empty `build/`, then `make signoff`.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model and the RTL with the phase step and the reset mend; the testbench with eleven runs, coverage and mutants; the flow from synthesis to GDS at 888 ps with scan, spare cells, clock tree, routing and an ECO stage for hold and setup; the whole `signoff` run of both grades on the one layout; the project's own scripts on it (scan flush through all eight chains, four-state reset check, reset skew check, targets with the spare checks at 941 and at 888 ps, views read-back at both grades); the hand-off views, with a constraint file for each grade. `design.json` names the flow's constraints and its 888 ps target, and the 941 ps configuration reads a copy with its own clock (`designs/yaqui_dds.json`).

Open:

- DRC. The deck runs on a sample of 56 windows a draw, weighted by the logic cells that each holds. On run r25's layout the default draw and 18 seeded draws found no judged marker and reached 227 of the die's 276 windows (`runs/r25/drc_windows.txt`), every one of the 14 tiles that hold a spare cell among them. Of the 49 windows that no draw reached, 23 lie over the two SRAM columns (columns 2 and 19), which hold no logic cells, and the others in the corners and along the short edges beside the strips. They are checked only by the router's own checker and the wire trace of `lvs`.
- Fix margins. A metal-only fix that puts a spare gate on the worst path of the gate front end or of a phase-step register group would fail setup at 888 ps, and on the gate front end's also at 941 ps (specification, Spare cells). Other paths of those groups can have more room.
- The root of the register tree still has delay buffers that balance it against the gated branches (review row G4); a tree whose gated branches need none was not found.
- Mutants: three survive the default draw over all modules and one in control logic, as in release 2.0. One is a lane's slot counter bit stuck at 1, which makes two slots share a held point and changes only the SRAM's clock edges. The testbench sees the ports only and is locked, and mutants are simulated without assertions, so no check of the project's catches it (verification notes, Mutants).
- The equivalence check of the RTL against the netlist leaves 25 of its compare points, the L1 square registers, on 20,000 random cycles.
- The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (its Python module, in `$PYTHON_EXE`, draws the layout picture), Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command and build

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It checks the generated files, runs `lock`, `design`, `bench`, coverage and mutants, the four-state reset check, the reset skew check, and the flow to global placement at 888 ps with the checks that apply there, the early check of both configurations among them. The verification notes give its steps and times.

`make signoff` builds everything from the checkout, from synthesis to GDS and the hand-off views, then `scripts/signoff.sh` runs the whole `signoff` of both configurations on the one layout and the project's scripts on it. `SIGNOFF_ARGS=--record make signoff` renews `runs/signoff.csv`. In run r25 the stages to the views took 102 minutes on 8 threads and `scripts/signoff.sh` 32 minutes. CI took 17.0 minutes at 4 threads on a fresh clone beside a flow run (verification notes).

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration and verification notes, review table |
| `rtl/`, `model/` | RTL and reference model |
| `tb/`, `tests/` | testbench, SRAM model, vector generator and vectors, four-state and scan checks |
| `flow/` | Tcl flow by stage, constraints by mode and grade |
| `scripts/` | CI, `make signoff`'s steps and the project's own checks |
| `signoff/` | the sign-off configuration of each grade and the specification's limits |
| `runs/` | run table and records, `signoff.csv` (the recorded figures) |
