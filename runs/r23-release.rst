Run r23: release 2.2, the reset mend
====================================

r23 was one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` from a fresh clone of commit 41b0e21 beside the lock, with an empty ``build/``, at 8 threads, on a new machine with no earlier build. Commit 41b0e21 is release 2.1's design with the command buffer loaded on its own ready register instead of through the asynchronous port gate, and no envelope read once the reset pipeline's second flop holds the reset (specification, Reset). The stages to the views took 99 minutes (detailed route 40 minutes in 7 iterations, against 19 in run r22) and ``scripts/signoff.sh`` 52 minutes, beside a CI run at 4 threads and, from the sign-off steps on, DRC draws.

The whole ``signoff`` run passed at both grades. Three of the project's own steps failed, so the run does not sign the release off. Both misses are listed in ``signoff/pending``.

Result of ``scripts/signoff.sh``::

    PASS signoff (1106 s)
    PASS signoff_1125 (1081 s)
    PASS scanflush (141 s)
    PASS xcheck (1 s)
    PASS reset_skew (9 s)
    FAIL targets (122 s, log: build/signoff_steps/targets.log)
    FAIL targets_1125 (116 s, log: build/signoff_steps/targets_1125.log)
    FAIL views (519 s, log: build/signoff_steps/views.log)
    5 passed, 3 failed
    signoff: SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_1125: SIGNOFF PASS yaqui_dds_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The reset skew step ran the check of commit 41b0e21 (36 cases). The check of the release commit (96 cases, with point writes under way at the fall) passes on the same RTL, which the later commits do not change.

Utilization. The targets script reads 54.02% of the core at both grades (``TARGET utilization_pct 54.02 52+-2 FAIL``), 0.02 points, about 5 um2, over the top of the band. The mend itself adds 23 cells at synthesis (73,687 against 73,664). The rest comes from placement and repair, which start from a different netlist and land elsewhere: the design area at global route is 13,110 um2 (run r20: 13,088), and the final layout holds 76,485 cells. Against release 2.1 it has 69 more hold buffers (768, which is release 2.0's count) and 106 more timing-repair buffers (974), from ``runs/r23/power_breakdown.txt`` and ``runs/r22/power_breakdown.txt``. Release 2.1 sat 18 um2 under the top of the band, and a new run moves the area by about that much, so the band leaves no room for a rebuild. No area recovery was tried in this session.

Views. ``make check-views`` finds the slow model of ``gate_active[0]`` 2.27 ps more optimistic in setup than the flat timing, at both grades, against the 2 ps that it allows::

    slow     gate  output  setup       79.45      81.72     2.27     2.00  gate_active[0]   FAIL    (941 ps)
    slow     gate  output  setup       60.45      62.72     2.27     2.00  gate_active[0]   FAIL    (888 ps)

The worst gate output path now starts at the reset synchronizer's output, ``u_reset_sync.u_stage2/QN``, through the port gate to ``gate_active[0]``, with 28 ps less slack than release 2.1's worst gate output path (107.42 ps at 941 ps, from a flag register to ``gate_active[14]``, modelled within 1.16 ps). The typical and fast rows of the same port are within 1.56 ps, and every other row passes. The cause of the larger error on a path from an asynchronously set flop was not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - 941 ps grade
     - 888 ps grade
   * - worst setup at SS
     - +32.9 ps (``gate_sample[67]`` to ``u_gate_io.sample_q[67]_reg/D``)
     - +12.3 ps (lane 2's SRAM read data to ``g_lane[2].u_lane.l2_base[27]_reg/D``)
   * - worst hold at FF, at SS
     - +7.6 ps (lane 2's scan link ``l7_q_high[3]`` to ``l7_q_high[6]``), +27.4 ps
     - the same
   * - power at TT on the sustained workload
     - 49.21 mW (goal 50.2)
     - 51.68 mW (goal 52.7)
   * - IR drop, VDD and VSS
     - 1.53%, 1.53%
     - 1.62%, 1.62%
   * - port-register skew
     - 27.0 ps (SS), 19.9 ps (FF), 287 port registers
     - the same, against 44.4 ps
   * - clock-pin slew at TT
     - 44.5 ps
     - the same
   * - targets script (``runs/r23/targets.txt``)
     - utilization 54.02% (miss), SLVT 17.98%, context file 1,165.9 um2 in 7,551 cells, read port +139.8 ps, pre-add +72.8 ps, write-back loop +108.0 ps, command registers +118.8 ps
     - read port +86.8 ps, pre-add +19.8 ps, write-back loop +55.0 ps, command registers +88.8 ps

The ECO stage swapped one hold buffer to SLVT for setup at 888 ps (``u_gate_io.sample_q[70]_reg/D``, +4.0 to +20.6 ps) and found no hold endpoint under its 3 ps target. The router left no marker. Mutants 27 of 30 and 19 of 20, with the four survivors of release 2.1, and coverage 100% of 493 lines and 218 branches. The ``rtl`` equivalence check leaves 23 of 23,877 compare points, the L1 square registers, on random cycles (release 2.1: 21). The pin table regenerated from the final DEF equals ``doc/pins.rst``.

Spare cells. The 12 clusters stand with no spare fault, and every control register lies within 22.8 um of a cluster (limit 30 um). The fix margins of the 16 control groups at both grades are in the specification (Spare cells). At 888 ps the gate front end and the phase-step registers of lanes 0, 1 and 3 are negative, as in release 2.1.

Release. Commit 4add173 holds the figures that this run recorded in ``runs/signoff.csv`` and the two rows of ``signoff/pending``. ``signoff run --release`` of both configurations on the same build at that commit, side by side at 4 threads each, gave::

    SIGNOFF PASS yaqui_dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_dds_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff`` does not judge the project's own rows, so these verdicts leave the two misses open, and release 2.2 is not signed off.

DRC. The default draw of each configuration found no judged marker (33,878 markers in 18 rules that stock blocks also break). The 17 seeds drawn on release 2.1's layouts (4, 51, 27, 11, 54 to 61, 3, 8, 9, 17 and 20) and seed 2 were drawn on this layout, two at a time at 3 threads, and none found a judged marker. With the default draws they reached 227 of the die's 276 windows, among them all 15 tiles that hold a spare cell (``runs/r23/drc_windows.txt``). Of the 49 windows that no draw reached, 23 lie over the two SRAM columns and the others in the corners and along the short edges.

Not run: gate-level simulation with SDF delays; an area recovery or a second run to close the two misses.
