Run r22: release 2.1
====================

r22 was one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` from a fresh clone of commit e814630 beside the lock, with an empty ``build/``, at 8 threads, started at 01:54 while run r21's sign-off steps and DRC draws were still running. Commit e814630 differs from run r21's commit only in the ECO and final stages, which read the constraints again once their extraction is in. The stages to the views took 116 minutes, and ``scripts/signoff.sh`` 40 minutes.

Every database up to the routed one equals run r21's byte for byte (``synth.v`` to ``routed.odb``), and the final database, DEF and netlist equal those of the ECO and final stages that were run on a copy of r21's routed database with the fix. The ECO stage listed two hold endpoints under its 3 ps target, ``g_lane[0].u_lane.l2_quad[22]_reg/SI`` at -0.5 ps, whose port buffer it swapped to RVT (+7.8 ps), and ``u_hb1.y[4]_reg/SI`` at +2.4 ps, which a register drives. With the budgets now counted from sign-off's reference register, four cells were swapped to SLVT for setup at 888 ps (r21: 16). The final layout differs from r21's in those swaps and in the flavour of the fill cells beside them, 29 cells on 6 tiles of the die's grid. The LEF view is byte for byte release 2.0's.

Result of ``scripts/signoff.sh``::

    PASS signoff (914 s)
    PASS signoff_1125 (879 s)
    PASS scanflush (104 s)
    PASS xcheck (1 s)
    PASS targets (79 s)
    PASS targets_1125 (84 s)
    PASS views (353 s)
    7 passed, 0 failed
    signoff: SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_1125: SIGNOFF PASS yaqui_dds_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both configurations then passed ``signoff run --release`` on the same build at commit 18902c0, which holds the figures that this run recorded in ``runs/signoff.csv``::

    SIGNOFF PASS yaqui_dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_dds_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 941 ps grade
     - 888 ps grade
   * - worst setup at SS
     - setup +31.2 ps (SS, gate_valid to u_gate_io.valid_q_reg/D), hold +2.4 ps (FF, u_hb2.g_rail[1].pair[0][0]_reg/QN to u_hb1.y[4]_reg/SI)
     - setup +12.2 ps (SS, gate_valid to u_gate_io.valid_q_reg/D), hold +2.4 ps (FF, same path)
   * - power at TT on the sustained workload
     - 49.16 mW (goal 50.2)
     - 51.62 mW (goal 52.7)
   * - IR drop, VDD and VSS
     - 1.68% VDD, 1.38% VSS
     - 1.77% VDD, 1.47% VSS
   * - port-register skew
     - 17.0 ps (SS), 12.0 ps (FF), 288 port registers
     - the same
   * - targets script (``runs/r22/targets.txt``)
     - utilization 53.92%, SLVT 17.78%, read port 1,165.7 um2 in 7,551 cells; read port +124.3 ps at SS, extracted, pre-add +79.6 ps; +26.6 ps at 888 ps
     - read port +71.3 ps

Spare cells. The final layout holds the 12 clusters, 108 cells and 11.37 um2, with no spare fault, and every control register lies within 21.2 um of a cluster. The fix margins of the 16 control groups at both grades are in the specification (Spare cells). Power by unit is in ``runs/r22/power_breakdown.txt``: the spare cells draw 0.016 mW at 941 ps, almost all of it in the clock pins of the 12 flops. The views' read-back at both grades is in ``runs/r22/views_check.txt``.

DRC. The default draw of each sign-off run checks 56 of the die's 276 windows. Beside run r21, the seeds 4, 51, 27 and 11 (whose windows on release 2.0 held the tiles of the clusters), eight new seeds (54 to 61) and the seeds 3, 8, 9, 17 and 20 of earlier runs were drawn on r21's layout, side by side at 3 or 4 threads, and none found a judged marker (``runs/r22/drc_windows.txt``). With r21's and r22's default draws they reached 227 of the 276 windows, among them every one of the 19 tiles that hold a spare cell, each by at least three draws. r22's layout differs from r21's on 6 tiles only. Seeds 3, 17 and 51, which reached five of them on r21's layout, were drawn again on r22's: all three passed with no judged marker and reached those five tiles again. The sixth, tile 0,0 in the south-west corner, holds the swapped port buffer of ``scan_in[2]``, and no draw reached it, so it is checked only by the router's own checker and the wire trace of ``lvs``.

After the release commit the targets script was found to read the constraints before the parasitics, as the ECO stage had, which put the gate front end's worst slack at -0.8 ps at 888 ps where sign-off has +12.2 ps, and moved the command registers' port paths by 13 ps. Commit 39e9734 fixed it, and ``runs/r22/targets.txt`` and the specification's fix margins come from the fixed script run again on this build. The script in the release commit only reports those figures and passed either way.

Not run: gate-level simulation with SDF delays (``gatesim`` runs the netlists without delays); the other 17 seeds of release 2.0's 34 draws.
