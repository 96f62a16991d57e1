Run r11: power breakdown of release 1.0 and the first trial of the power changes
================================================================================

Release 1.0 (run r10) drew 55.81 mW at TT on the sustained workload in the sign-off power check. ``scripts/power_breakdown.py`` splits that check's per-instance table by unit, cell group and lane stage (``runs/r10/power_breakdown.txt``), and its sums agree with the eight power figures of the sign-off report within 1e-6 mW. The 55.81 mW includes the specification's 1.8 mW for each SRAM (7.2 mW), which no design change can move.

.. list-table::
   :header-rows: 1

   * - Group (r10, sign-off table)
     - mW
   * - SRAMs, from the macro's Liberty
     - 12.07
   * - lane logic and registers (four lanes)
     - 21.45
   * - clock tree buffers and inverters (the 36 clock gates are counted in their units)
     - 4.20
   * - ``place*`` buffers (2,837, of which 1,993 inside the lanes)
     - 3.31
   * - summation, both filters, gate input, context file, command
     - 6.46
   * - other flow buffers (fanout, rebuffer, hold and the rest) and top-level cells
     - 1.12
   * - specification's SRAM allowance
     - 7.20

The macro's Liberty charges 1.345 pJ on each edge of its clock pin whatever the chip enable does, and every word was read twice, once for each of its points, so the SRAMs cost 3.0 mW each with the clock running in every cycle. Registers that run free took 9.82 mW for 4,805 flops (about 2.0 uW each), against 0.92 mW for 2,368 flops behind gates. Inside a lane the products dominate: the envelope products (L7) 22%, the slope products (L5) 20%, and the Stark products with the offset add (L2) 17% of the lane's 6.1 mW with its buffers. The ``place*`` buffers that cost most carry the slot counter's low bit, which toggles every cycle and reaches 477 loads through 23 buffers (0.16 mW).

The changes of commit 7b7d1de follow from these figures. The SRAM clock is gated by its chip enable and each lane keeps the odd point of the word its tone read last, so a word is read once for both its points. The four rebroadcast copies of the gate sample, the filters' pipeline registers and the gain products load only in their own cycle, and the gain multipliers work on a held frame sum. On the RTL the SRAM clocks run in 3,092 to 3,124 of the workload's 6,256 cycles.

Trial. ``make groute`` of commit 7b7d1de on 8 threads, in a build folder of its own, with the machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - r10
     - r11
   * - synthesis, cells and area with the SRAMs
     - 72,309, 11,696.9 um2
     - 73,448, 11,951.1 um2
   * - placement, setup WNS / TNS at SS (ideal clock)
     - -82.1 / -6,270 ps
     - -167.9 / -57,352 ps
   * - clock tree built, setup WNS at SS
     - -114.9 ps
     - -260.0 ps
   * - clock tree after repair, setup at SS, hold at FF
     - +8.2, +9.8 ps
     - -2.8, +10.0 ps
   * - hold buffers at the clock tree
     - 795
     - 1,283
   * - mean register arrival at SS
     - 272.4 ps
     - 301.4 ps
   * - global route after repair, setup at SS, hold at FF, overflow
     - +5.6, +10.0 ps, 0
     - -0.4, +10.0 ps, 0
   * - workload power estimate at global route (``scripts/power_estimate.sh``)
     - 57.75 mW
     - 51.06 mW

The worst placement paths run from the context file's region reset register through the repair buffers of its fanout tree to the 1,792 context flops, as in r10, but with a longer chain. The repair after the tree closes them.

The tree is later and wider than r10's. The tree builder puts the clock gates on a tree of their own and balances the register tree against the gated branches with delay buffers at its root, and the new gates (16 held-point gates, the four rebroadcast copies, three stages of the first filter, one of the second, two in the summation) add branches of an ICG and two or three buffer levels. The register latency at SS spans 233 to 370 ps (r10: 227 to 313 ps). Hold repair then pads more, most of it at the registers (805 buffers against 453) and at the ``gate_`` inputs (383 against 285).

The SRAM gates were first fed from the net into the nearest leaf buffer, where r10 hung a buffer. An ICG is slower than a buffer, and they landed 20 to 50 ps after the mean arrival at SS. Commit 5efc7f8 lets the gate hang one level higher as well and keeps the feed and drive that land nearest the mean. They then landed within 6 ps of it when chosen (ICGx2 and ICGx3), and between -8.6 and +16.8 ps after the repair. The first clock-tree run of the trial ended in an error after it had written its reports, because ``flow/cts.tcl`` was edited while the run read it, and make removed the database. The stage was run again with the committed script.

The estimate reads 3.5% high at global route on r10, where it counts the wires' capacitance about 12% above extraction. Scaled by r10's ratio, r11's 51.06 mW stands for about 49.3 mW signed off. By unit the estimate falls by 5.7 mW at the SRAMs (2.99 to 1.56 mW each), 0.78 mW in the summation, 0.35 mW and 0.16 mW in the filters and 0.33 mW at the gate input, and rises by 0.5 mW in the lanes, which carry the held points, and 0.28 mW in the flow's buffers.

Repair buffers. The 2,837 ``place*`` buffers of r10 are not added by the place stage's repair. ``global_placement -timing_driven`` removes the 4,063 buffers that synthesis put in and rebuilds the buffer trees in its timing-driven passes (``Removed 4206 | Inserted 2462``, then ``Removed 2465 | Inserted 2839`` in r10's log). They sit on 1,991 trees, mostly in the lanes' datapath, and 2,074 of them on nets that toggle in 20% of cycles or more. Of their 3.31 mW, 2.47 mW is the switching of the loads they drive, which stays with any buffering. The place stage's own ``repair_design`` (20% slew and capacitance margins, at most 32 loads) adds the ``fanout*``, ``load_slew*`` and ``wire*`` buffers, and most of those sit on ``scan_en`` and the resets, which do not toggle in the workload (0.51 mW for all three sets).

Trials from r10's ``global_placed.odb`` at 4 threads, with power at TT from r10's activity on placement parasitics (T0 repeats r10 exactly):

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers (place*, fanout*, load_slew*, wire*)
     - Power change
     - Setup at SS after placement
     - Worst slew, % of the limit
   * - r10 settings (T0)
     - 2,839, 557, 445, 94
     - 
     - -82.1 ps
     - 80.6
   * - margins of 10%
     - 2,839, 557, 396, 74
     - -0.02 mW
     - -132.6 ps
     - 90.7
   * - at most 64 loads
     - 2,839, 147, 243, 61
     - -0.10 mW
     - -35.1 ps
     - 80.7
   * - ``place*`` removed before the repair
     - 0, 860, 1,844, 721
     - +0.43 mW
     - -199.4 ps
     - 82.2
   * - synthesis's buffers kept in global placement
     - 4,063 (synthesis), 268, 440, 263
     - +0.69 mW
     - -113.6 ps
     - 79.9

About half the ``place*`` buffers cover a real slew need: without them the repair finds 679 slew misses on trees of 17 to 64 loads that a scan flop cannot drive, and adds more buffers than it removed. Margins of 10% save almost nothing and put the worst slew at 91% of the limit, where the 15 to 22% gap between estimate and extraction that set the margins would break it. The buffers are therefore not a lever for the power goal. A limit of 64 loads saved 0.12 mW once routed and extracted (setup at SS +27.4 ps against +27.2, hold at FF +4.5 ps against +5.9, worst slew 242.5 ps at SS against 264.6) and is left for a later change, since release 1.1 was built with the limit of 32.

Not done in r11: detailed routing and every sign-off check, which the release run that followed covers.
