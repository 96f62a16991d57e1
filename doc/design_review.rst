Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets. Each row below is a fault that was shown with a failing case, and the fix that the specification now carries. Rows R1 to R8 come from the first review of the plan and rows N1 and N2 from a second one. Rows P1 to P5 come from the reviews of the power changes of release 1.1 (the held envelope point with gated SRAM clocks and rebroadcast copies, and the filter and gain registers that load only in their own cycle), each reviewed from the requirements, the specification and the change alone. Rows E1 to E5 come from the review of the plan of release 1.2, the ``TONE_PHASE_STEP`` command built as an ECO, and rows S1 to S4 from the review of its specification text, RTL patch and netlist plan, done the same way. Rows G1 to G5 come from the review of the plan of release 2.0, the 1.125 GHz speed grade built from the RTL in the same outline, and rows T1 to T3 from the review of its RTL changes, done the same way. Rows F1 to F5 come from the review of the plan of release 2.1, the spare-cell fabric for metal-only changes, given the requirements, the specification, release 2.0's records and flow scripts, and the planned change. The last column names the bench run (``+test=NAME``) or flow stage that shows the fix holding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A context entry's static fields sit behind a clock gate that only a command write opens. The command unit is idle in reset, so the gate never opens, the synchronous reset is never captured, and the entry's frequency, amplitude and Stark fields are unknown after reset. The tone's first pulse then plays from random settings.
     - serious
     - Every clock-gate enable is ORed with its region's reset, and the minimum reset length counts one edge through every gate.
     - ``reset_mid``, ``reset_random`` (every output compared from the first cycle after reset); four-state reset simulation ``tests/xcheck/run.sh``, which reports ``dac_data`` unknown from cycle 24 with the OR removed
   * - R2
     - Two points share each 64-bit SRAM word and the macro has no write mask, so writing point 11 after point 10 destroys point 10. The kit's simulation model also ORs writes into the word.
     - serious
     - A point write reads the word and writes it back one cycle later with the addressed half replaced, in all four SRAMs, while no tone is active. The benches use the project's own macro model, which replaces the word.
     - ``envelope`` (even points, then odd points, then pulses over both)
   * - R3
     - An idle tone's slot reads the SRAM with ``ce_in`` low. Its unknown word's frequency offset is added into the phase at L3 and written back, so the tone's later pulse starts from an unknown phase.
     - serious
     - The lane replaces the whole SRAM word by zero at L2 for an inactive tone, so an idle tone advances by frequency and correction only.
     - ``idle_tones`` (tones idle for many frames before their first pulse)
   * - R4
     - The plan placed the context file, command unit and adder tree in one centre column at 71% local density, at the spot where congestion is expected, although lane port ``k`` only ever reads entries ``k``, ``k+4``, ``k+8`` and ``k+12``.
     - serious
     - Each lane port has a 4:1 read mux over its own entries, the file is placed as four banks beside their lanes, and every region is sized at no more than 60% local density. The planned size is corrected at the first synthesis.
     - trial placement (density and congestion map), context-file area and read-port slack report
   * - R5
     - At two lanes a frame is eight cycles, so latency grows to 36 cycles and the filters give one sample every other cycle.
     - moderate
     - Four lanes is the only conforming build, and no claim is made for two.
     - throughput and latency figures of ``workload`` and ``gate_steps``
   * - R6
     - With a reset that asserts synchronously, the command port stays open for three cycles after ``rst_n`` falls, so a word taken then survives into the SRAMs while later ones are flushed. With the clock stopped the control outputs keep random values through reset.
     - moderate
     - The synchronizer asserts asynchronously, and ``cmd_ready``, ``dac_valid``, ``gate_active`` and ``gate_frame`` are ANDed with it after their port registers. No register takes that gate as enable or data, so the command buffer loads on its own ready register, and no envelope read starts once the reset pipeline's second flop holds the reset.
     - ``reset_mid`` (``cmd_ready`` falls in the cycle ``rst_n`` falls, a word offered in the first cycle after reset); ``tests/reset_skew/run.sh`` (the fall reaching the command buffer's flops on both sides of an edge, every envelope point checked after reset)
   * - R7
     - Hung on a leaf buffer after the tree is built, each 25 fF SRAM clock pin delays its leaf by about 33 ps at SS, which leaves about -27 ps of hold on the SRAM inputs.
     - moderate
     - The SRAM clock pins are sinks of the register tree from the start, balanced to the mean register arrival, and the lane regions keep room for hold buffers at the SRAM pin faces.
     - hold slack on the SRAM pins at SS and FF in the first routed run
   * - R8
     - ``signoff`` adds the specification's 1.8 mW to the roughly 3 mW that the macro's Liberty gives, so each SRAM draws about 4.8 mW in the drop analysis, not 1.8 mW.
     - moderate
     - The M8 and M9 mesh and the SRAM straps are sized for 4.8 mW an SRAM, and the integration notes state the feed points.
     - the ``ir`` check of the first full sign-off run
   * - N1
     - The synchronizer output falls asynchronously and fed the region reset registers directly. Regions could then enter reset one cycle apart, and an SRAM address register could clear while write enable was still high, writing a merged word to a wrong address that reset never repairs.
     - serious
     - Two flops without asynchronous reset stand between the synchronizer and the region registers, so every region enters reset on one clock edge. The ports stay gated by the synchronizer output, and the ``cmd_ready`` register resets low because its gate opens before the regions leave reset.
     - ``reset_mid`` (reset during an envelope write, every word checked afterwards); timing of the region registers from the reset pipeline in ``func``
   * - N2
     - ``gate_active`` had no defined relation to the drive on the DAC port. The tone's last sample reaches ``dac_data`` 17 to 20 cycles after its active bit clears, and the filter tail follows, so a flag that copies the context bit lets the gate voltage move while the qubit is still driven. ``gate_frame`` was equally undefined.
     - serious
     - ``gate_active`` is aligned to ``dac_data`` and covers every output sample that an active sample can reach, filter tail included (cycles ``4m+24`` to ``4m+71`` for frame ``m``). ``gate_frame`` marks the first cycle of the four in which a gate sample is used by all 16 tones of one frame, 25 cycles ahead of that frame's first output sample.
     - ``workload``, ``collisions`` (``gate_active`` compared with the model in every cycle)
   * - P1
     - The held-point change as first written enabled a slot's gate from the SRAM read decision at L1, while the slot loads at the end of L2. Read literally, slot 0 would store tone 4's word under tone 0's address (tone 0 hits at L1 in ``4m+1``, tone 4 reads at L1 in ``4m+2`` while tone 0 is at L2), and a restart of tone 0 at that odd point plays another word's point.
     - moderate
     - The read decision is registered at the end of L1, and that L2 copy selects the point and enables the slot's gate, so a slot loads only in the L2 cycle after its own tone's SRAM edge.
     - ``held_points`` (restarts at odd points in the same and in other words, on tones of every lane and slot)
   * - P2
     - The specification said that every gate enable is ORed with reset and that the macro drives unknown data after a cycle with chip enable low. The SRAM gates break the first, and with the clock gated the second holds only in ``shift``. Its clock gating table listed none of the new gates.
     - minor
     - The specification names the SRAM gates as the only ones without the reset term (the macro holds nothing that reset clears, and chip enable is low from the first clearing edge), lists every gate with its enable, and says that the read data holds the last word while the clock is stopped.
     - four-state reset simulation ``tests/xcheck/run.sh``; ``reset_mid``, ``reset_random``, ``held_points`` (reset in every cycle of a frame)
   * - P3
     - The saving of the held point depends on how many samples read the SRAM, which the change did not give. At one read in every sample the SRAM clocks save nothing.
     - minor
     - The SRAM clock edges were counted on the RTL in ``workload``: 3,092 to 3,124 of 6,256 cycles for the four SRAMs (49.7%), against every cycle before. The saving is taken from the sign-off power check.
     - the ``power`` check of the release run
   * - P4
     - An enable of a gated filter or gain register stuck open, or without its reset term, changes no output, since each register then loads the same value again. A gate that is wired wrong and saves nothing passes every functional run.
     - moderate
     - Such a mutant is a power-saving enable whose extra loads nothing uses, which the mutant check's proof replaces as equivalent. The saving itself is held by the power figure.
     - ``mutants`` check; the ``power`` check of the release run
   * - P5
     - The change did not say in which cycle the rounding sign of the gain products is formed. Formed at the ``x1`` load in ``4m+15`` with that cycle's gain, a ``GAIN`` command in ``4m+14`` that changes the gain's sign gives ``x1`` off by one.
     - minor
     - The sign (``frame_total[15]`` XOR the gain's sign) is formed in ``4m+14`` and added into the low partial product, which loads behind the slot-2 gate with the other products, as before the change.
     - ``collisions`` (gain writes of either sign in the cycles around ``4m+14``), ``limits`` (gain rounding ties)
   * - E1
     - The vector generator fills unknown-opcode words with random bits, and the ten bench runs of release 1.1 send 24 words of opcode 0x8 to tones, some of them active (``workload`` in vector cycle 814, tone 3, step field 0x8617662). A plain 0x8 step would move those tones' phases and fail every such run bit for bit. Every other spare opcode is used the same way.
     - serious
     - ``TONE_PHASE_STEP`` is opcode 0x8 with bits 51 to 28 zero. Any other 0x8 word stays unknown. Each of the 24 words has a nonzero field there.
     - the ten runs of release 1.1 on the ECO design; ``phase_step`` (a 0x8 word with bit 37 set to an active tone)
   * - E2
     - The new phase of L3 is written back and read at L0 in the next cycle, and that path had about 100 ps of slack at quick synthesis. A second adder in the merged write-back costs about 200 ps and a late fourth operand at L3 about 150 ps.
     - serious
     - The step enters the L1 pre-add of phase plus frequency, outside the write-back path, and the word retires in that cycle.
     - the targets script's ``writeback_*`` and ``preadd_*`` lines on release 1.1 and on the ECO layout
   * - E3
     - Release 1.1 uses 53.80% of the 24,270 um2 core against the targets script's 52 +-2 points, which leaves about 48 um2. A second adder a lane (about 83 um2) or a 28-bit step register a lane (about 41 um2 of scan flops) passes 54%.
     - serious
     - The ECO adds no register, and its cells, repair buffers included, stay within the room. The cells it replaces are removed.
     - the targets script's ``utilization_pct`` on the ECO layout
   * - E4
     - A goal on a figure that the sign-off command does not measure, such as the slack of the new paths, cannot be judged, so the configuration would fail however well the ECO closes.
     - minor
     - ``cells_added``, which the frozen check reports, is a goal with a maximum. The new paths' slack is a line of the targets script.
     - the ``goals`` check of the ECO configuration
   * - E5
     - Each DRC draw takes 56 of 276 windows weighted by logic cells, so the sparse windows where ECO cells land and rerouted nets cross are almost never drawn, and a rule to draw until every such window is covered has no end.
     - minor
     - The windows that hold an added cell or a rerouted net are listed, drawn with the seeds that earlier window lists show to reach them and ten new seeds, and any window still unreached is named as checked only by the router and the wire trace.
     - the DRC record of the release run
   * - S1
     - The plan's carry-save row in front of the existing pre-add rests on slack that the routed release 1.1 does not have: its pre-add had 44.5 ps of setup slack at SS (``l0`` phase bit 0 to ``l1_base`` bit 27, about 750 ps through the adder), and the step arrives from the command unit's issue register through the decode about 250 ps after the ``l0`` flops. A full-adder row would miss by about 30 ps on the phase path and by about 280 ps on the step path. The decoded enable, which fans out to 28 gates a lane, arrives last.
     - moderate
     - Each lane's pre-add is rebuilt: a row of full adders on phase, frequency and gated step, and a Brent-Kung prefix adder, which replaces the old adder. The enable is decoded in three gate levels, with its last gate placed beside its lane. The routed slack of the pre-add and of the command registers is reported at every corner before and after the ECO.
     - the targets script's ``preadd_*`` and ``command_*`` lines; the sign-off ``timing`` check of the ECO configuration
   * - S2
     - The specification still gave the phase update without the step, so a verifier working from it would expect the stepped sample to play no step.
     - minor
     - The L1 row, the phase update and the command unit's function carry the step.
     - document change
   * - S3
     - The outcome row for two commands to one tone said that the second waits at least four cycles, but a ``TONE_FREQ`` behind a step retires two cycles after it.
     - minor
     - That row covers the tone commands only, and the step rows cover mixed pairs.
     - ``phase_step``
   * - S4
     - The outcome rows gave fixed cycles that hold only when the second word is already waiting. With an empty buffer a load after a step writes four cycles later, and two samples play the step.
     - minor
     - The rows give the general rule (every sample read before the load's write plays the step) and mark the cycles as earliest.
     - ``phase_step``
   * - G1
     - The specification's latency section allows a measured latency of up to 32 cycles, because ``out[4m]`` may not flip. A slot-0 tone, a gate step at the pins in cycle 4m-4 and a small ``c1`` first change ``out[4m+4]`` in cycle 4m+28, and in 4m+29 with one more stage. The vectors also expect ``dac_valid`` from cycle 24, and ``out[p]`` is fixed in cycle p+24, so one more stage fails every run.
     - serious
     - No stage is added anywhere. Work moves only between existing stages, and the depths from the gate pins to L1 and from the L0 read to ``dac_data`` stay as in release 1.2.
     - the eleven bench runs with their vectors, cycle for cycle, and the measured latency
   * - G2
     - The command registers had +42.8 ps at 941 ps, about -10 ps at 888 ps. A ``TONE_PHASE_STEP`` to tone 4 taken into an empty buffer in cycle 4k executes at 4k+2, tone 4's L1 cycle, and one more stage moves it to 4k+6, so the sample read in 4k+1 plays no step. A delayed first write of an ``ENV_POINT`` pair lets the second read the single-port SRAM in its cycle and lose a point, or moves ``cmd_ready`` a cycle.
     - serious
     - The command and SRAM write paths close in logic and placement, without a stage.
     - ``phase_step``, ``envelope``, ``collisions``
   * - G3
     - Of release 1.2's 49.32 mW, the 7.2 mW SRAM allowance and 0.66 mW of leakage do not scale with the clock, so equal energy a cycle gives 52.7 mW at 888.9 ps, not 53.1 mW. SLVT at the 32% limit adds about 0.43 mW of leakage at TT, and with 0.5 mW more switching the base grade reads 50.25 mW and fails while the grade still passes 53.1 mW.
     - moderate
     - The grade's goal is 52.7 mW, and SLVT and sizing are held to the base grade's 0.88 mW of room.
     - the ``power`` check of both configurations on the one layout
   * - G4
     - The SRAM clock gates hang at leaf level within about -6 to +18 ps of the mean arrival in runs r11 and r13. The later mean arrival (about 22 ps, to 274 ps at SS) and the 233 to 370 ps spread of register latency come from the tree builder balancing the register tree against the 26 register-group gates of release 1.1 with delay buffers at its root. Resizing the SRAM gates leaves those unchanged.
     - moderate
     - The work on the tree targets the register-group gate branches and the root balancing buffers.
     - the clock-tree report of the first placement at 888 ps; port-register skew and the hold-buffer count at sign-off
   * - G5
     - 1/1.125 GHz is 888.89 ps, so a path with +0.05 ps at 889 ps fails at the real clock. The external delays shrink with the period, so the gate input loses 18 ps, the command link 29 ps and the DAC output 32 ps, while an internal path loses 53 ps.
     - minor
     - The grade's period is 888 ps, and the failing groups are ranked from the first report at 888 ps.
     - timing of both configurations with extracted parasitics
   * - T1
     - The L0 register of each lane is split into named fields (``l0_advance``, ``l0_channel`` and others), so the targets script's pattern for the read-port end registers (``l0[*]_reg``) matches nothing. The read-port lines then read ``-`` and fail, and the targets steps of CI and ``make signoff`` with them. The figure also changes meaning, because ``l0_advance`` sits behind the phase-plus-frequency adder.
     - moderate
     - The script matches ``l0_*_reg``, and the specification says that from release 2.0 the figure includes the adder.
     - the targets script's ``read_port_*`` lines in CI and at sign-off
   * - T2
     - The power breakdown script knows the L0 register only as ``l0[N]_reg`` and stops on ``l0_advance``, and it would count every slot counter in the top level.
     - minor
     - The script takes every ``l0_`` field as stage 0 and charges each slot counter to the unit or lane that it serves.
     - the power breakdown of the release run
   * - T3
     - The specification still gave every register a reset value of zero (the L2 row resets to ``4'b0100``), a region register for the top level (it has none now), and the context file's read mux selected by a shared counter.
     - minor
     - The reset, tone-context and RTL freeze sections follow the RTL.
     - document change
   * - F1
     - A chained spare flop must be ``SDFHx1`` (0.365 um2), not ``DFFHQNx1``, because the scan swap runs before the spares exist and the stitch chains only scan flops. The tie repair of the place stage also makes one tie cell for each tied pin, 17 a cluster. Twenty clusters then add 32.9 um2 and take the final utilization from 53.91% to 54.05%, over the band's 54.0%, and a figure judged at placement misses the 66.5 um2 that the tree and hold repair added in run r18.
     - serious
     - One ``dont_touch`` tie cell a cluster, the flop as ``SDFHx1`` (0.948 um2 a cluster), 12 clusters, and the band judged on the final database, with a projection at placement that adds run r19's growth from that stage to the final layout.
     - the targets script's ``spare_area_um2``, ``utilization_projected_pct`` (CI, global placement) and ``utilization_pct`` (final database)
   * - F2
     - With the spare gates ``dont_touch`` before the tie repair, the repair disconnects each tied pin and stops with ODB-0370 on a ``dont_touch`` instance. Setting the flag after the repair brings back one tie cell a pin, and a later metal-only change meets the same error when it reconnects a spare.
     - serious
     - The gates, the tie cell and its net are all ``dont_touch``, so the tie repair and timing repair leave the cluster alone, and a change that uses a spare clears its flag before reconnecting it.
     - the place stage of every run from r20 on; the targets script's ``spare_faults``, which counts a spare without the flag or an input off its tie
   * - F3
     - CI runs the targets script on the global placement. A fabric made after that stage is absent from its database, so every control register lies farther than the stated distance from a cluster and the step fails on every landing.
     - serious
     - The spares are made and placed within the global placement stage, after global placement, so the database that CI checks holds them.
     - the targets step of CI (``control_register_reach_um``)
   * - F4
     - A chained spare flop has SE on ``scan_en``, SI from the previous flop and QN to the next SI, so a rule of tied inputs and open outputs fails on each one, and tying SE and SI instead cuts the chain and fails the scan flush.
     - moderate
     - The flop has a rule of its own: D on the tie, SE on ``scan_en``, SI and QN chain links only, and no load other than the chain link.
     - the targets script's ``spare_faults``; the scan flush through all eight chains
   * - F5
     - The phase-step enable into ``l1_base`` has +11.7 ps at SS at 888 ps, and one added LVT NAND2xp5 costs about 22 ps at SS before its wire, so a fix there falls to about -10 ps. A metal-only change cannot change a Vt, so no distance rule makes that path fixable in metal.
     - moderate
     - The targets script gives each control register group its setup slack less the delay of one spare gate and the wire to the nearest cluster and back (``fix_margin_*``), and the specification lists the groups where that is negative at 888 ps as fixable only by a change of base layers.
     - the targets script at 888 ps on the final database (specification, Spare cells)
