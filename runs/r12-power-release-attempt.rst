Run r12: first release run of the power changes
===============================================

r12 is one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of commit f1ce820, next to the locked limits and with an empty ``build/``, on 8 threads. It took 138 minutes with other runs sharing the machine (clock tree 28, detailed route 51, views 15, ``scripts/signoff.sh`` 19). The stages up to global route repeated run r11 exactly. The sign-off run passed, and the power goal with it, but the project's targets script failed on utilization, so ``make signoff`` failed and r12 is not a release::

    SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scanflush (70 s)
    PASS signoff (634 s)
    FAIL targets (39 s, log: build/signoff_steps/targets.log)
    PASS xcheck (0 s)
    PASS views (125 s)
    4 passed, 1 failed

    TARGET utilization_pct 54.21 52+-2 FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release 1.0)
     - r12
   * - power at TT, sustained workload
     - 55.81 mW
     - 49.29 mW (goal at most 50.2)
   * - setup at SS, hold at FF
     - +27.2, +2.6 ps
     - +11.3, +6.2 ps
   * - port-register skew at SS (limit 47.05 ps)
     - 22.4 ps
     - 38.6 ps
   * - mean register arrival at SS (sign-off)
     - 249.8 ps
     - 271.7 ps
   * - IR drop, worst rail
     - 1.87%
     - 1.46%
   * - cells at synthesis, placed
     - 72,305, 74,585
     - 73,444, 76,676
   * - cell area, utilization with the SRAMs
     - 9,818.2 um2, 52.44%
     - 10,247.2 um2, 54.21%
   * - hold buffers (clock tree, ECO)
     - 846
     - 1,346
   * - SLVT share
     - 13.54%
     - 14.05%
   * - context file area, worst read-port slack
     - 1,166.0 um2, +543.2 ps
     - 1,165.3 um2, +544.4 ps
   * - views against the block's own timing
     - within 1.33 ps
     - within 1.40 ps

The power fell by 6.52 mW, most of it at the SRAMs, whose clocks run in about half the cycles. ``scripts/power_breakdown.py`` on the two sign-off tables gives, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - r10
     - r12
   * - SRAMs from their Liberty (r12 with their four clock gates)
     - 12.07
     - 6.32
   * - four lanes
     - 21.46
     - 22.18
   * - summation
     - 1.41
     - 0.67
   * - first and second half-band filters
     - 2.46
     - 1.95
   * - gate input
     - 1.10
     - 0.77
   * - context file and command unit
     - 1.49
     - 1.49
   * - clock tree buffers
     - 4.20
     - 3.97
   * - flow's repair and hold buffers, top-level cells
     - 4.43
     - 4.74
   * - specification's SRAM allowance
     - 7.20
     - 7.20
   * - total
     - 55.81
     - 49.29

Each lane grew by 0.18 mW on average. In lane 0 the L2 stage, which now holds the held points and their gates, grew by 0.22 mW. The registers behind clock gates went from 2,368 to 4,232 and their power from 0.92 to 2.06 mW, while the free-running registers fell from 4,805 flops and 9.82 mW to 3,633 flops and 8.03 mW.

Utilization. The changes add 1,139 cells at synthesis, most of them the 656 held-point flops with their reset and select logic, and the clock tree and hold repair add more than in r10. The clock gates of the new register groups are branches of an ICG and two or three buffers, and the tree builder balances the register tree against them with delay buffers at its root, so the mean arrival is 22 ps later at SS and the latency spread wider, which the hold repair pays for (1,346 buffers against 846, most of them at registers and at the ``gate_`` inputs). The port-register skew rose with it to 38.6 ps, inside its limit. Cell area grew by 429 um2, and the final utilization rose from 52.44% to 54.21%, 0.21 points over the project's bound. The floorplan itself is unchanged (51.6% of the core before taps, 52.0% with them).

Fix. The place stage's repair allowed at most 32 loads a net. On r10's placement a limit of 64 left 81 um2 less cell area once routed, with setup, worst slew and power slightly better (run r11, repair buffers), which should bring the utilization under 54%. Commit 434a4ba sets it, and run r13 is the next release run.

Not checked by r12: DRC outside the default draw of 56 windows, since r12 is not the release.
