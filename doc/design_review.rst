Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets. Each row below is a fault that was shown with a failing case, and the fix that the specification now carries. Rows R1 to R8 come from the first review of the plan and rows N1 and N2 from a second one. Rows P1 to P5 come from the reviews of the power changes of release 1.1 (the held envelope point with gated SRAM clocks and rebroadcast copies, and the filter and gain registers that load only in their own cycle), each reviewed from the requirements, the specification and the change alone. The last column names the bench run (``+test=NAME``) or flow stage that shows the fix holding.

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
     - The synchronizer asserts asynchronously, and ``cmd_ready``, ``dac_valid``, ``gate_active`` and ``gate_frame`` are ANDed with it after their port registers.
     - ``reset_mid`` (``cmd_ready`` falls in the cycle ``rst_n`` falls, a word offered in the first cycle after reset)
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

