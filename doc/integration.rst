Integration notes
=================

Yaqui-DDS is delivered as one flat hard macro with a single clock. Release 2.1 is one layout built from the RTL, with spare cells for metal-only changes, and signed off at two speed grades, 1.0625 GHz (941 ps) and 1.125 GHz (888 ps). The flow implements it against the 888 ps constraints, so the 941 ps grade has margin beyond its own. These notes give what the controller's top level needs in order to place, connect, time and power the block. The port behaviour is in the interface description and the timing of the internal pipeline in the specification. Each measured figure below names its run and release.

Placement and pins
------------------

The macro is a 2:1 rectangle with its long edges north and south: a die of 228.96 by 114.48 um around a core of 220.32 by 110.16 um. Pins lie on M5 on the north and south edges and on M4 on the east and west edges. Release 2.0 keeps the outline, and its floorplan places the pins on the same edges and layers by the same constraints. The table below gives every signal pin of run r10 (release 1.0) by edge, which releases 1.1 and 1.2 keep, with the span of each bus along its edge, measured from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour at the top level
   * - north, centre half
     - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - sequencer
   * - west
     - ``gate_sample``, ``gate_valid``, ``gate_active``, ``gate_frame``
     - gate-pulse generator and gate DACs
   * - east
     - ``dac_data``, ``dac_valid``
     - I/Q upconverter interface
   * - south
     - ``clk`` (at the middle of the edge), ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - clock and test controller

.. include:: pins.rst

Timing at the boundary
----------------------

Every port budget counts from the mean clock arrival at the block's registers, in both grades. The top level owns the rest of each period. To balance its own tree with the block's, the top level should take that mean arrival as the insertion delay behind the ``clk`` pin. In run r13 (release 1.1) the mean arrival, from the ``clk`` pin to the register clock pins, was 273.6 ps at SS, 202.8 ps at TT and 162.7 ps at FF, and the port registers lay within 31.1, 23.1 and 19.1 ps of it. Release 1.1's clock gates made the tree later than release 1.0's (249.8, 186.6 and 150.4 ps in run r10), so a top level balanced to release 1.0 must move its insertion for the block by about 24 ps at SS. Release 1.2 (run r15) kept the clock tree of release 1.1: 274.1, 203.1 and 162.9 ps, with the port registers within 31.0, 23.1 and 19.2 ps. Release 2.0 (run r19) has 251.7, 186.7 and 149.8 ps, with the port registers within 24.5, 18.7 and 17.2 ps, the same in both grades, so a top level balanced to release 1.2 must move its insertion for the block by about 22 ps earlier at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block at 941 ps
     - Outside the block at 888 ps
     - Driver and load assumed
   * - ``cmd_*``
     - 423 ps in and out
     - 400 ps in and out
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - ``gate_*``
     - 612 ps in and out
     - 578 ps in and out
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - ``dac_*``
     - 376 ps out
     - 356 ps out
     - 5 fF
   * - ``scan_*``, ``test_mode``
     - 50% of the period (470 ps)
     - 50% of the period (444 ps)
     - ``BUFx4_ASAP7_75t_L``, 5 fF

Scan shift runs at 100 MHz (10 ns) in both grades, and the scan and test ports then have 40% of the period outside the block.

The block's hold slack at FF is small. In run r25 (release 2.3) the worst path is +7.7 ps in both grades, on a scan link from lane 0's L5 active register to an L2 envelope register (release 2.1, run r22: +2.4 ps on the scan input of a register of the first filter fed from the second filter; release 2.0, run r19: +2.8 ps on the same path). In run r15 (release 1.2) the worst path was +5.2 ps (lane 1's held-point word register to its SRAM's chip enable), after the 8 ps hold uncertainty (release 1.1: +6.9 ps on a scan link in lane 0, release 1.0: +2.6 ps). The block leaves no further margin for a top level that times it flat with its own extraction, where hold inside a block can read a few picoseconds worse than in the block alone, so such a top level should check the block's internal hold paths at FF rather than rely on this figure.

``rst_n`` is asynchronous. It may fall at any time and must stay low for at least 8 rising edges of ``clk``; the block releases it internally on a clock edge. ``scan_en`` and ``test_mode`` must be held at 0 in mission mode.

The context file, the largest register group, held 7,551 cells and 1,165.4 um2 of cell area in runs r13 and r15, and its worst read-port slack was +547.1 ps at SS at 941 ps in release 1.2 (extracted, lane 3, against +548.6 ps in release 1.1), so the file did not limit the clock. Release 2.0 adds phase and frequency between the file and the L0 register (specification, Lane pipeline). In run r19 the file holds 7,551 cells and 1,165.7 um2, and its read ports, now through that adder, have +137.7 ps at 941 ps and +84.7 ps at 888 ps (extracted, SS, lane 3).

Use
---

The envelope SRAMs are not reset and hold unknown data after power-up, so the sequencer must write every envelope point that a pulse will play (``ENV_POINT``) before the first pulse. A reset keeps the SRAM contents and clears every tone, so after a reset the tones must be configured again. The gate-pulse generator should hold the gate voltage that a driven qubit sees while the tone's ``gate_active`` flag is high, because the flag covers every output sample that the tone's drive reaches, filter tail included.

``TONE_PHASE_STEP`` (opcode 0x8, bits 51 to 28 zero) adds a step to a tone's phase without restarting its pulse, on an active or an idle tone. It serves Z rotations done as frame changes: the sequencer sends the rotation angle as a step in the phase's own 28-bit format, and every later sample of the tone plays in the new frame, Stark correction included. The interface description gives the cycle in which the step is taken and its outcome beside other commands. A 0x8 word with any of bits 51 to 28 set is ignored, so command streams written for release 1.1 behave as before if they keep that field nonzero or send no 0x8 word.

The flags are timed against ``dac_data`` in clock cycles, as the specification defines them (Drive-active flags and frame marker):

.. list-table::
   :header-rows: 1

   * - Signal
     - High in cycle
     - Relation to ``dac_data``
   * - ``gate_frame``
     - every ``g`` with ``g mod 4 = 3``, from cycle 3
     - the sample on ``gate_sample`` in cycles ``g`` to ``g+3`` (with ``gate_valid``) steers the frame whose first output sample is on ``dac_data`` in cycle ``g+25``
   * - ``gate_active[t]``
     - ``T`` with ``4m+24 <= T <= 4m+71`` for some frame ``m`` in which tone ``t`` was active
     - rises with the tone's first sample on ``dac_data`` and falls 48 cycles after the first output sample of its last active frame
   * - ``dac_valid``
     - from cycle 24 after reset
     - qualifies ``dac_data`` in the same cycle

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid has M1 and M2 rails, narrow M7 risers, and a mesh of M8 straps (2.0 um at a 6.48 um pitch for each net, east to west) and M9 straps (2.0 um at a 6.48 um pitch for each net, north to south). The M9 straps are the block's supply pins, and the M8 straps end at the east and west die edges. The controller's grid must join the block where these straps meet the die edge: the 136 M9 ends on the north and south edges and the 68 M8 ends on the east and west edges, whose coordinates are the power sources in both sign-off configurations. The static drop limit of 2.5% per rail is judged inside the block from those points, so any drop in the controller's grid up to them comes on top. The analysis counts each SRAM at about 4.8 mW (the specification's 1.8 mW plus the macro's own clock energy). Sign-off holds the block to at most 50.2 mW at TT on the sustained workload in the 941 ps grade and 52.7 mW in the 888 ps grade. The second goal is the first at the same energy a cycle, (50.2 - 7.86) x 941 / 888.9 + 7.86, with the 7.2 mW SRAM allowance and 0.66 mW of leakage held fixed. In run r13 (release 1.1) the block drew 49.1 mW at TT on that workload, and the drop was 1.41% on VDD and 1.35% on VSS (release 1.0: 55.8 mW, 1.87% and 1.27%). Run r15 (release 1.2) drew 49.3 mW with the same drop. Release 2.0 (run r19) draws 49.17 mW at 941 ps and 51.64 mW at 888 ps, with drops of 1.84% and 1.07% at 941 ps and 1.94% and 1.13% at 888 ps on VDD and VSS. These figures are estimates, because the SRAM has a typical model only. The SRAM clocks are gated by their chip enables, so the block's power depends on its use: an SRAM is clocked only for a tone's read of a new word and for the two cycles of an envelope point write, and about half the cycles clock it when all 16 tones play.

Hand-off views
--------------

``make views`` writes the views under ``build/flow/views`` from the final layout. Each timing view is written in an OpenROAD session that has loaded one corner only, because with several corners loaded a fast model takes the slow corner's delays.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``yaqui_dds.gds``
     - the final layout
   * - ``yaqui_dds.lef``
     - abstract with the signal pins on their edges and layers, every M8 and M9 strap as a pin of ``VDD`` (``USE POWER``) or ``VSS`` (``USE GROUND``), and obstructions over M1 to M7
   * - ``yaqui_dds.v``
     - final gate-level netlist, without fill and tap cells
   * - ``yaqui_dds.spef``
     - parasitics of the one extraction, which serves all three corners because the kit has one set of extraction rules
   * - ``yaqui_dds_func.sdc``, ``yaqui_dds_func_1125.sdc``, ``yaqui_dds_shift.sdc``
     - the block's constraints as the tool reads them at the slow corner, with the reference register resolved, in ``func`` at 941 ps and at 888 ps and in ``shift``
   * - ``yaqui_dds_CORNER.lib``
     - timing model for ``slow``, ``typical`` and ``fast``
   * - ``yaqui_dds_CORNER_early.lib``
     - the same model with early clock-to-output arcs, to be read with ``read_liberty -min``
   * - ``yaqui_dds_CORNER_reference.tcl``
     - late and early arrival of the budgets' reference register, counted from the ``clk`` pin

The abstract is ``write_abstract_lef -bloat_occupied_layers`` of the final database, with two changes. The floorplan makes pins of the M9 straps only, so the M8 straps are added to the supply pins first, and the obstructions on M8, M9 and the implant layers are taken out of the written file, since on M8 and M9 the block has nothing but its straps.

The timing models are written from ``func.sdc`` without its driving cells and output load, because ``write_timing_model`` counts a port's driving cell into the model and the top level drives the pins again. In run r07 at SS the clock port's driving cell added 36 ps to every clock-to-output arc. Each input is given instead the slew that its driving cell gives it, since the model's setup and hold values are single numbers. ``write_timing_model`` also ignores ``set_timing_derate``, so the corner's delays are written to an SDF file, derated as in ``func.sdc`` and annotated back before the model is written. Its clock-to-output tables come from the output driver's Liberty table at a lumped load, which leaves out the resistance of the wire between the driver and the pin, so they are replaced by the arrivals and slews measured at each output on the extracted wires, with the derates of ``func.sdc``, at seven loads from 0 to 46.08 fF. A table's load is the whole capacitance of the output net, the model pin's own capacitance (the block's wire) included, as a top level counts it. The models therefore contain the block's derates and no clock uncertainty, and a top level must set the derate of the block's instance to 1.0. The two grades share their derates and drivers, and a model holds no period or budget, so the one set of models serves both grades. A top level at 888 ps takes its budgets from ``yaqui_dds_func_1125.sdc``.

A Liberty arc has one delay. The clock-to-output arcs of ``yaqui_dds_CORNER.lib`` follow the longest path with late delays, and those of ``yaqui_dds_CORNER_early.lib`` the shortest path with early delays. A top level must read both, or hold at the block's outputs reads up to 111 ps better than the block's own timing (r07, SS). The SRAMs have a typical view only, but in ``func`` no path from an input port or to an output port passes through an SRAM (r07, SS), so the models' arcs do not rest on that view.

The ``func`` budgets count from the register nearest the block's mean clock arrival, at its late arrival for ``-max`` and its early arrival for ``-min``. A top level that times the block by its model has only the ``clk`` pin, so it must count the budgets from that pin plus the arrival in ``yaqui_dds_CORNER_reference.tcl``. An input delay is then ``-reference_pin`` the instance's ``clk`` pin with the budget plus ``reference_late`` for ``-max`` and ``reference_early`` for ``-min``, and an output delay the budget less ``reference_late`` for ``-max`` and less ``reference_early`` for ``-min``. ``scripts/check_views.sdc`` applies them so.

``make check-views`` reads the views back in this way and compares them with the block's own timing at 941 ps with ``func.sdc`` and at 888 ps with ``func_1125.sdc`` (Verification, Project checks). On release 2.3's layout (run r25) every row agreed within 0.60 ps and every output row within 0.20 ps, at both grades and all three corners. On release 2.0's layout (run r19) the models agreed with the flat timing within 1.68 ps at both grades and all three corners. On run r07 the models gave the block's worst setup and hold slack at every interface within 1.5 ps at all three corners. On the views of run r08's layout, written by commit 397781e, they agreed within 1.62 ps, inside the sign-off run of release 1.0 (run r10) within 1.33 ps, inside that of release 1.1 (run r13) within 1.55 ps and inside that of release 1.2 (run r15) within 1.63 ps, at all three corners. In each, the abstract's pins, supply straps and obstructions matched the layout.

Spare cells
-----------

From release 2.1 the layout holds 12 clusters of spare cells for metal-only changes (specification, Spare cells). Their instances are named ``spare_GROUP_N_KIND`` (``spare_command_0_nand2``, for example), the tie cell of a cluster is ``spare_GROUP_N_tie`` and drives the net ``spare_GROUP_N_low``. The gates' outputs are open, and the netlist keeps them. A top-level flow that reads the block's netlist must not remove cells with unloaded outputs or tie cells, or a later metal-only change of the block has nothing to connect. The 12 spare flops are links of the scan chains, which hold 7,816 flops between them (release 2.0: 7,804). A metal-only change keeps the abstract, the pins and every cell in place, and gives a new GDS, netlist, SPEF and timing models.

Releases
--------

Release 2.3 is signed off at both grades by run r25. It carries the command unit's reset mend (specification, Reset), which release 2.2 first built without signing it off, on a layout whose hold padding uses delay cells, and its timing models take their clock-to-output arcs from the block's own timing. Its outline and pins are release 2.1's. Release 2.1 is signed off at both grades by run r22, and release 2.0 by run r19 (see the README for their commits). Release 2.1 has release 2.0's RTL, pins, outline and abstract, byte for byte the same LEF, and adds the spare cells, so a top level placed with release 2.0 needs no change of floorplan, pins or power connection, while the GDS, netlist, SPEF and timing models change. ``make signoff`` builds its one layout from the RTL and judges it in both grades, by ``signoff/yaqui_dds.toml`` at 941 ps and ``signoff/yaqui_dds_1125.toml`` at 888 ps, which read the same results folder. Its RTL was changed for 888 ps without adding a stage, so every port signal keeps its cycle.

Release 1.2 is commit 0b4f93d, tagged v1.2, and can still be built from that commit. It added ``TONE_PHASE_STEP`` to release 1.1 as an ECO on release 1.1's final layout, with a sign-off configuration of its own that froze ports, pins, outline, placement and clock tree against release 1.1's database. Run r15, one ``make signoff`` from a fresh clone of commit 3d2763e, passed the whole ``signoff`` run of both configurations with SIGNOFF PASS, and ``signoff run --release`` of each at 0b4f93d passed. Its views came from the ECO's final layout by the same rules as release 1.1's. The abstract was byte for byte that of release 1.1, so a top level placed with release 1.1 needed no change of floorplan, pins or power connection, while the GDS, netlist, SPEF and timing models changed. The DRC deck ran in 24 draws on the ECO's layout and reached 156 of the 157 windows where the ECO added or removed a cell or changed a net's routing. The other one holds only 6 rerouted nets. The run is recorded in "Run r15: release 1.2, the phase-step ECO".

Release 1.1 is commit 64a3a2e. Run r13 (commit 434a4ba, whose flow and RTL it carries) passed the whole ``signoff`` run in both modes with SIGNOFF PASS, and ``signoff run --release`` on its build at 64a3a2e passed with the locked limits and the recorded figures judged, as recorded in "Run r13: release 1.1". Setup, hold, slew, capacitance, port-register skew, clock slew, power, IR drop, routing, DRC on the deck's sample of windows and the metal trace of LVS are judged by that run, and the hand-off views were written and read back inside it. Three points rest on less than a full check. The SRAM has a typical timing model only, so the figures of paths through it and the power and IR drop are estimates. The DRC deck ran on 233 of the die's 276 windows over 21 draws, and the 43 windows that no draw reached hold few or no logic cells. The kit has no LVS device deck, so LVS traced the metal to the cells' pins. The same three points hold for release 1.2. Release 1.0 (commit a7d06b5, run r10) has the same ports, pins, outline and function as release 1.1.
