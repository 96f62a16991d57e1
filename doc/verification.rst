Verification
============

The block is verified against a bit-exact reference model (``model/yd_model.py``), written from the specification and the interface description. The model is a cycle simulation of the block's registers and predicts ``cmd_ready``, ``dac_valid``, ``dac_data``, ``gate_active`` and ``gate_frame`` in every cycle, including the cycles around reset. ``tests/gen_cases.py`` drives the model with each run's stimulus and writes the inputs and expected outputs of every cycle into ``tests/cases/NAME.hex``. The testbench (``tb/yaqui_dds_tb.sv``) replays the inputs at the falling edge and compares every output at the rising edge, in every cycle in which the model knows the value. The benches use the project's model of the SRAM macro (``tb/fakeram_256x64.sv``), which replaces the word on a write and gives unknown read data after a clock edge with ``ce_in`` low. Since the SRAM clocks are gated by the chip enable, that happens only in ``shift`` mode, and in ``func`` the read data holds the last word read.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Review rows
   * - ``workload``
     - sustained 16-tone workload with chirped envelopes and changing gate samples; throughput figure; activity for power
     - R5, N2
   * - ``gate_steps``
     - gate-voltage steps on all eight channels, latency figure measured against the same run without the step
     - R5
   * - ``collisions``
     - commands to tones in flight, two commands to one tone, pulse start on an active tone and in the end-point write-back, pulse end, end before start, end equal to start, stop on active and idle tones, unknown opcodes, every end-point bit
     - N2
   * - ``envelope``
     - only even points, then only odd points, then pulses over both; point writes while tones are active
     - R2
   * - ``idle_tones``
     - tones idle for many frames before their first pulse, from a random start state
     - R3
   * - ``reset_mid``
     - resets of minimum length in mid-traffic, during point writes at every offset from the read cycle, a word offered in the first cycle after reset, reset values of every context field, resets through ``test_mode``
     - R1, R6, N1
   * - ``reset_random``
     - a minimum-length reset from a random start state, then traffic
     - R1
   * - ``limits``
     - full-scale and saturating outputs, gains at their limits, gain rounding ties, phase wrap, extreme Stark coefficients and samples, ``gate_valid`` low
     -
   * - ``sincos_sweep``
     - every lane passes all 16,384 phases with varied amplitudes
     -
   * - ``held_points``
     - held envelope points: odd points of the word that a tone read last, on every tone, with every envelope point distinct: an odd point rewritten after a pulse ended or stopped at the even point of its word and then started at, odd starts from a fresh tone and after a pulse in the same or another word, restarts to odd points of the same and other words in mid-pulse and in the end-point write-back, pulses across the wrap from 511 to 0 from even and odd points, resets in each cycle of a frame followed by starts at odd points of the words read last, first samples and one-point pulses at odd points, stop and start at one odd point
     - P1, P2
   * - ``phase_step``
     - ``TONE_PHASE_STEP`` on active and idle tones, an idle tone stepped and then played from, steps to the four tones of one lane in consecutive cycles, steps of 0, ``2**27`` and one that wraps past ``2**28``, a step on a tone with a nonzero Stark correction, steps before and after ``PULSE_START`` with the phase-load flag at the tightest spacing, two steps back to back to one tone, a step in the L1 cycle of an end-point sample, a step waiting behind ``ENV_POINT``, reset in the cycle in which a step is taken and one cycle either side, a step offered in the first cycle after reset, and a 0x8 word with bit 37 set to an active tone, which must be ignored
     - E1, S3, S4

At commit 3276563 the bench passed all nine runs of release 1.0 in 0.33 s of simulation, with 100% of lines and 100% of branches covered and no exclusion. The figures are 4.0 tone samples per cycle and 28 cycles of latency. The held envelope point of release 1.1 added the tenth run, ``held_points``, and with it the ten runs take 0.31 s of simulation, 29 s for the ``bench`` check with its build, with 100% of lines and branches still covered. Release 1.2 added the eleventh run, ``phase_step``. Both sign-off configurations read the one design, so each runs all eleven.

The held point was also checked against a copy of the reference model with the held point added, which is not committed. With five faults put into that copy one at a time (the valid bit never cleared by an idle read, cleared one idle read late, the word address not compared, the even half kept instead of the odd one, the held point used at even positions too), ``held_points`` caught every one, and the nine earlier runs caught none of the first two. Two faults cannot be seen at the ports: a reset that leaves the held registers as they were, because every slot has an idle read in cycles 0 to 3 after reset, and slots swapped consistently between tones, because every slot is cleared by an idle read before any point write. Neither do the runs see the clock gating itself, which only the power figure shows.

The generator plans every step of ``phase_step`` in its tone's L1 cycle and fails if a step is not in the issue register then. It also builds the run a second time with each step set to 0, and with the bit-37 word sent as a real step, and fails unless ``dac_data`` differs in each case, so every step of the run is seen at the port. In release 1.2 the step lived in patches to the RTL, model and generator of release 1.1. There the RTL without the step failed the run at cycle 249, an RTL that took the bit-37 word as a step failed at cycle 321, and one that took steps in the wrong slot failed as well. With the eleven runs the patched RTL had 100% of its 464 lines and 214 branches covered, and the mutants check caught 28 of 30 and 19 of 20, with the three survivors of release 1.1. Commit ecf33f9 folded the patches into the RTL, model and generator, and the generator still writes all eleven vector files byte for byte.

Mutants
-------

``signoff`` draws 30 mutants over all modules and 20 in control logic. On the RTL of release 2.0 (commit 2abfe19, CI) the runs cover 100% of 493 lines and 218 branches, and the default draw catches 27 of 30 and 19 of 20, with the survivors of release 1.1 and one in a lane's slot counter, listed below. The runs catch 28 of the 30 and all 20 (commit 3276563). On the RTL of release 1.1 the default draw is the same over all modules, and in control logic it catches 19 of 20; the survivor is listed below with the two of release 1.0. Three other draws (``--seed 2`` and ``--seed 3``, and the draw before the sweep run) left no survivor that an input can expose. The survivors of the default draw change no output, for the reasons below, and the tool's proof did not finish within its minute:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input exposes it
   * - lane 1, ``l6_sin`` loses its reset
     - ``l6_sin`` is used only in products with ``l6_amp_env``, which resets on the same edge, so the products are zero either way. From the next edge ``l6_sin`` loads from the cleared L5 registers in both designs.
   * - lane 1, held point of slot 3, the term ``!l1_active && valid`` of the gate enable stuck at 1
     - The slot then loads whenever its tone is at L2. After a held point is used the slot loads valid = 0, so the tone's next read at an odd point of that word goes to the SRAM instead of the slot. The word cannot change while the tone stays active, so the point is the same. Only the SRAM's clock edges differ.
   * - lane 2's slot counter, bit 1 stuck at 1 (release 2.0, where each lane counts the slot itself)
     - The lane's L1 lookup and its one-hot L2 row both come from that counter, so slots 0 and 2, and 1 and 3, share a held point. A tone then finds its slot cleared or loaded by the other tone and reads the SRAM instead, or finds a point of the same word, which equals the SRAM because no point write runs while a tone is active. Only the SRAM's clock edges differ, and the testbench, which is locked from release 2.0 on, sees the ports only. A design assertion on the counter would not catch it either, because mutants are simulated without assertions, so the survivor stays listed. The RTL of release 2.1 is release 2.0's, and the draw is the same. On the RTL of release 2.2 (run r23) the default draw catches the same 27 of 30 and 19 of 20, with the same four survivors.
   * - lane 3, ``cos_terms``, bit 4 of row 1 stuck at 0 before the first sum
     - Row 1 is always the sine table value, because the negated step is odd. The stuck bit moves the compressor total by 16, but over all 864 table addresses at which that bit is set, the low 20 bits of the total lie at least 225 away from a rounding boundary, so the rounded cosine never changes.

The sweep run catches its mutant (bit 10 of the second compressor of the first level in ``sin_terms``) through two of the eight samples of the one table address that it changes. That catch depends on the run's drawn amplitudes, and about a third of random draws would miss it.

Project checks
--------------

These checks are the project's own. Each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input it was seen to fail on
   * - ``tests/xcheck/run.sh``
     - four-state Icarus simulation from all unknowns: the four control outputs are 0 while ``rst_n`` is low and never unknown after, and ``dac_data`` is known from cycle 0
     - the context file's static clock-gate enable without the OR with reset (``dac_data`` unknown from cycle 24), and ``gate_active`` without its port gating
   * - ``tests/reset_skew/run.sh``
     - Icarus simulation of two copies of the RTL, with ``rst_n`` falling 20 ps before (``early``) and 20 ps after (``skewed``) a clock edge. Just after that edge, or the next one for a late resolution, the registers named by the case take ``early``'s values in ``skewed``, as if the fall had reached them first: the command buffer's entry, count, write pointer and ready register (whole, bit by bit or from a seeded random mask), the point write's read register, the SRAMs of all lanes or of the west lanes, and the reset pipeline's first flop. The fall comes in the cycle in which a ``GAIN`` or a third ``ENV_POINT`` to point 4 is offered, or before the edge that issues, reads or writes an ``ENV_POINT`` to point 5 after a write to another word. After reset every word of all four SRAMs must hold its value from before the fall or, point by point, the new value of a word taken before it, and the four SRAMs must agree. 96 cases
     - the RTL of release 2.1, in which the port gate enabled the buffer: 15 of 96 cases fail, among them point 4 reading the first write (``0xaaaa0001``) after the entry registers missed the word, and points mixed from two words. Variants of the current RTL with the point write's read enable taken from the synchronizer output (6 cases fail), from the reset pipeline's first flop (2), or not gated (18), and with the buffer loaded through ``cmd_ready`` (7)
   * - ``scripts/check_place.sh``
     - no unconstrained endpoint in ``func``, no constraint that names a missing object in either mode, macros inside the core, fixed, on the grid and apart, every supply pin on its net, both supply grids connected. On a global placement (``--global``, as in CI) the supply pins are first tied by the database's own rules, because the cells that the global placement adds are tied only in the place stage, and the grids are checked without the cells, which are not on the rails before legalization.
     - the first placement of this flow, with 8,668 supply pins of repair buffers untied, and a copy of the ``func`` constraints naming a missing port. With ``--global``: the global placement with its global-connect rules removed (5,708 supply pins untied), the same with the ``func`` copy naming a missing port, and one without the 392 M7 to M8 vias of VDD (grid of VDD not connected)
   * - ``scripts/check_floorplan.tcl``
     - utilization, the 2:1 outline, keep-outs, pin sides, macro orientation and edges, scan flops, signal and supply layers, and from the place stage on the scan chains. ``make check-floorplan`` checks the floorplan and the global placement, and ``make check-placed`` the placed database with its chains.
     - a DEF with one west SRAM turned to R0 and moved off the north edge, and ``gate_valid`` moved to the east edge (6 failures), and a stage name that it does not know
   * - ``tests/scan/run.sh``
     - scan shift at 10 ns through all eight chains of the placed netlist, with length and polarity traced from the netlist and checked against the stitch report
     - a netlist with the SI pins of two flops in different chains swapped (chains 3 and 4 fail), and one with a flop's SE moved to ``cmd_valid`` (chain 4 fails)
   * - ``scripts/targets.sh``
     - utilization within 2 points of 52% (on the global placement and the placed database also projected to the final layout), the 2:1 outline, the SLVT share at most 32%, the context file's placed area and its worst read-port slack, and on a routed database the worst setup slack at SS and hold slack at SS and FF into the pre-add, command and context-phase registers (the phase-step paths and the write-back loop). The spare cells by kind and group, with a failure where a cluster lacks a kind, a gate input is off its cluster's tie, a gate output has a load, the spare flop's D is off the tie, its SE is not reached from ``scan_en`` through buffers, its QN drives anything but scan inputs and ``scan_out``, a gate, tie cell or tie net lacks ``dont_touch``, or a control register lies over 30 um from a cluster; and the fix margin of each control group. Timing is read with ``func.sdc``, or with the file named by ``TARGETS_SDC``.
     - DEF copies with five rows removed (aspect 2.025), 2,000 extra buffers (utilization 54.6%), 16,000 cells turned SLVT (35.3%), the context file renamed (its figures unmeasurable), and release 1.2's ECO database of trial r14 t9 with the SLVT cells of the four pre-adds swapped to LVT (pre-add setup -19.9 ps at SS). Copies of run r20's global placement, one fault each: a NAND2 input moved to a register output, an XOR2 output driving a scan input, the spare flop's QN driving a spare inverter, the flag taken off a tie net and a buffer, and the gate front end's cluster moved to the north-east corner (``spare_faults`` 3, 2, 4 and 2, and ``control_register_reach_um`` 53.2)
   * - ``scripts/check_power_sources.sh``
     - the feed points listed as ``power.sources`` in ``signoff/yaqui_dds.toml`` (or the configuration named) are the strap ends of the built grid, on the floorplan (CI) or on the final database. ``signoff/yaqui_dds_1125.toml`` lists the same points.
     - a floorplan drawn with run r06's M9 straps (4.32 um at 10.8 um): every listed M9 point differs and the check fails
   * - ``make check-generated``
     - the sine table, CSD package, vectors and the 941 ps design file (``designs/yaqui_dds.json``) equal their generators' output
     - the sine table scale changed in its generator (the ROM and every vector file differ from the committed ones), and a bench run added to ``design.json`` alone (the copy differs)
   * - ``make check-views``
     - the abstract's signal pins equal the layout's in shape, layer and edge, every M8 and M9 strap is a supply pin, and the obstructions cover exactly M1 to M7. At each corner, at 941 ps with ``func.sdc`` and at 888 ps with ``func_1125.sdc``, the timing models, as a black box under a top of one instance with the block's clock, the grade's period and budgets, driving cell and load, give the block's own worst setup and hold slack at the inputs and outputs of the ``cmd``, ``gate`` and ``dac`` interfaces within 1% or 2 ps, whichever is larger
     - the fast models read in at the slow corner (every row, ``cmd_ready`` hold 150 ps under the flat figure), run r07's views from the earlier flow (every row, 7 to 101 ps over the flat figures, and an abstract with the M8 straps only as slivers at the die edge and obstructions on M8, M9 and the implant layers), and on run r19's views a slow model with the setup arc of ``gate_sample[25]`` made 5 ps tighter (that row fails at both grades, -5.34 ps against a 2 ps limit)

Continuous integration
----------------------

``make ci`` (``scripts/ci.sh``) is the test command, and ``.ci/run`` installs what it uses and calls it. The flow stops at global placement and the checks that apply there run on that database in two lanes. The generated-file checks run first, and the function check and the two reset simulations run beside the flow. Steps that call ``make`` in one build folder stay in one lane, because two makes race on the stage hash files.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Fails on
   * - generated files
     - ``make check-generated``
     - a sine table, CSD package or vector file that differs from its generator's output
   * - function
     - ``signoff run signoff/yaqui_dds.toml --only lock,design,bench,coverage,mutants``
     - any failed check in the eleven bench runs, coverage under 90% of lines or branches
   * - flow to global placement
     - ``make global_place``
     - a crash in synthesis, floorplan or global placement
   * - size
     - ``signoff run signoff/yaqui_dds.toml --only size``
     - a synthesized netlist over 1.5 times the planned cells
   * - placement check
     - ``scripts/check_place.sh --global``
     - an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an untied supply pin, a supply grid that is not connected
   * - targets
     - ``scripts/targets.sh`` on the global placement, at 941 ps
     - utilization (as placed or projected), 2:1 outline or SLVT share out of bounds, a spare cluster that breaks its connection rules, a control register over 30 um from a cluster, or a figure that cannot be measured
   * - early sign-off
     - ``make early``, the early check of both configurations
     - a failed constraint or tap check at either grade
   * - power sources
     - ``scripts/check_power_sources.sh``
     - feed points in the configuration that differ from the strap ends of the floorplan's grid
   * - floorplan check
     - ``make check-floorplan``
     - utilization, outline, keep-outs, pin sides, macro orientation, scan flops, routing layers, an unplaced cell
   * - four-state reset
     - ``tests/xcheck/run.sh``
     - an unknown control output after a minimum-length reset
   * - reset skew
     - ``tests/reset_skew/run.sh``
     - an SRAM point that is not whole, or differs between the SRAMs, after a fall of ``rst_n`` that reaches the command unit's registers and the SRAMs on both sides of an edge

It ends with a line ``N passed, N failed``. The scan chains are stitched in the place stage, which CI does not run, so their checks run in ``make check-placed`` and in the scan flush of ``make signoff``.

The times of ``.ci/run`` below were measured on a fresh clone with an empty ``build/`` and an empty home, at 8 threads unless noted. The two runs with 12 steps still carried release 1.2's ECO lane (its patched copy with its vectors, and its function check), which has since left CI. The current 10 steps took 12.1 minutes at 4 threads on a fresh clone of commit 2abfe19, beside an 8-thread release run, with all 10 passed (the flow to global placement 449 s), and 12.0 minutes at 8 threads on a fresh clone of commit 16fd016, release 2.0, on an otherwise idle machine, with all 10 passed (the flow to global placement 482 s). With the spare cells, on a fresh clone of commit 7b8d2ba at 4 threads beside the 8-thread run r20, the 10 steps took 18.0 minutes, all passed (the flow to global placement 709 s). The reset skew check makes 11 steps, which took 16.2 minutes on a fresh clone of commit aeb9ca6 at 4 threads beside the 8-thread run r23, all passed (the flow to global placement 678 s, the reset skew check 6 s, with 36 cases then), 19.1 minutes on a fresh clone of commit acf4067 at 4 threads beside another CI run, all passed (the reset skew check 12 s, with 96 cases), 17.0 minutes on a fresh clone of commit 7e4b5b6 at 4 threads beside the 8-thread run r25, all passed (the flow to global placement 704 s), and 14.5 minutes on a fresh clone of commit e3a27bc at 8 threads on an otherwise idle machine, all passed (the flow to global placement 623 s).

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps passed
     - Time
     - Conditions
   * - 89c5cf1
     - 12
     - 11.1 min (flow to global placement 483 s)
     - otherwise idle machine
   * - d64d629
     - 12
     - 13.0 min
     - 4 threads beside an 8-thread release run
   * - 6d463a6
     - 10
     - 12.6 min
     -
   * - 07e7152
     -
     - 12.1 min
     - 4 threads beside an 8-thread release run
   * - 11aa30b
     -
     - 10.8 min (flow to global placement 480 s)
     - otherwise idle machine
   * - 0640cea
     -
     - 9.4 min (flow to global placement 410 s)
     -
   * - 568d233
     -
     - 11.1 min
     - 4 threads beside an 8-thread run

Sign-off run
------------

``make signoff`` builds every stage from the checkout to GDS (synthesis, floorplan, placement with scan, clock tree, global and detailed route, the ECO stage for hold and setup, final and GDS) and the views. The flow implements against ``flow/constraints/func_1125.sdc``. ``scripts/signoff.sh`` then runs these steps on the one layout:

1. the whole ``signoff run`` of ``signoff/yaqui_dds.toml`` (941 ps) in both modes
2. the whole ``signoff run`` of ``signoff/yaqui_dds_1125.toml`` (888 ps) in both modes, on the same results folder (``build/flow/results``)
3. the scan flush through every chain of the final netlist
4. the four-state reset check
5. the reset skew check
6. the targets script on the final database at 941 ps
7. the targets script again at 888 ps (``TARGETS_SDC=flow/constraints/func_1125.sdc``)
8. the read-back of the views

Both configurations read ``flow/constraints/shift.sdc`` in ``shift``, since scan shift is 100 MHz in both grades. The script prints one line a step with its time and both sign-off verdicts, and fails unless every step passes and each verdict is PASS or OPEN. In run r25 of release 2.3 the stages to the views took 102 minutes on 8 threads and ``scripts/signoff.sh`` 32 minutes, beside CI and then DRC draws (run r23: 99 and 52 minutes, run r22 of release 2.1: 116 and 40 minutes, run r19 of release 2.0: 92 and 28 minutes). For release 1.1 alone the earlier form took 88 minutes on 8 threads in run r09 on an otherwise idle machine (detailed route 39 minutes, the views 15.5 and ``scripts/signoff.sh`` 13.5, of which the sign-off run took 10), and 113 minutes in run r13 beside other runs. Run r15 of release 1.2, which also built and judged the ECO, took 187 minutes beside other runs. ``SIGNOFF_ARGS=--record make signoff`` renews ``runs/signoff.csv``, which is then committed, and ``signoff run CONFIG --release`` on the same build judges the recorded figures and the lock as well.

Not run
-------

The sign-off runs of each release (``make signoff`` from a fresh clone, then ``signoff run --release`` on the same build) ran every check of ``signoff``, and four had nothing to judge: ``frozen`` (neither configuration freezes anything, while release 1.2's ECO configuration froze ports, pins, pin order, outline, placement and clock tree against release 1.1's final database), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is rebuilt from another) and ``levels`` (one flat level). ``faults`` had nothing to judge either, because no fault is planted in a copy of the project, and ``record`` is judged by the ``--release`` run against the figures that the first run wrote to ``runs/signoff.csv``. The checks that ran left these parts out, as their notes say:

.. list-table::
   :header-rows: 1

   * - Check
     - Left out or estimated
   * - ``equiv``, ``rtl``
     - compared with ``scan_en`` and ``test_mode`` at 0 only, so the scan outputs are not compared; in ``rtl`` 20 of 24,042 compare points in release 1.1 (21 of 21,962 in release 1.0, 22 of 24,042 in release 1.2, 23 of 23,877 in release 2.2, 25 of 23,877 in release 2.3), the L1 square registers, rest on 20,000 random cycles, not on a proof. In release 1.2 the ECO's ``equiv`` compared its netlist with a new synthesis of the patched RTL, whose structure differs everywhere, and proved the L1 square registers only with ``patience = 4``
   * - ``crossings``
     - ``shift`` mode only shifts the chains and was not searched; the reset's crossing in ``shift`` is listed with a reason and not verified
   * - ``drc``
     - the deck runs on 56 of the die's 276 windows a draw; further draws with ``--seed`` are listed with each release's record, and windows that no draw reached are unchecked by the deck; markers of rules that stock blocks also break are not judged; the SRAMs are black boxes taken as their LEF pins
   * - ``lvs``
     - the kit has no LVS deck, so the metal and vias of the GDS were traced to the cells' pins and no device was extracted
   * - ``slack``, ``power``, ``ir``
     - the SRAM has a typical view only, so paths through it, the power and the IR drop are estimates; the power has no glitches, since its activity comes from a simulation without cell delays
   * - ``routing``
     - nets with a non-default rule were held to the technology LEF's spacing, not to that rule's

The project's own scripts leave these parts out. The views are read back at the two grades' periods and budgets, not at any other. The scan flush checks shifting only, with zero delays and no capture cycle. The four-state check starts from all unknowns and runs one short sequence. The reset skew check has zero delays and makes the skew by copying register values at one or two edges, so it covers the registers that it names, with every tone idle, and no other placement of the fall. The model and the bench share the specification, so a fault in the specification itself is not found by comparing them. The clock gating that saves power is seen by no bench run (a gate stuck open changes no output), only by the power figure of the sign-off run.
