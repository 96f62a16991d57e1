Yaqui-DDS interface
===================

This is the behaviour of Yaqui-DDS at its ports, cycle by cycle, complete enough to verify the block from. It is the same in both speed grades. Cycle numbers count from cycle 0, the first cycle after reset (specification, Reset). "In cycle ``x``" means between the rising edge that starts ``x`` and the one that ends it; a register "written in cycle ``x``" takes its new value at the edge that ends ``x``. The slot of cycle ``x`` is ``x mod 4``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Budget in ``func``
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - clock
     - core clock, 941 ps or 888 ps by speed grade
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - reset, active low
   * - ``cmd_data``
     - in
     - 64
     - north
     - 423 ps, 400 ps
     - command word
   * - ``cmd_valid``
     - in
     - 1
     - north
     - 423 ps, 400 ps
     - command word valid
   * - ``cmd_ready``
     - out
     - 1
     - north
     - 423 ps, 400 ps
     - block accepts a command word
   * - ``gate_sample``
     - in
     - 96
     - west
     - 612 ps, 578 ps
     - eight 12-bit two's-complement samples, channel ``c`` in bits ``12c+11`` to ``12c``
   * - ``gate_valid``
     - in
     - 1
     - west
     - 612 ps, 578 ps
     - ``gate_sample`` holds new samples
   * - ``gate_active``
     - out
     - 16
     - west
     - 612 ps, 578 ps
     - drive-active flag of each tone, aligned to ``dac_data``
   * - ``gate_frame``
     - out
     - 1
     - west
     - 612 ps, 578 ps
     - frame marker for the gate-sample stream
   * - ``dac_data``
     - out
     - 32
     - east
     - 376 ps, 356 ps
     - I in bits 15 to 0, Q in bits 31 to 16, each Q1.15
   * - ``dac_valid``
     - out
     - 1
     - east
     - 376 ps, 356 ps
     - ``dac_data`` holds a sample
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - scan shift enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - ``rst_n`` drives every reset directly
   * - ``scan_in``
     - in
     - 8
     - south
     - 50% in ``func``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - 50% in ``func``
     - scan chain outputs

Budgets are the time outside the block, counted from the mean clock arrival at the registers. Where two are given, the first is for the 941 ps grade and the second for the 888 ps grade. Every input goes to a register and every output comes from one. In functional use ``scan_en`` and ``test_mode`` are 0.

Command link
------------

A word transfers in a cycle in which ``cmd_valid`` and ``cmd_ready`` are both high. ``cmd_ready`` does not depend on ``cmd_valid`` in the same cycle. The block holds a two-entry buffer of accepted words and one word in execution (the issue register), and executes words strictly in order.

Buffer and issue rules, evaluated in every cycle ``x``:

1. If the issue register is empty, or its word retires in ``x``, and the buffer is not empty, the oldest buffered word moves to the issue register in ``x``.
2. A word transferred in ``x`` enters the buffer in ``x``. It can reach the issue register in ``x+1`` at the earliest, and execute from ``x+2``.
3. ``cmd_ready`` in cycle ``x+1`` is high when the buffer holds fewer than two words at the start of ``x+1``.

``cmd_ready`` is low in cycle 0 and high from cycle 1 while the buffer has room. A word whose execution retires in its first issue cycle leaves the link running at one word a cycle.

Command words
~~~~~~~~~~~~~

The opcode is in bits 63 to 60 and the tone, where one is addressed, in bits 59 to 56. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
   * - 0x1
     - ``TONE_FREQ``
     - frequency in bits 27 to 0
   * - 0x2
     - ``TONE_AMP``
     - amplitude in bits 11 to 0
   * - 0x3
     - ``TONE_STARK``
     - linear coefficient ``c1`` in bits 10 to 0, quadratic coefficient ``c2`` in bits 26 to 16, gate channel in bits 34 to 32
   * - 0x4
     - ``PULSE_START``
     - start point in bits 8 to 0, end point in bits 20 to 12, phase-load flag in bit 23, phase in bits 51 to 24
   * - 0x5
     - ``PULSE_STOP``
     - none
   * - 0x6
     - ``ENV_POINT``
     - point index in bits 40 to 32, amplitude ``E`` in bits 31 to 16, frequency offset ``F`` in bits 15 to 0
   * - 0x7
     - ``GAIN``
     - I gain in bits 15 to 0, Q gain in bits 31 to 16, each signed Q2.14
   * - 0x8
     - ``TONE_PHASE_STEP``
     - step in bits 27 to 0, unsigned in the phase's format; bits 51 to 28 must be 0
   * - others
     - unknown
     - accepted and ignored

Execution
~~~~~~~~~

Let the word be in the issue register from cycle ``x``.

Tone commands (``TONE_FREQ``, ``TONE_AMP``, ``TONE_STARK``, ``PULSE_START``, ``PULSE_STOP`` for tone ``t``) write the tone's context entry in the entry's write-back cycle: the first cycle ``y >= x`` with ``(y + 1) mod 4 = t / 4``, which is the cycle in which stage L3 of lane ``t % 4`` holds tone ``t``. The word retires in ``y``. In that merged write the command's fields replace the lane's values and every other field takes the lane's update:

.. list-table::
   :header-rows: 1

   * - Command
     - Fields written by the command
   * - ``TONE_FREQ``
     - frequency
   * - ``TONE_AMP``
     - amplitude
   * - ``TONE_STARK``
     - ``c1``, ``c2``, gate channel
   * - ``PULSE_START``
     - position = start, end = end point, active = 1, and phase when the phase-load flag is 1
   * - ``PULSE_STOP``
     - active = 0

The next L0 read of tone ``t`` is in cycle ``y+1`` and uses the new values. The sample in flight at L3 during ``y`` keeps the values it was read with.

``GAIN`` writes both gain registers in ``x`` and retires in ``x``. Frame ``m`` uses the gain held in cycle ``4m+14``, so the new gain applies from the first frame whose sum reaches the gain stage after ``x``.

``ENV_POINT`` for point ``i`` waits until a cycle ``y >= x`` in which every tone's stored active bit is 0. In ``y`` all four SRAMs read word ``i >> 1``. In ``y+1`` all four write that word back, each from its own read data, with bits 31 to 0 (``i`` even) or 63 to 32 (``i`` odd) replaced by ``{E, F}``. The word retires in ``y+1``. No lane reads the SRAM in ``y`` or ``y+1``, because no tone is active and no pulse can start before the word retires.

``TONE_PHASE_STEP`` for tone ``t`` waits for the tone's L1 cycle: the first cycle ``y >= x`` with ``(y - 1) mod 4 = t / 4``, in which stage L1 of lane ``t % 4`` holds the sample of tone ``t`` read at L0 in ``y-1``. In ``y`` the step is added to that sample's phase plus frequency, and the word retires in ``y``. The sample read in ``y-1`` is the first that plays the step, and the phase that it writes back in ``y+2`` is, modulo ``2**28``::

    phase' = phase + frequency + step + (sext(F) << 8) + c1 * v + c2 * q

Every later sample continues from the stepped phase. No other field changes, the pulse is not restarted, and an idle tone takes the step in the same way. A word with opcode 0x8 and any of bits 51 to 28 set is an unknown opcode.

An unknown opcode retires in ``x`` and changes nothing.

While a word waits, later words fill the buffer and ``cmd_ready`` falls once it holds two.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - command write to an entry whose sample is in flight
     - waits for the entry's write-back cycle; command fields replace the lane's values there, other fields keep the lane's update
   * - two tone commands (``TONE_FREQ`` to ``PULSE_STOP``) to one tone
     - executed in order, each in its own write-back cycle, so the later one wins a field that both write; the second waits at least four cycles after the first
   * - ``PULSE_START`` on an active tone
     - restarts the pulse: position, end and active are replaced in the merged write, the lane's advance of that cycle is discarded
   * - ``PULSE_START`` in the write-back cycle of the old pulse's end point
     - the command wins, so the tone stays active and plays from the new start point
   * - ``PULSE_STOP`` on an active tone
     - the sample read before the write-back cycle is still played; active is 0 from the next read
   * - ``PULSE_STOP`` on an idle tone
     - no change
   * - pulse end
     - the lane clears active in the write-back of the sample at the end point; that sample is played
   * - pulse whose end is before its start
     - plays from the start to point 511, then from 0 to the end
   * - pulse whose end equals its start
     - plays one sample
   * - ``ENV_POINT`` while a tone is active
     - waits until every tone is idle, holding every later word behind it, with ``cmd_ready`` low once the buffer is full; a pulse lasts at most 512 samples, so the wait ends
   * - ``ENV_POINT`` to the two points of one word
     - each is a read and write of the whole word, so both points survive
   * - ``GAIN`` while samples are in the filters
     - frames already past the gain stage keep the old gain
   * - ``TONE_PHASE_STEP`` and ``PULSE_START`` with the phase-load flag, to one tone
     - executed in order; every sample read before the load's write-back cycle plays the step, and none read after it does. With the second word waiting in the buffer: a load written in ``w`` and then a step take the step in ``w+2`` at the earliest, so the pulse's first sample (read in ``w+1``) plays the loaded phase plus the step; a step taken in ``y`` and then a load write in ``y+2`` at the earliest, so only the sample read in ``y-1`` plays the step
   * - two ``TONE_PHASE_STEP`` words to one tone
     - each is taken in its own L1 cycle, at least four cycles apart, and both steps add
   * - ``TONE_PHASE_STEP`` and a tone command to one tone
     - executed in order; the step is taken at L1 and a command write at L3, so the two can retire two cycles apart, and a new frequency applies from the first sample read after its write
   * - ``TONE_PHASE_STEP`` words to the four tones of one lane
     - each is taken in its own tone's L1 cycle; in slot order they can retire in four consecutive cycles
   * - ``TONE_PHASE_STEP`` taken in the L1 cycle of a pulse's end-point sample
     - the end-point sample plays the step, and the idle tone keeps it
   * - ``TONE_PHASE_STEP`` behind ``ENV_POINT``
     - waits with every later word until the point write retires, then takes its tone's next L1 cycle
   * - ``TONE_PHASE_STEP`` with a step of 0, or with bits 51 to 28 not all 0
     - no phase changes; the first retires in its L1 cycle, the second in its first issue cycle
   * - ``gate_valid`` low
     - the last sample with ``gate_valid`` high is held in every rebroadcast register
   * - reset in mid-traffic
     - see Reset
   * - first cycle after reset
     - ``cmd_ready`` is low in cycle 0; a word offered from cycle 0 transfers in cycle 1

Gate samples
------------

``gate_sample`` and ``gate_valid`` are registered in every cycle. A sample on the pins in cycle ``g`` with ``gate_valid`` high is in the rebroadcast registers in cycle ``g+2`` and is used by the tones read at L0 from cycle ``g+1`` until the next such sample. A tone reads its channel's sample in its L1 cycle. The specification's Pipeline timing gives the latency to ``dac_data``.

``gate_frame`` is high in every cycle ``g >= 3`` with ``g mod 4 = 3``. A sample that is on the pins from cycle ``g`` to ``g+3`` is used by all 16 tones of frame ``(g+1)/4``, whose first output sample is on ``dac_data`` in cycle ``g+25``.

``gate_active[t]`` is high in cycle ``T`` when tone ``t`` was active at its L0 read in a frame ``m`` with ``4m+24 <= T <= 4m+71`` (specification, Drive-active flags and frame marker).

DAC output
----------

``dac_valid`` is 0 in cycles 0 to 23 and 1 from cycle 24. ``dac_data`` is 0 while ``dac_valid`` is 0, except between the fall of ``rst_n`` and the edge at which the registers reset, when it is free. It is ``out[p]`` in cycle ``p+24``. The stream is defined in the specification (Interpolation, Pipeline timing).

Reset
-----

``rst_n`` may fall at any time, with or without the clock running. In the same instant ``cmd_ready``, ``dac_valid``, ``gate_active`` and ``gate_frame`` fall. No command word transfers while ``cmd_ready`` is low, so a word offered during reset is not taken. The region registers assert at the third rising edge after the fall (the fourth if the first is lost to metastability in the reset pipeline), and at the next edge every register of the block holds its reset value. Until then the block runs on, with the command link closed. An envelope write in progress either completes or is dropped as a whole. The SRAM contents survive reset. Words in the buffer and the issue register are lost. Reset clears every phase, so a phase step taken before it leaves no trace.

A word offered in the cycle in which ``rst_n`` falls may transfer or not, because ``cmd_ready`` falls within that cycle, and the block takes it whole or not at all. It writes no SRAM, except where the fall comes so close to the edge that ends the cycle that the reset pipeline misses it there, and then an ``ENV_POINT`` completes as if it had been offered before the fall. After the reset every envelope point therefore holds its value from before the fall or the whole value of an ``ENV_POINT`` offered before the fall or in its cycle, and the four SRAMs hold the same points.

``rst_n`` must stay low for at least 8 rising edges of ``clk``. After ``rst_n`` rises, cycle 0 follows the fifth rising edge at which ``rst_n`` is sampled high. In cycle 0 every tone is idle with zero frequency, amplitude and Stark coefficients, the gains are 1.0, and the filters are empty. The outputs then follow the rules above: ``cmd_ready`` high from cycle 1, ``gate_frame`` from cycle 3, ``dac_valid`` from cycle 24, and ``gate_active`` low until a pulse's first sample reaches ``dac_data``.

``scan_en`` and ``test_mode`` must be 0 in functional use. With ``test_mode`` high, ``rst_n`` is the reset of every register directly and takes effect at the next rising edge.
