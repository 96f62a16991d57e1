# Yaqui-DDS

Yaqui-DDS is one drive channel of a silicon spin-qubit controller: a 16-tone electron-spin-resonance drive synthesizer that sums its tones into one complex 16-bit sample a cycle for an external I/Q upconverter. Four lanes each produce one tone sample a cycle (phase update with a Stark-shift correction from a gate-voltage sample, sine and cosine, a chirped envelope from the lane's own SRAM), and two half-band interpolators with CSD coefficients raise the frame rate to the DAC rate. It is built as one flat hard macro on ASAP7 at 941 ps (1.0625 GHz), with four `fakeram_256x64` SRAMs.

![placement of run r03](runs/r03/placed.png)

The picture is the placement of run r03: lanes in red, orange, green and blue, the context file in purple, the command unit in yellow, the gate front end in cyan, summation in pink, the filters in olive and teal, SRAMs in dark grey.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| tone samples per cycle | at least 4.0 | 4.0 | bench `workload`, 3276563 |
| gate sample to first DAC sample | at most 32 cycles | 28 cycles | bench `gate_steps`, 3276563 |
| bit-exact against the model | every output, every cycle | 9 of 9 runs pass | bench, 3276563 |
| line and branch coverage | 90% each | 100% lines, 100% branches | `signoff --only coverage`, 3276563 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (both survivors shown equivalent in `doc/verification.rst`) | `signoff --only mutants`, 3276563 |
| cells | at most 107,000 | 72,309 at synthesis | synthesis of r03, ecaa1c7 |
| setup at SS, placed, ideal clock | WNS no worse than -47 ps (trial target) | -29.4 ps (TNS -380 ps) | r03, ecaa1c7 |
| utilization at floorplan | 52% | 50.3% (50.8% with taps) | r03, ecaa1c7 |
| outline | 2:1, long north and south edges | core 220.32 by 110.16 um | r03, ecaa1c7 |
| SLVT share | at most 32% of cells | 12.9% of placed cells (17.2% at synthesis) | r03, ecaa1c7 |
| context file, placed area | reported | 1,166 um2 in 7,567 cells | r03, ecaa1c7 |
| context file, worst read-port slack | reported | +578.7 ps at SS, placed, ideal clock | r03, ecaa1c7 |
| setup and hold, SS and FF, 5% OCV | no negative slack | after global route: setup -0.12 ps (SS), hold +9.8 ps (FF); not routed | r05, ea763d4 |
| static IR drop per rail | 2.5% | not run | |
| DRC and LVS | no class beyond a stock block's | not run | |

The design is not signed off. Placement is the last stage run so far; clock tree, routing, GDS and a whole `signoff` run are the next work, and every miss they show will be listed in `signoff/pending`.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface and ordering rules (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model (`model/yd_model.py`), the full RTL at four lanes, the self-checking testbench with eight runs, coverage and mutants, the four-state reset check, and the flow through placement with its checks.

Open: the clock tree and global route are run (r05: setup -0.12 ps at SS after global route, hold +9.8 ps at FF, no overflow), but detailed route was stopped after its first pass with 12,247 violations, so there is no routed database, GDS, power or IR-drop analysis, no whole `signoff` run and no RTL freeze. The scan flush (`make scan-flush`) passes on the placed netlist. The design is one flat level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit c6f1867 (see the specification, RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It runs, in order:

| Step | Command | Fails on |
|---|---|---|
| generated files | `make check-generated` | a sine table, CSD package or vector file that differs from its generator's output |
| function | `signoff run signoff/yaqui_dds.toml --only lock,design,bench,coverage,mutants` | any failed check, coverage under 90% of lines or branches |
| flow to placement | `make place` | a crash, an illegal placement |
| size | `signoff run signoff/yaqui_dds.toml --only size` | a synthesized netlist over 1.5 times the planned cells |
| placement check | `scripts/check_place.sh` | an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an untied supply pin |
| targets | `scripts/targets.sh build/flow/results/placed.odb` | utilization, 2:1 outline or SLVT share out of bounds, or a figure that cannot be measured |
| early sign-off | `make early` | a failed constraint or tap check |
| power sources | `scripts/check_power_sources.sh` | feed points in `signoff/yaqui_dds.toml` that differ from the strap ends of the built grid |
| floorplan check | `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan flops, routing layers |
| four-state reset | `tests/xcheck/run.sh` | an unknown control output after a minimum-length reset |

It ends with a line `N passed, N failed`.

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
| `runs/` | run table and records |

`build/` is left out of the repository; every result rebuilds from the committed files.
