# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. `TONE_PHASE_STEP` adds a step to a tone's phase for Z rotations done as frame changes. The block is one flat hard macro on ASAP7 with four `fakeram_256x64` SRAMs, and one layout serves two speed grades, 1.0625 GHz (941 ps) and 1.125 GHz (888 ps), with the same outline, pins and function, cycle for cycle at every port. Release 2.1 is signed off at both grades. Release 2.2 mends the command link's behaviour when `rst_n` falls, and passed the whole `signoff` run at both grades, but two of the project's own checks miss by small margins, so it is not signed off (see Releases). From release 2.1 the layout carries 12 clusters of spare cells among its control logic, so that a fault found after tape-out can be fixed by a change of the metal masks alone.

![placement of release 2.2](runs/r23/layout.png)

The picture is the final placement of run r23, release 2.2, drawn from its DEF by `scripts/layout_png.py`, each unit in its colour under the see-through M8 and M9 straps, with each spare cluster in a black box. The four SRAMs (dark grey) stand in two columns beside the west and east edges, with the gate front end (light teal) in the west strip and the second filter (dark teal) in the east strip. Lane 0 (red) fills the north-west, lane 1 (orange) the south-west, lane 2 (green) the north and north-east and lane 3 (blue) the south-east, around the context file (violet) in the centre, with the command unit (yellow) under the north pins and the summation (pink) and the first filter (olive) east of the centre.

## Targets and results

All figures are from run r23 (release 2.2) on its one final layout. The two misses are marked in bold and listed in `signoff/pending`.

| Target | Limit | 1.0625 GHz grade (941 ps) | 1.125 GHz grade (888 ps) |
|---|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 | 4.0 (same cycles) |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles | 28 cycles |
| bit-exact against the model | every output, every cycle | 11 of 11 runs pass on the RTL; the synthesized and final netlists pass from three random starts and from all ones (gatesim) | same netlists and runs |
| line and branch coverage | 90% each | 100% of 493 lines, 100% of 218 branches | same |
| mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 (survivors in the verification notes) | same |
| power at TT, sustained workload | at most 50.2 mW; at most 52.7 mW | 49.21 mW | 51.68 mW |
| cells | at most 107,000 planned | 73,687 at synthesis, 76,485 final (10,199.6 um2), 108 of them spare | same layout |
| setup and hold, SS, TT and FF, both modes, 5% OCV | no negative slack | setup +32.9 ps (SS, `gate_sample[67]` to `u_gate_io.sample_q[67]`), hold +7.6 ps (FF, a scan link between two L7 registers of lane 2) | setup +12.3 ps (SS, lane 2's SRAM read data to `g_lane[2].u_lane.l2_base[27]`), hold +7.6 ps (FF, same path) |
| clock-pin slew at TT | at most 60 ps | 44.5 ps | same |
| port-register skew against the mean arrival | 5% of the period: 47.05 ps; 44.4 ps | 27.0 ps (SS), 19.9 ps (FF), 287 port registers | same |
| slew, capacitance | Liberty's limits | slew 238.7 ps (SS) against 320 ps, capacitance 10.1 fF (FF) against 23.0 fF | same |
| utilization | 52% +-2 points | **54.02% with the SRAMs, a miss** | same layout |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um, die 228.96 by 114.48 um (26,211 um2); pins as in release 2.1 | same |
| SLVT share | at most 32% of cells | 17.98% | same layout |
| context file, placed area and worst read-port slack | reported | 1,165.9 um2 in 7,551 cells; read port +139.8 ps at SS, extracted | +86.8 ps |
| static IR drop per rail | 2.5% | 1.53% VDD, 1.53% VSS (an estimate, as power) | 1.62% VDD, 1.62% VSS |
| routing | M1 to M7 for signals, M8 and M9 for power | 0 router markers, no open or short | same layout |
| DRC and LVS | no class beyond a stock block's | No judged marker in the default draws of both sign-off runs and 18 seeded draws of 56 windows on this layout, which reached 227 of the die's 276 windows, every tile that holds a spare cell among them; only markers of rules that stock blocks break too. LVS passed (metal traced to cell pins, no device deck for the kit) | same layout |
| spare cells | every control register within 30 um of a cluster, no spare input untied or output loaded | 12 clusters, 11.37 um2; farthest control register 22.8 um; no fault | same layout |
| timing views | each interface row within 1% or 2 ps of the flat timing | **`gate_active[0]` setup at SS 2.27 ps optimistic, a miss**; every other row within 1.56 ps | same row, 2.27 ps |

The figures not measured by `signoff` come from `scripts/targets.sh` on the final database, at each grade's constraints, and the timing views' row from `make check-views`.

## Spare cells

Each cluster holds an `INVx1`, `NAND2xp5`, `NOR2xp33`, `AOI22xp5`, `OAI22xp5`, `XOR2xp5` and `BUFx2`, all LVT, a scan flop `SDFHx1` and one `TIELOx1` that ties every gate input and the flop's D low (0.948 um2 a cluster). The gates' outputs are open, and the gates, the tie cell and its net are `dont_touch`. The flop is clocked by the tree, its SE is on `scan_en`, and it is a link of a scan chain like any other flop. The global placement stage spreads the 12 clusters over the 771 control registers of the command unit, the gate front end, the summation and output control and each lane's control, held-point and phase-step registers, off the SRAMs and their channels (specification, Spare cells). Twelve is what the utilization band leaves room for: release 2.0 ended 21.8 um2 under its top. A fix that adds one spare gate costs its delay and the wire to the cluster and back, and in metal no Vt can change, so the specification lists, for each control group, the slack that such a fix would leave. At 888 ps it is negative on the gate front end's worst path and on the phase-step registers of lanes 0, 1 and 3, and 0.5 ps on lane 2's, so a fix on those paths needs new base layers.

## Release 2.2 against release 2.1

Release 2.2 mends the command unit's reset behaviour. The command buffer loads on its own ready register, so the asynchronous port gate that drops `cmd_ready` as `rst_n` falls gates the port alone, and no envelope read starts once the reset pipeline's second flop holds the reset. A fall of `rst_n` near a clock edge could otherwise reach some of the buffer's flops before the edge and others after it, and replay a stale or mixed word into the envelope SRAMs, which keep their contents through reset. The interface description (Reset) states what a word offered as `rst_n` falls does, and `tests/reset_skew/run.sh` checks it. The fix is an RTL change, rebuilt from synthesis (run r23) rather than made with the spare cells, because no database of release 2.1 was left on this machine and a full run was as quick as rebuilding release 2.1 first. Every figure below is at 941 ps unless it names 888 ps.

| Figure | Release 2.1 (r22) | Release 2.2 (r23) |
|---|---|---|
| worst setup at SS | +31.2 ps; +12.2 ps at 888 ps | +32.9 ps; +12.3 ps at 888 ps |
| worst hold at FF, at SS | +2.4 ps, +11.6 ps | +7.6 ps, +27.4 ps |
| pre-add (into `l1_base`), setup at SS | +79.6 ps; +26.6 ps at 888 ps | +72.8 ps; +19.8 ps at 888 ps |
| write-back loop, setup at SS | +104.0 ps; +51.0 ps at 888 ps | +108.0 ps; +55.0 ps at 888 ps |
| command registers, setup at SS | +110.0 ps; +80.0 ps at 888 ps | +118.8 ps; +88.8 ps at 888 ps |
| worst gate output, setup at SS | +107.4 ps; +88.4 ps at 888 ps | +79.5 ps; +60.5 ps at 888 ps, from the reset synchronizer |
| power at TT, sustained workload | 49.16 mW; 51.62 mW at 888 ps | 49.21 mW; 51.68 mW at 888 ps |
| hold buffers, timing-repair buffers | 699, 868 | 768, 974 |
| cells at synthesis, final | 73,664, 76,268 | 73,687, 76,485 |
| cell area, utilization | 10,177.4 um2, 53.92% | 10,199.6 um2, 54.02% |
| SLVT share | 17.78% | 17.98% |
| wire length | 305,673 um | 306,075 um |
| port-register skew at SS | 17.0 ps | 27.0 ps |
| IR drop, VDD and VSS | 1.68%, 1.38% | 1.53%, 1.53% |

The mend adds 23 cells at synthesis. The new run placed and repaired the netlist differently, and its 69 more hold buffers and 106 more repair buffers took utilization 0.02 points over the band. Release 2.1 had 18 um2 of room under the band's top, which is about what a rebuild moves.

## Releases

Release 2.1 (commit 18902c0) is the last release that is signed off. Release 2.2 is commit 4add173, built by run r23 (`runs/r23-release.rst`), one uninterrupted `SIGNOFF_ARGS=--record make signoff` from a fresh clone of commit 41b0e21 beside the lock with an empty `build/`. The whole `signoff` run gave SIGNOFF PASS at both grades, but the project's targets script (utilization 54.02% against 52 +-2 points) and views read-back (`gate_active[0]`, 2.27 ps against 2 ps) failed, so release 2.2 is not signed off, and both misses stand in `signoff/pending`. `signoff run --release` of both configurations on the same build at 4add173 gave SIGNOFF PASS (29 passed each), since `signoff` does not judge the project's rows. Commit 4add173 adds to 41b0e21 the recorded figures, the pending rows, run r23's files, the documents of the reset mend, three corrections of the interface and specification (`dac_data` after `rst_n` falls, the latency sentence, a stopped clock), and the reset skew check's cases with point writes under way. It changes no input of the flow, and of the inputs of `signoff` only adds the pending rows. Later commits on main add run r23's record, its DRC draws and this README, and move the compile step that the two reset simulations share into `tests/sim_setup.sh`, which changes no check's cases or verdicts. A tag does not travel with a fresh clone, so releases are named by commit.

| Release | Commit | Run | What it is |
|---|---|---|---|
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

- Utilization. Run r23's final layout uses 54.02% of the core, 0.02 points (about 5 um2) over the band's top (`signoff/pending`). The reset mend adds 23 cells at synthesis. The rest is the rebuild's placement and repair, with 69 more hold buffers and 106 more timing-repair buffers than release 2.1, which had 18 um2 of room. Of the 689 hold buffers of the clock-tree stage, 386 pad the 97 gate inputs, whose hold budget starts at 0 ps. No area recovery has been tried yet.
- Timing views. At SS the model of `gate_active[0]` gives 2.27 ps more setup slack than the flat timing at both grades, over the 2 ps that `make check-views` allows (`signoff/pending`). That port's worst path now starts at the reset synchronizer's output and runs through the port gate. The cause of the larger model error on this path was not found.
- DRC. The deck runs on a sample of 56 windows a draw, weighted by the logic cells that each holds. On run r23's layout the default draw and 18 seeded draws found no judged marker and reached 227 of the die's 276 windows (`runs/r23/drc_windows.txt`), every one of the 15 tiles that hold a spare cell among them. Of the 49 windows that no draw reached, 23 lie over the two SRAM columns (columns 2 and 19), which hold no logic cells, and the others in the corners and along the short edges beside the strips. They are checked only by the router's own checker and the wire trace of `lvs`.
- Fix margins. A metal-only fix that puts a spare gate on the worst path of the gate front end or of the phase-step registers would fail setup at 888 ps (specification, Spare cells). Other paths of those groups can have more room.
- The root of the register tree still has delay buffers that balance it against the gated branches (review row G4); a tree whose gated branches need none was not found.
- Mutants: three survive the default draw over all modules and one in control logic, as in release 2.0. One is a lane's slot counter bit stuck at 1, which makes two slots share a held point and changes only the SRAM's clock edges. The testbench sees the ports only and is locked, and mutants are simulated without assertions, so no check of the project's catches it (verification notes, Mutants).
- The equivalence check of the RTL against the netlist leaves 23 of its compare points, the L1 square registers, on 20,000 random cycles.
- The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (its Python module, in `$PYTHON_EXE`, draws the layout picture), Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command and build

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It checks the generated files, runs `lock`, `design`, `bench`, coverage and mutants, the four-state reset check, the reset skew check, and the flow to global placement at 888 ps with the checks that apply there, the early check of both configurations among them. The verification notes give its steps and times.

`make signoff` builds everything from the checkout, from synthesis to GDS and the hand-off views, then `scripts/signoff.sh` runs the whole `signoff` of both configurations on the one layout and the project's scripts on it. `SIGNOFF_ARGS=--record make signoff` renews `runs/signoff.csv`. In run r23 the stages to the views took 99 minutes on 8 threads and `scripts/signoff.sh` 52 minutes, beside DRC draws. CI took 16.2 minutes at 4 threads on a fresh clone beside a flow run (verification notes).

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration and verification notes, review table |
| `rtl/`, `model/` | RTL and reference model |
| `tb/`, `tests/` | testbench, SRAM model, vector generator and vectors, four-state and scan checks |
| `flow/` | Tcl flow by stage, constraints by mode and grade |
| `scripts/` | CI, `make signoff`'s steps and the project's own checks |
| `signoff/` | the sign-off configuration of each grade and the specification's limits |
| `runs/` | run table and records, `signoff.csv` (the recorded figures) |
