Runs
====

Every run of the flow that decided something, in order. Slacks are at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates and the specification's uncertainty; before the clock tree the clock is ideal and hold has no meaning. Overflow is global-route overflow, DRC the count of routing or deck violations; a dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Design area (um2)
     - Record
   * - r01
     - 033fac0
     - placement
     - -87.3
     - -2,700
     - 
     - 
     - 
     - 13,106
     - ``r01-r02-first-placement.rst``
   * - r02
     - 033fac0
     - placement
     - -62.4
     - -1,321
     - 
     - 
     - 
     - 13,196
     - ``r01-r02-first-placement.rst``
   * - r03
     - ecaa1c7
     - placement
     - -29.4
     - -380
     - 
     - 
     - 
     - 12,373
     - ``r03-abc-target.rst``
   * - r04
     - c6f1867, repair added
     - placement
     - +0.4
     - 0
     - 
     - 
     - 
     - 12,935
     - ``r04-placement-repair.rst``
   * - r05
     - ea763d4
     - global route (detailed route stopped)
     - -0.12
     - -0.12
     - +9.8
     - 0
     - 12,247 after the first pass
     - 12,776
     - ``r05-clock-tree-global-route.rst``
   * - r06
     - f2d674b to a55406e
     - GDS and whole sign-off (OPEN: slew on one net)
     - +15.5
     - 0
     - +2.7
     - 0
     - 0 judged (56 of 276 windows)
     - 12,666
     - ``r06-first-full-pass.rst``
   * - r07
     - ea5ee46
     - whole sign-off (FAIL: a stale pending row only)
     - +21.9
     - 0
     - +4.2
     - 0
     - 0 judged (56 of 276 windows)
     - 12,877
     - ``r07-closure.rst``
   * - r08
     - cdb0db1
     - whole sign-off, PASS; ``--release`` PASS
     - +27.1
     - 0
     - +4.5
     - 0
     - 0 judged (146 of 276 windows in four draws)
     - 12,732
     - ``r08-signoff.rst``
   * - r09
     - 464bd4c
     - whole sign-off with the views and their check, PASS; ``--release`` PASS
     - +27.1
     - 0
     - +4.5
     - 0
     - 0 judged (56 of 276 windows)
     - 12,732
     - ``r09-views-in-run.rst``
   * - r10
     - 3943388
     - whole sign-off with the views and their check, PASS; ``--release`` PASS at a7d06b5 (release 1.0)
     - +27.2
     - 0
     - +2.6
     - 0
     - 0 judged (226 of 276 windows in 35 draws)
     - 12,728
     - ``r10-release.rst``
   * - r11
     - 7b7d1de, 5efc7f8
     - global route (power changes, first trial)
     - -0.4
     - -0.4
     - +10.0
     - 0
     - 
     - 13,157
     - ``r11-power-trial.rst``
   * - r12
     - f1ce820
     - whole sign-off, PASS with power 49.29 mW; ``make signoff`` FAIL on utilization 54.21%
     - +11.3
     - 0
     - +6.2
     - 0
     - 0 judged (56 of 276 windows)
     - 13,157
     - ``r12-power-release-attempt.rst``
   * - r13
     - 434a4ba
     - whole sign-off with the views and their check, PASS with power 49.13 mW; ``--release`` PASS at 64a3a2e (release 1.1)
     - +8.3
     - 0
     - +6.9
     - 0
     - 0 judged (233 of 276 windows in 21 draws)
     - 13,058
     - ``r13-release.rst``
   * - r14
     - dce4468 to 3d2763e
     - phase-step ECO trials t1 to t9 on r13's layout; t9 through detailed route (0 markers) and the whole ECO sign-off, which passed every check but ``record``
     - +9.0
     - 0
     - +5.2
     - 0
     - 0 judged (56 of 276 windows)
     - 13,095
     - ``r14-eco-trials.rst``
   * - r15
     - 3d2763e
     - whole sign-off of both configurations with the views and their checks, PASS with power 49.32 mW; ``--release`` PASS at 0b4f93d (release 1.2)
     - +9.0
     - 0
     - +5.2
     - 0
     - 0 judged (156 of the ECO's 157 windows in 24 draws)
     - 13,095
     - ``r15-release.rst``
   * - r16
     - ecf33f9
     - clock tree at 888 ps with release 1.2's function in the RTL; failing groups ranked at placement (-184.6 ps)
     - -1.4
     - -1.4
     - +9.0
     - 
     - 
     - 13,177
     - ``r16-first-placement-888.rst``
   * - r17
     - 2f591eb, 7abdba2
     - clock tree at 888 ps of four builds of the new RTL (ABC target, phase-adder module, gate grouping); build f
     - -1.0
     - -1.0
     - +10.0
     - 
     - 
     - 13,057
     - ``r17-rtl-888-trials.rst``
   * - r18
     - 2abfe19, fe243fe
     - whole sign-off from a fresh clone; stopped in the ECO stage at -0.2 ps (888 ps), resumed with the setup ECO; 941 ps PASS, 888 ps PASS but for the workload period (fixed in c72752f)
     - +11.7
     - 0
     - +2.8
     - 0
     - 0 judged (default draw)
     - 13,085
     - ``r18-first-full-pass-888.rst``
   * - r19
     - fe243fe, c72752f
     - whole sign-off of both grades with the views and their checks (sign-off steps run twice, the first stopped on a full disk), PASS at 941 ps with 49.17 mW and at 888 ps with 51.64 mW; ``--release`` PASS at 16fd016 (release 2.0)
     - +11.7
     - 0
     - +2.8
     - 0
     - 0 judged (239 of 276 windows in 34 draws)
     - 13,085
     - ``r19-release.rst``
   * - r20
     - 7b8d2ba
     - spare-cell fabric placed (12 clusters, farthest control register 21.6 um); global route at 888 ps with no overflow; stopped in detailed routing to leave memory to r21
     - +1.4
     - 0
     - +10.0
     - 0
     - 
     - 13,088
     - ``r20-spare-fabric.rst``
   * - r21
     - 22a45a3
     - whole sign-off from a fresh clone: every check of both grades passed but ``slack`` (hold -1.04 ps at SS on ``scan_in[2]``, which the ECO stage had timed from another reference register); project scripts passed
     - +15.8
     - 0
     - -1.0
     - 0
     - 0 judged (default draw and 4 seeds)
     - 13,088
     - ``r21-first-release-attempt.rst``
   * - r22
     - e814630
     - whole sign-off of both grades from a fresh clone, with the views and their checks: PASS at 941 ps with 49.16 mW and at 888 ps with 51.62 mW, 7 of 7 project steps; ``--release`` PASS at 18902c0 (release 2.1)
     - +12.2
     - 0
     - +2.4
     - 0
     - 0 judged (227 of 276 windows in 22 draws)
     - 13,088
     - ``r22-release.rst``
   * - r23
     - 41b0e21
     - whole sign-off of both grades from a fresh clone with the reset mend: PASS at 941 ps with 49.21 mW and at 888 ps with 51.68 mW, ``--release`` PASS at 4add173 (release 2.2); 5 of 8 project steps, targets (utilization 54.02%) and views read-back (``gate_active[0]``, 2.27 ps) missed
     - +12.3
     - 0
     - +7.6
     - 0
     - 0 judged (227 of 276 windows in 20 draws)
     - 13,110
     - ``r23-release.rst``
   * - r24
     - 23abbf0, 7e4b5b6
     - sessions on r23's databases: timing models with measured clock-to-output arcs pass the views read-back on r23's layout (worst row 1.31 ps); hold padded with ``HB4xp67`` from r23's placement, to global route with no overflow and 10,188.2 um2 of cells
     - -4.4
     - -6.9
     - +10.0
     - 0
     - 
     - 13,098
     - ``r24-views-hold-cells.rst``
   * - r25
     - 7e4b5b6
     - whole sign-off of both grades from a fresh clone: PASS at 941 ps with 49.08 mW and at 888 ps with 51.54 mW, 8 of 8 project steps (utilization 53.97%, views within 0.60 ps); ``--release`` PASS at 3e616a8 (release 2.3)
     - +12.4
     - 0
     - +7.7
     - 0
     - 0 judged (227 of 276 windows in 20 draws)
     - 13,098
     - ``r25-release.rst``
