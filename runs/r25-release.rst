Run r25: release 2.3
====================

r25 was one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` from a fresh clone of commit 7e4b5b6 beside the lock, with an empty ``build/``, at 8 threads. Commit 7e4b5b6 is release 2.2's RTL (the reset mend) with the two changes that run r24 found on run r23's databases: hold repair pads with the delay cells and finishes with buffers, and the timing models' clock-to-output arcs are measured in the block. The stages to the views took 102 minutes (detailed route 45 minutes in 7 iterations) beside a CI run at 4 threads, and ``scripts/signoff.sh`` 32 minutes, beside DRC draws.

Every database up to the placed one equals run r23's byte for byte (``synth.v`` to ``placed.odb``), since the flow's inputs to those stages did not change, and the clock-tree and global-route databases equal those of r24's second trial byte for byte. The whole ``signoff`` run passed at both grades and every project step passed::

    PASS signoff (752 s)
    PASS signoff_1125 (699 s)
    PASS scanflush (77 s)
    PASS xcheck (0 s)
    PASS reset_skew (13 s)
    PASS targets (66 s)
    PASS targets_1125 (73 s)
    PASS views (231 s)
    8 passed, 0 failed
    signoff: SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_1125: SIGNOFF PASS yaqui_dds_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two misses of run r23 are closed (``runs/r25/targets.txt``, ``runs/r25/views_check.txt``)::

    TARGET utilization_pct 53.97 52+-2 PASS
    slow     gate  output  setup       79.77      79.84     0.07     2.00  gate_active[0]   pass    (941 ps)
    slow     gate  output  setup       60.77      60.84     0.07     2.00  gate_active[0]   pass    (888 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (release 2.2)
     - r25 (release 2.3)
   * - utilization (targets script)
     - 54.02% (miss)
     - 53.97%
   * - cell area, cells
     - 10,199.6 um2, 76,485
     - 10,188.2 um2, 76,175
   * - hold cells, timing-repair buffers
     - 768 buffers, 974
     - 395 ``HB4xp67``, 50 ``BUFx2`` and one ``BUFx4``, 987
   * - timing views, worst row and worst output row
     - 2.27 ps (miss), 2.27 ps
     - 0.60 ps, 0.20 ps
   * - worst setup at SS, 941 ps and 888 ps
     - +32.9 ps, +12.3 ps
     - +37.7 ps, +12.4 ps
   * - worst hold at FF, at SS
     - +7.6 ps, +27.4 ps
     - +7.7 ps, +28.9 ps
   * - power at TT, 941 ps and 888 ps
     - 49.21 mW, 51.68 mW
     - 49.08 mW, 51.54 mW
   * - IR drop, VDD and VSS, at 941 ps
     - 1.53%, 1.53%
     - 1.53%, 1.52%
   * - clock-pin slew at TT, port-register skew at SS
     - 44.5 ps, 27.0 ps
     - 40.8 ps, 27.0 ps
   * - SLVT share
     - 17.98%
     - 18.05%
   * - gate front end, fix margin at 888 ps and 941 ps
     - -0.4 ps, +18.6 ps
     - -20.8 ps, -1.8 ps

The worst setup path at 941 ps is ``gate_sample[32]`` to ``u_gate_io.sample_q[32]_reg/D``, and at 888 ps lane 2's SRAM read data to ``g_lane[2].u_lane.l2_base[27]_reg/D``. The worst hold path at FF is a scan link from ``g_lane[0].u_lane.l5_active_reg`` to ``g_lane[0].u_lane.l2_env[10]_reg/SI``. The ECO stage found no hold endpoint under its 3 ps target and swapped one AND gate to SLVT for setup at 888 ps (``u_gate_io.sample_q[32]_reg/D``, +5.5 to +17.4 ps). The router left no marker.

The delay cells cost setup where a gate input carries one. ``gate_valid`` now passes a ``BUFx2`` and an ``HB4xp67`` (121.2 ps at SS) on its way to ``u_gate_io.valid_q_reg``, which leaves that register +27.6 ps at 888 ps (``report_checks``), and the gate front end's fix margin, the slack less a spare gate and its wire, is negative at both grades (specification, Spare cells). The phase-step registers of lane 2 are now negative at 888 ps as well (-3.6 ps, r23: +0.5 ps).

Mutants 27 of 30 and 19 of 20, with the same four survivors, and coverage 100% of 493 lines and 218 branches. The ``rtl`` equivalence check leaves 25 of 23,877 compare points, the L1 square registers, on random cycles (r23: 23). Power by unit is in ``runs/r25/power_breakdown.txt``.

Release. Commit 3e616a8 holds the figures that this run recorded in ``runs/signoff.csv`` and removes ``signoff/pending``. ``signoff run --release`` of both configurations on the same build at that commit, side by side at 4 threads each, gave::

    SIGNOFF PASS yaqui_dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_dds_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and the 17 recorded figures of each configuration were judged and passed.

DRC. The default draw of each configuration found no judged marker (33,923 markers in 18 rules that stock blocks also break). The 18 seeds drawn on run r23's layout (4, 51, 27, 11, 54 to 61, 3, 8, 9, 17, 20 and 2) were drawn on this layout, two at a time at 3 threads, beside the release runs, and none found a judged marker. With the default draws they reached 227 of the die's 276 windows, among them all 14 tiles that hold a spare cell (``runs/r25/drc_windows.txt``). The 49 windows that no draw reached are those of run r23: 23 over the two SRAM columns and the others in the corners and along the short edges.

CI. ``.ci/run`` on a fresh clone of 7e4b5b6 at 4 threads, beside this run, passed 11 of 11 steps in 17.0 minutes.

Not run: gate-level simulation with SDF delays.
