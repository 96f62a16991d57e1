Run r21: first sign-off of the spare-cell layout
===============================================

r21 was ``SIGNOFF_ARGS=--record make signoff`` from a fresh clone of commit 22a45a3 beside the lock, with an empty ``build/``, at 8 threads, started at 23:44 beside the last stages of run r20. It ran uninterrupted, and its databases equal r20's byte for byte as far as r20 went (``synth.v`` to ``placed.odb``, with the same reports after the clock tree and global route). The stages to the views took 108 minutes. The detailed router ran 19 iterations (release 2.0: 7) and ended with no violation. The ECO stage swapped 16 cells to SLVT for setup at 888 ps, on 12 endpoints of the gate input registers, and none for hold, leaving +12.3 ps of setup at SS and +2.4 ps of hold at FF on its own extraction. The LEF view is byte for byte release 2.0's.

Both configurations failed on one hold path and passed every other check::

    FAIL  slack        40 of 42 items passed, 147 s
            fail hold/func/SS: -0.00104 ns (at least 0), scan_in[2] to g_lane[0].u_lane.l2_quad[22]_reg/SI; 1 of 15983 endpoints miss, by 0.00104 ns in all
            fail hold/shift/SS: -0.00104 ns (at least 0), scan_in[2] to g_lane[0].u_lane.l2_quad[22]_reg/SI; 1 of 15971 endpoints miss, by 0.00104 ns in all
    SIGNOFF FAIL yaqui_dds (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The path runs from the scan input of chain 2, through its port buffer and 13.8 fF of wire, to the chain's first flop in lane 0 (``runs/r21/hold_ss_scan_in.txt``). The budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read. The ECO stage read them before its extracted parasitics, so it counted from another register, saw more than its 3 ps hold target on this path and left it. Timed as sign-off times it (parasitics first, one corner), the same database read -1.04 ps, and -0.48 ps with both corners loaded. The ECO and final stages now read the constraints again once the extraction is in (commit e814630). On a copy of r21's routed database the ECO stage then listed the path at -0.5 ps and swapped its port buffer from ``BUFx2`` LVT to RVT (+7.8 ps), and ``slack``, ``electrical`` and ``clocks`` of both configurations passed on that final layout: hold +2.4 ps at FF and +11.6 ps at SS, setup +31.2 ps at 941 ps and +12.2 ps at 888 ps. The release run r22 started from a fresh clone of that commit.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.0 (r19)
     - r21
   * - setup at SS, 941 ps and 888 ps
     - +40.8, +11.7 ps
     - +44.3, +15.8 ps
   * - hold at FF, at SS
     - +2.8, +4.9 ps
     - +2.4, -1.0 ps
   * - power at TT, 941 ps and 888 ps
     - 49.17, 51.64 mW
     - 49.16, 51.62 mW
   * - IR drop, VDD, at 941 ps and 888 ps
     - 1.84%, 1.94%
     - 1.68%, 1.77%
   * - port-register skew at SS
     - 24.5 ps
     - 17.0 ps
   * - clock-pin slew at TT
     - 34.5 ps
     - 36.3 ps
   * - cells, cell area, utilization
     - 76,283, 10,174.5 um2, 53.91%
     - 76,268, 10,177.4 um2, 53.92%
   * - wire length
     - 305,938 um
     - 305,670 um

The project's scripts on r21's layout passed: the scan flush through all eight chains, the four-state reset check, the targets script at both grades (utilization 53.92%, SLVT 17.80%, farthest control register 21.2 um from a cluster, no spare fault), and the views' read-back at both grades, every row within 1.22 ps of the flat timing. ``make signoff`` ended at 02:10 with the two sign-off steps failed, 2 hours 26 minutes after it started. Four DRC draws beside the sign-off (seeds 4, 51, 27 and 11, chosen because their windows on release 2.0 held the tiles of the 12 clusters) found no judged marker.
