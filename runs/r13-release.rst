Run r13: release 1.1
====================

r13 is one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of commit 434a4ba, next to the locked limits and with an empty ``build/``, on 8 threads. It took 113 minutes with other runs sharing the machine: synthesis and floorplan 2, global placement 8, placement 2, clock tree 22, global route 6, detailed route 41 (0 markers), ECO, final and GDS 3, views 17, and ``scripts/signoff.sh`` 12. Every step passed::

    SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS signoff (597 s)
    PASS scanflush (74 s)
    PASS xcheck (0 s)
    PASS targets (36 s)
    PASS views (103 s)
    5 passed, 0 failed

    TARGET utilization_pct 53.80 52+-2 PASS

Commit 64a3a2e adds the run's figures in ``runs/signoff.csv``. ``signoff run signoff/yaqui_dds.toml --release -j 8`` on the same build at that commit gave the verdict below, with ``lock`` and ``record`` judged.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS yaqui_dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The only change from run r12 is the place stage's limit of 64 loads a net (commit 434a4ba). It left 410 fewer ``fanout*`` and 241 fewer ``load_slew*`` buffers than r12, the placement's setup went from -167.9 to -114.2 ps, the clock tree needed 986 hold buffers instead of 1,283, and the cell area fell by 99 um2, which brought the utilization from 54.21% to 53.80%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release 1.0)
     - r12
     - r13 (release 1.1)
   * - power at TT, sustained workload (goal at most 50.2 mW)
     - 55.81 mW
     - 49.29 mW
     - 49.13 mW
   * - setup at SS
     - +27.2 ps
     - +11.3 ps
     - +8.3 ps (``gate_sample[76]`` to its input register)
   * - hold at FF
     - +2.6 ps
     - +6.2 ps
     - +6.9 ps (a scan link in lane 0)
   * - port-register skew at SS, TT, FF (limit 47.05 ps)
     - 22.4, 19.5, 17.8 ps
     - 38.6, 30.0, 25.7 ps
     - 31.1, 23.1, 19.1 ps
   * - mean register arrival at SS, TT, FF
     - 249.8, 186.6, 150.4 ps
     - 271.7, 201.5, 161.7 ps
     - 273.6, 202.8, 162.7 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 37.3 ps
     - 32.8 ps
     - 33.1 ps
   * - worst slew, capacitance
     - 264.6 ps SS, 9.6 fF FF
     - 254.4 ps SS, 10.9 fF FF
     - 254.4 ps SS, 10.3 fF FF
   * - IR drop, VDD and VSS
     - 1.87%, 1.27%
     - 1.46%, 1.29%
     - 1.41%, 1.35%
   * - cells at synthesis, final
     - 72,305, 74,585
     - 73,444, 76,676
     - 73,444, 75,855
   * - cell area, utilization with the SRAMs
     - 9,818.2 um2, 52.44%
     - 10,247.2 um2, 54.21%
     - 10,148.1 um2, 53.80%
   * - SLVT share
     - 13.54%
     - 14.05%
     - 14.08%
   * - context file area, worst read-port slack at SS
     - 1,166.0 um2, +543.2 ps
     - 1,165.3 um2, +544.4 ps
     - 1,165.4 um2, +548.6 ps
   * - wire length
     - 284,304 um
     - 306,240 um
     - 302,966 um
   * - views against the block's own timing
     - within 1.33 ps
     - within 1.40 ps
     - within 1.55 ps

Power by group, from ``scripts/power_breakdown.py`` on each run's sign-off table (``runs/r10/power_breakdown.txt``, ``runs/r13/power_breakdown.txt``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - r10
     - r13
     - Change
   * - SRAMs from their Liberty (r13 with their four clock gates)
     - 12.07
     - 6.32
     - -5.75
   * - four lanes
     - 21.46
     - 22.18
     - +0.72
   * - summation
     - 1.41
     - 0.67
     - -0.74
   * - first and second half-band filters
     - 2.46
     - 1.95
     - -0.51
   * - gate input
     - 1.10
     - 0.77
     - -0.33
   * - context file and command unit
     - 1.49
     - 1.49
     - 0.00
   * - clock tree buffers
     - 4.20
     - 3.93
     - -0.27
   * - flow's repair and hold buffers, top-level cells
     - 4.43
     - 4.62
     - +0.19
   * - specification's SRAM allowance
     - 7.20
     - 7.20
     - 
   * - total
     - 55.81
     - 49.13
     - -6.68

By cell group the free-running registers fell from 4,805 flops and 9.82 mW to 3,633 flops and 8.04 mW, the registers behind clock gates rose from 2,368 flops and 0.92 mW to 4,232 flops and 2.05 mW, and the clock buffers and inverters fell from 4.14 to 3.84 mW. Inside a lane the L2 stage, which now holds the held points with their gates, takes 1.25 mW against 1.03 mW. Leakage stayed at 0.65 mW.

Clock. The new gated branches make the tree later, and the port registers on the west edge are clocked up to 31 ps after the mean arrival at SS (``u_gate_io.sample_q[13]``), against 22 ps in r10. The worst setup path is now a ``gate_sample`` input to its register (+8.3 ps at SS), where in r10 it lay between registers in lane 1. The SRAM clock gates were placed at each SRAM's clock pin and chosen to land within 7.4 ps of the mean register arrival at SS (ICGx3 in lanes 0 to 2, ICGx2 in lane 3). On the final layout they lie -5.9 to +17.8 ps from it at SS and -6.0 to +5.5 ps at FF, and every path through the SRAMs meets setup.

DRC. Beside the run's default draw, 20 draws with ``signoff run signoff/yaqui_dds.toml --only drc --seed N -j 4`` on the release database (seeds 3, 4, 5, 8, 9, 10, 11, 13, 15, 17, 18, 19, 20, 24, 25, 27, 28, 30, 32 and 33), each with an ``--out`` of its own, gave no judged marker, and together with the default draw they checked 233 of the 276 windows. ``runs/r13/drc_windows.txt`` lists each draw's windows as tiles of the die. The seeds were chosen from 35 draws on release 1.0's layout (``runs/r10/drc_coverage.txt``, 226 windows, no judged marker), because a seed draws nearly the same windows on any layout of this die. The draw favours windows in proportion to their logic cells: of the 43 windows never reached, 35 hold no logic cell (the SRAM columns with the blockage between them, and the die's corners and edges) and 8 hold 1 to 98 (beside the SRAM columns and at the edges). These are checked only by the router's own checker and the wire trace of ``lvs``.

Not run or left out: the SRAM has a typical view only, so the power, the IR drop and the paths through it are estimates. The checks' notes are in the verification notes (Not run).
