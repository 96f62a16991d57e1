Yaqui-DDS specification
=======================

Yaqui-DDS is one drive channel of a silicon spin-qubit controller. It synthesizes up to 16 electron-spin-resonance tones and sums them into one complex stream of 16-bit samples, one sample a clock cycle, for an external I/Q upconverter. Each tone is a phase accumulator with a Stark-shift frequency correction taken from a gate-voltage sample, a sine and cosine generator, and a chirped envelope played from an SRAM table. The block is a flat hard macro on ASAP7. One layout is signed off at two speed grades, 941 ps (1.0625 GHz) and 888 ps (1.125 GHz), with the same outline, pins and function. Ports, command words and ordering rules are given in the interface description (``doc/interface.rst``); this document gives the structure, the arithmetic, the timing and the physical plan.

Clocking and modes
------------------

There is one clock, ``clk``, taken from the DAC clock. Every port is synchronous to it, so the block has no clock-domain crossing. The gate-voltage samples are captured without a synchronizer because they must land in a known cycle.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock period
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 941 ps, or 888 ps in the 1.125 GHz grade
     - 0
     - 0
     - mission and at-speed capture
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - scan shift at 100 MHz

Every register is clocked by the rising edge of ``clk``, either directly or through one of the clock gates. The clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the wrapper ``yd_clock_gate``, with their test enable on ``scan_en``. ``clk`` may stop high or low between edges, and the block holds its state until the next edge.

Reset
-----

``rst_n`` is asserted low asynchronously and released synchronously inside the block. It passes through four register stages before it reaches the units:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Purpose
   * - synchronizer (``yd_reset_sync``)
     - two ``DFFASRHQNx1_ASAP7_75t_L``, cleared by ``rst_n``
     - asserts at once, releases on a clock edge
   * - reset pipeline
     - two flops without asynchronous reset
     - resolves the assertion edge, which is asynchronous to ``clk``
   * - region register
     - one flop in each unit and lane
     - local copy that every synchronous reset of the unit uses, the unit's slot counter included

The synchronizer output is the port reset. ``cmd_ready``, ``dac_valid``, ``gate_active`` and ``gate_frame`` are each ANDed with it after their port register, so they fall as soon as ``rst_n`` falls, even with the clock stopped. Every other register of the block has a synchronous reset from its region register. The two flops of the reset pipeline keep the asynchronous edge of the synchronizer away from the region registers, so every region enters and leaves reset on the same clock edge, and an SRAM write that is in progress completes or is dropped as a whole.

The port reset gates those four outputs and enters the reset pipeline, and no other register takes it as enable or data. Its fall can reach the loads of one net on either side of a clock edge, so the command buffer loads on its own ready register, and a word offered as ``rst_n`` falls is taken whole or not at all. The command unit starts no envelope read while the reset pipeline's second flop holds the reset. A word taken at the first edge after the fall, when ``cmd_ready`` was already low at the port, therefore never writes an SRAM, unless that edge is the one lost to metastability in the reset pipeline.

In ``shift`` mode ``test_mode`` selects ``rst_n`` itself as the reset of every region, so the tester controls reset, and the reset pipeline and region registers are bypassed.

Every clock-gate enable that has registers behind it is ORed with its region's reset, so every register behind a gate sees an edge while reset is asserted. The gates of the envelope SRAMs are the exception: the macro holds nothing that reset clears, and its chip enable is low from the first clearing edge on, because the lane's L0 register and the command unit are reset.

Reset values. Every register resets to zero except the gain registers, which reset to 1.0 (``0x4000``), and each lane's one-hot L2 row, which resets to slot 2 (``4'b0100``). The tone context is therefore cleared by reset (every tone idle, with frequency, amplitude and Stark coefficients zero). The envelope SRAMs are not reset and must be loaded after power-up.

Reset timing. Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. The synchronizer releases at E2, the reset pipeline at E3 and E4, and the region registers at E5. The cycle after E5 is cycle 0, the first cycle after reset, in which every slot counter is 0. Cycle numbers in this document and in the interface description count from it.

Minimum reset length. ``rst_n`` must stay low for at least 8 rising edges of ``clk``. Counting from the fall of ``rst_n``: the first edge may be lost to metastability in the reset pipeline, the reset then needs two edges through the pipeline, one into the region registers, one more through every clock gate (whose enable is latched while the clock is low), and the remaining edges are margin. One clearing edge is enough for every pipeline, because every register of the datapath resets.

Units
-----

``LANES`` is 4. A frame is 4 cycles, one slot a cycle. Tone ``t`` (0 to 15) is processed by lane ``t % 4`` in slot ``t / 4``, so each tone produces one sample every frame, 265.6 MS/s. The plan accepts 2 to 4 lanes, but at 2 lanes a frame is 8 cycles and the block misses the tone rate, one output sample a cycle and the latency bound, so 4 is the only conforming build.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - top
     - ``yaqui_dds``
     - wiring, reset synchronizer and pipeline, region registers, one slot counter for each unit
   * - gate front end
     - ``yd_gate_io``
     - gate-sample input register, one rebroadcast register per lane, drive-active flags and frame marker
   * - lane (x4)
     - ``yd_lane``
     - Stark correction, phase update, envelope read, sine and cosine, scaling
   * - envelope SRAM (x4)
     - ``yd_env_ram``
     - wrapper of ``fakeram_256x64``, 512 points of 32 bits, two to a word
   * - tone-context file
     - ``yd_context_rf``
     - 16 entries of 112 flops, four lane ports, one command write port
   * - summation
     - ``yd_sum``
     - complex adder tree, slot accumulator, I and Q gain
   * - interpolators
     - ``yd_hb1``, ``yd_hb2``
     - polyphase half-band filters with CSD coefficients, output saturation
   * - command unit
     - ``yd_cmd``
     - skid buffer, decoder, context writes, envelope writes, gain registers, phase-step enables
   * - wrappers
     - ``yd_clock_gate``, ``yd_reset_sync``, ``yd_env_ram``
     - the only places where kit cells and macros are instantiated
   * - sine table
     - ``yd_sincos_rom``
     - generated by ``model/sincos.py``

Each unit, and each lane, counts the slot with a 2-bit counter of its own, which is placed among its loads. The counters are reset by the unit's region register, and every region register leaves reset on the same edge, so the counters always agree. Up to release 1.2 one counter served the whole block, and at 888 ps its wires and buffers took 330 ps of the cycle on the way to the lanes and the accumulator (run r16).

Tone context
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
     - Written by
   * - phase
     - 28
     - unsigned, wraps
     - lane, command
   * - envelope position
     - 9
     - unsigned point index
     - lane, command
   * - active
     - 1
     -
     - lane, command
   * - frequency
     - 28
     - phase step, wraps
     - command
   * - envelope end
     - 9
     - unsigned point index
     - command
   * - amplitude
     - 12
     - unsigned Q0.12
     - command
   * - Stark linear coefficient
     - 11
     - signed
     - command
   * - Stark quadratic coefficient
     - 11
     - signed
     - command
   * - gate channel
     - 3
     - unsigned
     - command

The entry totals 112 bits. Lane port ``k`` reads and writes only entries ``k``, ``k+4``, ``k+8`` and ``k+12``, because the schedule is fixed. Its read mux is therefore 4:1, selected by the file's own slot counter, and only the command port reaches all 16 entries. In each cycle the lane reads the entry of slot ``s`` at stage L0 and writes phase, envelope position and active back at the end of stage L3, three cycles later. The same entry is read again one cycle after that write, so the loop closes with no bypass.

Each entry has two clock gates: one for the dynamic fields (phase, position, active), enabled in the entry's write-back cycle, and one for the static fields, enabled when the command unit writes the entry. The file has 1,792 flops behind 32 gates.

In the layout of release 1.1 (run r13, commit 434a4ba) the context file is placed in 7,551 cells with 1,165.4 um2 of cell area. Its read ports, from the context flops through the 4:1 read muxes to the lane's L0 registers, had a worst setup slack of +548.6 ps at SS with extracted parasitics (lane 3; lanes 0, 1 and 2 have +566.8, +555.1 and +603.0 ps), measured by ``scripts/targets.sh`` on the final database. Release 1.0 (run r10) had 1,166.0 um2 and +543.2 ps. From release 2.0 the L0 registers include the sum of phase and frequency, so the read-port figure covers the 28-bit adder behind the mux as well, and it is not comparable with the figures above.

Lane pipeline
~~~~~~~~~~~~~

A tone's sample is read at L0 in cycle ``n`` and leaves the lane in the output register loaded at the end of L8, so it is at the lane output in cycle ``n+9``. Below, ``v`` is the tone's gate sample, ``E`` the envelope amplitude and ``F`` the envelope frequency offset of the point at the tone's position.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - 4:1 context read into the lane input register, with phase plus frequency added and the gate channel decoded on the way
   * - L1
     - SRAM read of word ``position >> 1`` for an active tone whose point is not held (see Envelope SRAMs), gate-channel select from the lane's rebroadcast register, ``q = (v * v + 1024) >> 11``; the phase step added where one is taken
   * - L2
     - SRAM word out, half selected by ``position[0]``, or the held point, and zero for an inactive tone; held point of the slot updated; envelope offset added to phase plus frequency; ``c1 * v`` and ``c2 * q``
   * - L3
     - new phase from three operands (one carry-save layer and one adder), position advance and end test, write-back; ``amplitude * E``
   * - L4
     - octant fold and table lookup; ``AE = (amplitude * E + 2048) >> 12``
   * - L5
     - slope products of the first-order correction, in carry-save form
   * - L6
     - carry-propagate add of the corrected sine and cosine, unfolded to the full circle
   * - L7
     - ``AE * cos`` and ``AE * sin``, split into partial products
   * - L8
     - rounding to Q1.11 into the output register

Phase update, at L3, modulo ``2**28``::

    phase' = phase + frequency + step + (sext(F) << 8) + c1 * v + c2 * q

``step`` is 0 except for the sample at L1 in the cycle in which a ``TONE_PHASE_STEP`` word for its tone is taken in (interface description, Execution).

``F`` is signed 16-bit, ``c1`` and ``c2`` signed 11-bit, ``v`` signed 12-bit (Q1.11) and ``q`` unsigned 12-bit (0 to 2048). Each of the two Stark terms can move the tone by up to 2.07 MHz and the envelope offset by up to 8.3 MHz. An inactive tone's envelope word is zero, so its phase advances by frequency plus correction only and stays continuous between pulses.

Position and end, at L3. For an active tone at position ``p`` with end ``e``: if ``p == e`` the tone becomes inactive and the position stays ``e``; otherwise the position becomes ``(p + 1) mod 512``. An inactive tone keeps its position. A pulse started at point ``a`` therefore plays points ``a`` to ``e`` in order, wrapping from 511 to 0 where ``e < a``, in ``((e - a) mod 512) + 1`` samples, so every pulse ends within 512 samples.

Sine and cosine. The top 14 bits of the new phase, ``theta``, stand for the angle ``2*pi*(theta + 0.5)/2**14``. The octant is ``theta[13:11]``; the remaining 11 bits ``r`` are inverted in odd octants, which reflects the angle about the octant's centre exactly because of the half-step offset. ``r[10:5]`` selects one of 64 table entries ``S`` and ``C`` (sine and cosine of the bin centre, times 32767, rounded), and ``r[4:0] = f`` gives the distance from the bin centre ``d = 2f - 31`` in half steps. With ``k = d * 201`` (201 is pi/16384 in units of 2**-20)::

    s = S + round(C * k, 20)
    c = C - round(S * k, 20)

and the octant maps ``(s, c)`` to ``(sin, cos)`` as (s, c), (c, s), (c, -s), (s, -c), (-s, -c), (-c, -s), (-c, s), (-s, c) for octants 0 to 7. ``round(x, n)`` is rounding to nearest with ties away from zero, ``(x + 2**(n-1)) >> n`` for ``x >= 0`` and ``-((-x + 2**(n-1)) >> n)`` otherwise. The results are Q1.15 and never exceed 32767 in magnitude, which ``model/sincos.py`` checks over all 16,384 phases; the worst error against the exact sine is 1.5 LSB of Q1.15.

Scaling. ``AE`` is unsigned Q0.16 (at most 65,519), and the tone sample is::

    I = round(AE * cos, 20)
    Q = round(AE * sin, 20)

in Q1.11, with magnitude at most 2047. The sample is zero if the tone was inactive at its L0 read, because its envelope word was replaced by zero at L2, so no separate zeroing stage is needed at L8. The sample of the end point is still played.

Envelope SRAMs
~~~~~~~~~~~~~~

Each lane has one ``fakeram_256x64`` behind ``yd_env_ram``. Point ``i`` lies in word ``i >> 1``, in bits 31 to 0 for even ``i`` and 63 to 32 for odd ``i``. A point holds the amplitude ``E`` (unsigned Q0.16) in its upper 16 bits and the frequency offset ``F`` (signed) in its lower 16. All four SRAMs hold the same table, so each lane reads its own copy. Because the macro has no write mask, a point write reads the word and writes it back one cycle later with the addressed half replaced (interface description, envelope point write).

A tone plays the two points of a word in consecutive frames, so a word is read once for both. Each lane keeps, for each of its four slots, the odd point of the word that the slot's tone read last, with the word's address and a valid bit. The tone at L1 is in slot ``(slot - 1) mod 4`` and the tone at L2 in slot ``(slot - 2) mod 4``, where ``slot`` is the lane's slot counter. The L2 row is kept one-hot in a register of its own, loaded a cycle ahead from ``slot - 1``.

.. list-table::
   :header-rows: 1

   * - Tone at L1
     - SRAM read
     - Point at L2
     - Slot at the end of L2
   * - inactive
     - no
     - zero
     - valid cleared
   * - active, ``position`` odd, slot valid and its word address equal to ``position >> 1``
     - no
     - the held point
     - unchanged
   * - any other active tone
     - word ``position >> 1``
     - the half selected by ``position[0]``
     - odd point, word address and valid loaded

The held point always equals the SRAM. A point write waits until every tone's stored active bit is 0, and each tone's next read after its active bit clears is an inactive one, which clears the slot before any pulse can start again. A restart that lands on the odd point of the word just read, with the tone active throughout, finds the word unchanged because no point write can run meanwhile. Reset clears every slot.

The macro draws its read energy on every clock edge whatever its chip enable does, so each SRAM has its own clock gate, enabled by the chip enable (an active tone's read, or either cycle of a point write). With the gate shut the macro sees no edge and its read data keeps the last word read. The lane uses the read data only in the cycle after a read, and replaces the point of an inactive tone by zero at L2, because the read data then belongs to another access. In ``shift`` mode ``scan_en`` opens the gate, and the macro drives unknown data after an edge with chip enable low, as its model does.

Summation and gain
~~~~~~~~~~~~~~~~~~

The adder tree adds the four lane outputs of a cycle (14 bits) and the slot accumulator adds the four cycles of a frame. The sum of 16 Q1.11 samples lies in -32768 to 32752, so it fits 16 bits exactly and is read as Q1.15 (a single full-scale tone is 1/16 of full scale). The I and Q gains are signed Q2.14::

    x = round(sum * gain, 14)

which is 18 bits signed, at most 65,536 in magnitude.

Interpolation
~~~~~~~~~~~~~

Two half-band interpolators raise the rate from one sample a frame to one sample a cycle. Both are polyphase: the even output phase is an FIR filter with symmetric taps, the odd output phase is the input delayed, and the zero-stuffed inputs are never computed. Interpolator ``j`` with parameter ``K`` has ``4K+3`` taps; its even-phase taps are ``g[0], g[2], ..., g[4K+2]`` with ``g[2i] = b[K-i]`` for ``i <= K`` and ``g[2i] = b[i-K-1]`` above, and its centre tap is 1::

    y[2m]   = round(sum over i = 0 .. 2K+1 of g[2i] * x[m-i], 11)
    y[2m+1] = x[m-K]

Tap counts follow from the tones' band. The tones lie within 30% of the tone rate of the carrier (plus or minus 79.7 MHz), and each image must be at least 60 dB below its tone, so that a tone's image drives another qubit with at most 1/1000 of its Rabi frequency, a rotation error near 1e-6. For the first filter the passband is 0.3 of its output Nyquist band and the images begin at 0.7; for the second they are 0.15 and 0.85. Minimax coefficients rounded to 11 fractional bits and written in canonical signed digits (Implementation of Digital FIR Filter, section 6.4, SOPOT and CSD coefficient representation) give:

.. list-table::
   :header-rows: 1

   * - Filter
     - K
     - Taps
     - b (units of 2**-11)
     - CSD digits
     - Image rejection
   * - ``yd_hb1``
     - 4
     - 19
     - 1269, -339, 128, -42, 9
     - 5, 5, 1, 3, 2
     - 65.7 dB
   * - ``yd_hb2``
     - 2
     - 11
     - 1213, -221, 32
     - 5, 4, 1
     - 74.0 dB

The figures are those printed by ``model/halfband.py``, which also writes the CSD functions in ``rtl/yd_hb_csd_pkg.sv``. The passband ripple of each filter equals its image rejection, under 0.01 dB. Each even branch pre-adds the two inputs that share a coefficient, so the first filter has five coefficient multipliers a rail and the second three.

Word widths. ``yd_hb1`` takes the 18-bit gained samples and gives 18-bit samples (the even branch's gain is at most 1.74, so the output stays at or under 114,367). ``yd_hb2`` computes in 19 bits (at most 163,730), and the output is saturated to 16 bits, -32768 to 32767, as Q1.15. The sequence ``out[p]`` of saturated second-filter outputs is the DAC stream.

Pipeline timing
---------------

Times are cycles after reset. Frame ``m`` is the frame whose L0 reads take place in cycles ``4m`` to ``4m+3``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle in which the result is held in a register
   * - lane outputs of slot ``s`` of frame ``m``
     - ``4m+s+9``
   * - adder tree of slot ``s``
     - ``4m+s+10``
   * - frame sum (slot accumulator complete)
     - ``4m+14``
   * - gained sample ``x1[m]``
     - ``4m+16``
   * - ``out[4m+r]`` on ``dac_data``, ``r`` = 0 to 3
     - ``4m+24+r``

The gain of frame ``m`` is the gain register's value in cycle ``4m+14``. ``dac_valid`` is high from cycle 24, when ``out[0]`` is on the port, and stays high. Before that ``dac_data`` is zero. The interpolators' delay lines start at zero after reset, so ``out[p]`` is defined for every ``p >= 0``.

Latency
~~~~~~~

A gate sample at the pins in cycle ``g`` (with ``gate_valid`` high) is in the input register in cycle ``g+1`` and in the rebroadcast registers in cycle ``g+2``. It is used by every tone whose L1 stage falls in cycle ``g+2`` or later before the next sample arrives, that is by the tones read at L0 from cycle ``g+1`` on. Such a tone, read in cycle ``n = 4m+s``, first changes ``out[4m]`` in cycle ``4m+24``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - input register and rebroadcast
     - 2
   * - lane L1 to L3
     - 3
   * - lane L4 to L8
     - 5
   * - adder tree and slot accumulator
     - 2
   * - gain
     - 2
   * - two half-band filters
     - 6
   * - saturation and output register
     - 2
   * - fixed pipeline
     - 22
   * - wait for the tone's slot and for the frame to complete, at most
     - 6
   * - total, at most
     - 28

The limit is 32 cycles. The worst case is a sample that arrives just after the slot-0 read of a frame and is first used by a slot-0 tone of the next frame.

The first affected sample ``out[4m]`` is reached only through the outer taps of both filters, a gain of 9/2048 times 32/2048 (6.9e-5). Even the largest gate step (16 full-scale tones on one channel, gain near 2, ``c1`` at its limit) moves it by less than one LSB, so it changes only where the rounding happens to flip. The latency is counted to ``out[4m]``, the first output sample that the gate sample reaches through a nonzero tap. A step too small to change the rounding there first changes ``dac_data`` later. The bench measures the figure on the ``dac_data`` stream against the same run without the step, with stimuli whose first change lands at ``out[4m]``, and measured 28 cycles in the bench run ``gate_steps`` at commit 3e0da29.

Drive-active flags and frame marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gate_active[t]`` is aligned to ``dac_data``: it is high in every cycle whose ``dac_data`` sample can contain a contribution from an active sample of tone ``t``, filter tail included. A sample of frame ``m`` reaches ``out[4m]`` to ``out[4m+46]`` (``8K1 + 4K2 + 6`` samples after the first), which lie in the 12 output frames ``m`` to ``m+11``. So ``gate_active[t]`` is high in cycle ``T`` exactly when tone ``t`` was active at its L0 read in some frame ``m`` with ``4m+24 <= T <= 4m+71``. The flag rises with the tone's first sample on ``dac_data`` and falls 48 cycles after the first output sample of the tone's last active frame, so the gate-pulse generator must not move a gate voltage that a driven qubit sees while the flag is high.

``gate_frame`` is high in every cycle ``g`` with ``g mod 4 = 3``, from cycle 3 on. A sample that is on ``gate_sample`` from cycle ``g`` to ``g+3`` with ``gate_valid`` high is used by all 16 tones of frame ``(g+1)/4``, whose first output sample is on ``dac_data`` in cycle ``g+25``.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable (ORed with the region reset)
   * - context dynamic fields, one an entry
     - phase, position, active of the entry
     - the entry's write-back cycle
   * - context static fields, one an entry
     - frequency, end, amplitude, Stark coefficients, channel
     - command write to the entry
   * - held point, one a lane slot
     - odd point, word address, valid
     - the slot's tone at L2 after an SRAM read, or inactive with valid set
   * - envelope SRAM, one a lane
     - the macro (not ORed with reset)
     - chip enable
   * - rebroadcast copy, one a lane
     - the lane's copy of the gate sample
     - ``gate_valid`` registered (input register's valid bit)
   * - gain total, gain products
     - complete frame sum, the three gain partial products
     - slot 1 (end of ``4m+13``), slot 2 (end of ``4m+14``)
   * - first filter stages
     - delay line, pre-adds, products, rounding
     - slot 3, slot 0, slot 1, slot 2
   * - second filter stages
     - delay line and products, pre-adds and rounding
     - odd cycles, even cycles
   * - filter output and gained sample
     - first filter output, ``x1``
     - odd cycles, slot 3

The summation unit holds the complete frame sum in its own register for the gain products, so the multipliers switch once a frame and not with each partial sum of the slot accumulator. Every register of the filters loads once in its stage's cycle and holds the value for the rest of the frame or cycle pair.

Scan
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low; the flow replaces every flop with an ``SDFH`` scan flop and stitches the chains after global placement. The flops behind each clock gate follow one another in a chain, ordered by location, and the ungated flops come first, because a link between two branches of the clock tree can see up to 50 ps of skew and would need hold buffers. The synchronizer flops have an asynchronous clear and stay out of the chains, and no chain ends on the synchronizer's first stage. ``scan_en`` is the shift enable and the clock gates' test enable.

Size and margins
----------------

The plan estimated 53,500 cells. The first synthesis (run r01, commit 033fac0) gave 78,398 cells, 12,535 um2 with the four SRAMs, and the planned size was corrected to it. The restructured lane of commit c6f1867, mapped with a delay target for ABC (run r03, commit ecaa1c7), gives 72,309 cells. Each lane maps to about 12,700 cells, because every wide product is split over two stages and every register resets, while the context file, with 4:1 read muxes, maps to 7,781 cells rather than the 17,000 estimated for 16:1 muxes. The specification's ceiling of 107,000 cells leaves 37% of margin. The held envelope points and the clock gates of release 1.1 add 1,139 cells at synthesis (73,444 in run r13, 11,951 um2 with the SRAMs), most of them the 656 held-point flops of the four lanes, and the final layout holds 75,855 cells with 10,148 um2 of cell area, 53.8% of the core with the SRAMs. The RTL of release 2.0, with the phase step and the changes for 888 ps, gives 73,664 cells and 11,979 um2 with the SRAMs at synthesis, and its final layout holds 76,283 cells with 10,174.5 um2 of cell area, 53.91% of the core (run r19). Release 2.1 adds the 12 spare clusters (108 cells, 11.4 um2) to the same netlist, and its final layout holds 76,268 cells with 10,177.4 um2 of cell area, 53.92% of the core (run r22), since it needed 69 fewer hold buffers. The reset mend gives 73,687 cells at synthesis. With hold padded by delay cells, release 2.3's final layout holds 76,175 cells with 10,188.2 um2 of cell area, 53.97% of the core (run r25), among them 446 hold cells (release 2.1: 699 buffers) and 987 timing-repair buffers (release 2.1: 868).

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (cells)
     - First synthesis (cells)
   * - lanes (4)
     - 28,000
     - 50,792
   * - context file
     - 17,000
     - 7,781
   * - summation and interpolation
     - 4,500
     - 16,233
   * - command, gate front end and top
     - 4,000
     - 3,588
   * - total
     - 53,500
     - 78,398

Outline. After the change of synthesis in run r03 the netlist has 72,309 cells, and with scan flops and macros it covers 12,220 um2. At 52% utilization the core needs 23,500 um2, which at 2:1 is 216.8 by 108.4 um. The height is rounded up to 2.16 um, a multiple of the row height and of the M4 track pitch, so that an SRAM placed flush with a core edge sits on the tracks of its pins, and the width is twice the height. The core is 220.32 by 110.16 um (50.3% utilization, 50.8% with taps) inside a die of 228.96 by 114.48 um. The core is taller than two SRAMs (84 um) by 26.2 um, so the two SRAMs of a column are stacked against the north and south edges, and the gap between them is blocked for cells and left to the router.

Port budgets. The external delay leaves the rest of the period, less the 28 ps setup uncertainty and the 5% derate on the inside path, to the block. The 1.125 GHz grade keeps the same shares of its 888 ps period:

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay at 941 ps
     - Left inside
     - External delay at 888 ps
     - Left inside
     - Inside path
   * - command link, north
     - 423 ps (45%)
     - 490 ps
     - 400 ps
     - 460 ps
     - input pin to the skid-buffer flops, ``cmd_ready`` flop to pin
   * - gate feedforward, west
     - 612 ps (65%)
     - 301 ps
     - 578 ps
     - 282 ps
     - input pin to the gate input register, flag flops to pins
   * - DAC output, east
     - 376 ps (40%)
     - 537 ps
     - 356 ps
     - 504 ps
     - output register to pin
   * - scan and test ports in ``func``
     - 470 ps (50%)
     - 443 ps
     - 444 ps
     - 416 ps
     - static in use

The ports lose 18 to 32 ps at 888 ps, and an internal path loses 53 ps. The skew of the port registers against the mean clock arrival is judged at 5% of the period, 47.1 ps and 44.4 ps.

The gate interface is the tightest, so its registers sit in the west strip next to the pins and nothing but a buffer lies between a pin and its flop.

Floorplan
---------

The core is a 2:1 rectangle at 52% starting utilization. The data flows from the west edge through the lanes to the centre and out of the east edge, and the plan is mirrored about the north-south centre line.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - west strip, at least 16 um
     - along the west edge
     - gate input registers, flag and frame registers
   * - SRAM columns
     - one column in each half, one SRAM flush with the north core edge and one with the south
     - west pair mirrored so that pins face east, east pair unmirrored so that pins face west
   * - lanes
     - between each SRAM column and the context banks
     - lanes 0 and 1 west, 2 and 3 east, each beside its SRAM
   * - context banks
     - the four quadrants of the centre
     - the four entries of each lane, beside that lane
   * - centre spine
     - middle of the die
     - command unit under the north pins, adder tree and slot accumulator to the south
   * - east strip, at least 16 um
     - along the east edge
     - gain, interpolators, output registers

Each region is sized from its own synthesized cell area at no more than 60% local density. The gap between the two SRAMs of a column has a placement blockage and serves as a routing channel. The SRAMs block M1 to M4 only, so wires cross them on M5 and above.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The core grid has M1 and M2 rails and an M8 and M9 mesh joined by via stacks, and each SRAM gets M5 straps over its M4 supply pins. The block is fed at its boundary, where the controller's grid joins the M8 and M9 straps, and the 2.5% static drop limit of each rail is judged from those feed points. The analysis adds the specification's 1.8 mW for each SRAM to the power that the macro's Liberty gives (about 3 mW from its clock energy), so the grid is sized for about 4.8 mW an SRAM.

Because the block is fed only at its edges, the drop is largest at its centre, and the top mesh carries nearly all of it. M8 and M9 have about 0.36 ohm a square in the kit. A uniform sheet fed at all four edges gave, for the first mesh of 1.6 um straps at 10.8 um for each net, 2.8% at 100 mW; the block's own vectorless estimate at an input activity of 0.2 is 264 mW. The kit's rule deck allows M8 and M9 straps of 2.0 um at most (M9.W.5, which the technology LEF does not state) and M6 shapes no taller than 0.64 um. The floorplan (``flow/pdn.tcl``) therefore draws M8 and M9 straps of 2.0 um at 6.48 um for each net (31% of each layer for each net), narrow M7 risers at 10.8 um for each net that carry the via stacks from the M1 and M2 rails, and via stacks from the SRAM's M5 straps to M8 of two rows of cuts. Run r06 drew the M9 straps and SRAM stacks first at 4.32 um and the full strap width and corrected them by an ECO on the routed design; that ECO is gone, and the floorplan draws the corrected grid itself. The feed points are the places where the M8 and M9 straps meet the die edge; ``signoff/yaqui_dds.toml`` lists them as the analysis's sources, and ``scripts/check_power_sources.sh`` compares them with the floorplan's grid. The drop measured on this grid is in the README's targets table, with its run.

RTL freeze
----------

The RTL was frozen at commit c6f1867 for release 1.0. Release 1.1 changes it for power in commit 7b7d1de (the held envelope point, the gated SRAM clocks and the registers that load only in their own cycle), with the figures that motivated it in that commit and the review in rows P1 to P5 of the review table. At the frozen RTL the layout and logic checks of ``signoff`` that were run on the clock-tree database of run r05 (structure, equivalence, crossings, and the netlist against the RTL) passed, and coverage is 100% of lines and branches. After the freeze an RTL change needs a reason from a report, a review finding or a failing test, and that reason is written in its commit. Release 2.0 reopens the RTL for the 1.125 GHz grade without adding a stage, since every port signal must keep its cycle: the phase step is folded in, and the slot counters, the L0 adder and the decodes above follow from the first placement at 888 ps (run r16), with the review in rows G1 to G5 and T1 to T3 of the review table. Release 2.1 keeps release 2.0's RTL, and adds the spare cells in the flow (below), with the review in rows F1 to F5.

Phase step
----------

The command unit decodes ``TONE_PHASE_STEP`` from the issue register, with no register of its own. A 0x8 word whose bits 51 to 28 are not all 0 enters the issue register as opcode 0, so the decode reads the 4-bit opcode alone. The enable of lane ``k`` is high when the opcode is 0x8, ``tone[3:2]`` equals ``slot - 1`` and ``tone[1:0]`` equals ``k``, and the word retires in that cycle. The lane adds ``step_value`` (the issue register's bits 27 to 0), gated by its enable, at L1 to the phase plus frequency formed at L0. The enable reaches the lane late in the cycle, so the L1 adder has only these two operands.

Release 1.2 added the step as an ECO on the final layout of release 1.1, with patches to the RTL, the model and the vector generator and a netlist edit that rebuilt each lane's adder (run r15). The RTL of release 2.0 holds the step itself, and the layout is built from it.

Spare cells
-----------

Four channels sit on each controller, so a fault found after tape-out must be fixable by a change of the metal masks alone. The layout therefore carries 12 clusters of spare cells among the control logic. Every cluster holds the gates that a small control fix needs, in LVT at a small drive, and one tie cell that holds all their inputs low.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Use in a fix
   * - ``INVx1``
     - 0.044
     - inverts an enable or select, or builds AND and OR from the gates below
   * - ``NAND2xp5``
     - 0.058
     - qualifies an enable or a decode term with one more condition
   * - ``NOR2xp33``
     - 0.058
     - joins two clear or hold conditions
   * - ``AOI22xp5``
     - 0.087
     - a 2:1 select, or two decode terms joined
   * - ``OAI22xp5``
     - 0.087
     - a decode term qualified by either of two conditions on each side
   * - ``XOR2xp5``
     - 0.131
     - a compare of one bit (a slot or tone index), or a polarity under control
   * - ``BUFx2``
     - 0.073
     - repowers a net that a fix lengthens, or delays one for hold
   * - ``SDFHx1``
     - 0.365
     - one bit of state, such as a sticky flag or a one-cycle delay
   * - ``TIELOx1``
     - 0.044
     - holds every input of the cluster low
   * - cluster
     - 0.948
     -

Connection. Every gate input is tied to its cluster's tie cell, and every gate output is open. The gates, the tie cell and its net are ``dont_touch``, so the tie repair of the place stage does not split the tie into one cell a pin and timing repair does not reconnect a spare. The flop is the scan flop ``SDFHx1``, because the scan swap runs before the spares exist and the stitch chains only scan flops. Its D is on the tie, its SE on ``scan_en``, its clock comes from the tree, and its SI and QN are links of a scan chain like any other flop's, so full scan holds and a fix that uses the flop keeps the chain. The flop is not ``dont_touch``, because the tree builder stops on a sink that has the flag. A metal-only change clears ``dont_touch`` on each spare that it uses, and on that cluster's tie net, before it reconnects the spare, since OpenROAD refuses to take a pin off a ``dont_touch`` net (ODB-0372). Its sign-off configuration holds the base layers of this layout (``[frozen]`` with ``base_layers``).

Count. The final layout of release 2.0 used 53.91% of the core, which left 21.8 um2 to the top of the utilization band (54.0% of 24,270.45 um2). The clock tree and hold repair add area after placement, 66.5 um2 from the tree to the final layout in run r18, so 12 clusters (11.4 um2) are placed, and a further cluster has to be paid for by area recovered elsewhere first. The targets script judges the band on the final database, and at placement it adds the growth that run r19 saw from that stage to the final layout (443.7 um2 from the global placement, 312.1 um2 from the place stage).

Placement. The global placement stage makes the clusters once every cell is placed, so the placed database that CI checks holds them. The control registers are found by name in 16 groups (``flow/control.tcl``): the command unit's issue, count, ready and select registers; the gate front end's flag, history, countdown and valid registers; the summation's and the filters' slot counters and the output valid and frame registers; and, for each lane, its active, position, end, read and gate-channel registers (control), its held-point valid and word registers and L2 row (held), and the ``l1_base`` registers that the phase step enters. Starting from eight registers in turn, the clusters are seeded farthest first and moved to the point that minimizes the largest distance to the registers nearest them, and the placement with the smallest largest distance is kept. A cluster that lands on an SRAM, its halo or the channel between two SRAMs moves off it. Each cluster takes the name of the group that most of its registers belong to (``spare_lane0_control_1``, for example), and its cells stand side by side in one row. Every control register lies within 30 um, measured along x plus along y, of the middle of a cluster.

Fix margin. One spare gate on a path costs its own delay and the wire out to the cluster and back. A NAND2xp5 in LVT at SS gives 17.4 ps into a flop's D pin and 8.0 ps more for each fF of load, and signal wire has 0.173 fF/um, so a gate 10 um away costs about 45 ps. A Vt cannot change in metal, so a group whose setup slack at SS is below that cost cannot take a spare gate on its worst path, and a fix there needs a change of base layers. The targets script reports the margin of each group (``fix_margin_*``). On the final layout of run r25:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup endpoint at 888 ps
     - Slack at 888 ps
     - Nearest cluster
     - Spare gate and wire
     - Margin at 888 ps
     - Margin at 941 ps
   * - command unit
     - ``u_cmd.count[1]_reg/D``
     - +151.5 ps
     - 16.8 um
     - 64.0 ps
     - +87.5 ps
     - +117.5 ps
   * - gate front end
     - ``u_gate_io.valid_q_reg/D``
     - +26.3 ps
     - 10.7 um
     - 47.1 ps
     - -20.8 ps
     - -1.8 ps
   * - summation
     - ``region_q[3]_reg/D``
     - +627.2 ps
     - 15.7 um
     - 60.9 ps
     - +566.3 ps
     - +619.3 ps
   * - output valid and frame
     - ``u_hb2.valid_reg/D``
     - +339.6 ps
     - 1.4 um
     - 21.3 ps
     - +318.3 ps
     - +371.3 ps
   * - lane 0 control
     - ``g_lane[0].u_lane.l1_read_reg/D``
     - +224.4 ps
     - 13.6 um
     - 55.0 ps
     - +169.4 ps
     - +222.4 ps
   * - lane 0 held point
     - ``g_lane[0].u_lane.g_held[3].word[7]_reg/D``
     - +197.6 ps
     - 3.2 um
     - 26.1 ps
     - +171.4 ps
     - +224.4 ps
   * - lane 0 phase step (l1_base)
     - ``g_lane[0].u_lane.l1_base[26]_reg/D``
     - +35.2 ps
     - 19.5 um
     - 71.3 ps
     - -36.1 ps
     - +16.9 ps
   * - lane 1 control
     - ``g_lane[1].u_lane.l1_read_reg/D``
     - +225.7 ps
     - 18.8 um
     - 69.5 ps
     - +156.2 ps
     - +209.2 ps
   * - lane 1 held point
     - ``g_lane[1].u_lane.g_held[0].word[2]_reg/D``
     - +232.8 ps
     - 3.4 um
     - 26.8 ps
     - +206.0 ps
     - +259.0 ps
   * - lane 1 phase step (l1_base)
     - ``g_lane[1].u_lane.l1_base[27]_reg/D``
     - +18.5 ps
     - 10.8 um
     - 47.3 ps
     - -28.8 ps
     - +24.2 ps
   * - lane 2 control
     - ``g_lane[2].u_lane.l0_channel[5]_reg/D``
     - +157.0 ps
     - 16.8 um
     - 63.8 ps
     - +93.2 ps
     - +146.2 ps
   * - lane 2 held point
     - ``g_lane[2].u_lane.g_held[3].valid_reg/D``
     - +337.9 ps
     - 2.5 um
     - 24.3 ps
     - +313.6 ps
     - +366.6 ps
   * - lane 2 phase step (l1_base)
     - ``g_lane[2].u_lane.l1_base[26]_reg/D``
     - +30.6 ps
     - 6.1 um
     - 34.2 ps
     - -3.6 ps
     - +49.4 ps
   * - lane 3 control
     - ``g_lane[3].u_lane.l0_channel[1]_reg/D``
     - +222.5 ps
     - 19.6 um
     - 71.5 ps
     - +151.0 ps
     - +204.0 ps
   * - lane 3 held point
     - ``g_lane[3].u_lane.g_held[3].word[7]_reg/D``
     - +315.3 ps
     - 15.2 um
     - 59.3 ps
     - +256.0 ps
     - +309.0 ps
   * - lane 3 phase step (l1_base)
     - ``g_lane[3].u_lane.l1_base[26]_reg/D``
     - +25.4 ps
     - 12.8 um
     - 52.8 ps
     - -27.4 ps
     - +25.6 ps

The margin is that of each group's worst path, and a fix on another path of a group can have more room. At 888 ps five groups are negative, so a fix on their worst paths needs a change of base layers: the gate front end (its ``valid_q`` register, fed from ``gate_valid`` inside the gate interface's 282 ps) and the phase-step registers ``l1_base`` of all four lanes. At 941 ps the gate front end is negative too (-1.8 ps), since its input now carries a delay cell for hold, and the phase-step registers have 16.9 ps or more. Every other group has at least 87 ps at 888 ps.

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - level and top module
     - ``yaqui_dds``, one flat level
   * - clock
     - ``clk``
   * - modes
     - ``func`` first, then ``shift``
   * - throughput figure
     - ``FIGURE tone_samples_per_cycle``, 4.0 in the sustained 16-tone run
   * - latency figure
     - ``FIGURE gate_latency_cycles``, at most 32
