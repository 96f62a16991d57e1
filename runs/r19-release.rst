Run r19: release 2.0
====================

r19 was ``SIGNOFF_ARGS=--record make signoff`` from a fresh clone of commit fe243fe beside the lock, with an empty ``build/``, at 8 threads, started at the same time as the second half of run r18 and beside its sign-off and the DRC draws. While its flow ran, commit c72752f changed the 1.125 GHz configuration's power workload (run r18), and the clone was moved to that commit before the sign-off step. That commit changes no input of any stage, and make rebuilt nothing for it. The run took @TIME@ minutes.

Every database of the run equals run r18's byte for byte (``synth.v``, ``placed.odb``, ``cts.odb``, ``global_route.odb``, ``routed.odb``, ``final.odb``, ``final.def``, ``final.v``), and the two GDS files hold the same layout (KLayout's layout comparison; they differ only in their time stamps), so the DRC draws that ran on r18's GDS stand for this layout.

Result of ``scripts/signoff.sh``::

@STEPS@

Both configurations then passed ``signoff run --release`` on the same build at commit @REL@, which holds the figures that this run recorded in ``runs/signoff.csv``: @RELEASE@.

.. list-table::
   :header-rows: 1

   * - Figure
     - 941 ps grade
     - 888 ps grade
   * - worst setup at SS
     - +40.8 ps, ``gate_sample[25]`` to its input register
     - +11.7 ps, the command unit's issue register to lane 1's ``l1_base[26]``
   * - worst hold at FF
     - +2.8 ps, the scan input of ``u_hb1.y[4]``, from the second filter
     - the same
   * - power at TT on the sustained workload
     - 49.17 mW (goal 50.2)
     - 51.64 mW (goal 52.7)
   * - IR drop, VDD and VSS
     - 1.84%, 1.07%
     - 1.94%, 1.13%
   * - mean clock arrival, SS, TT, FF
     - 251.7, 186.7, 149.8 ps
     - the same
   * - port-register skew at SS
     - 24.5 ps (limit 47.05)
     - 24.5 ps (limit 44.4)
   * - targets script (``runs/r19/targets.txt``)
     - utilization 53.91%, SLVT 17.99%, read port +137.7 ps, pre-add +64.7, command +99.3, write-back +105.3 ps
     - read port +84.7 ps, pre-add +11.7, command +69.3, write-back +52.3 ps

The ECO stage swapped the same 14 cells as in r18. The final netlist holds 76,283 cells with 10,174.5 um2 of cell area, and 768 hold buffers (release 1.2: 1,218). The LEF view is byte for byte release 1.2's (and so release 1.1's): same size, pin names, positions and layers. Power by unit and lane stage is in ``runs/r19/power_breakdown.txt``, the views' read-back in ``runs/r19/views_check.txt``.

DRC. The deck runs on 56 of the die's 276 windows a draw. Besides the default draw of the whole run, the seeds of runs r10, r13 and r15 and ten new ones (44 to 53) ran side by side at 4 threads on the layout (``runs/r19/drc_windows.txt``): @DRC@

Not run: gate-level simulation with SDF delays (``gatesim`` runs the netlists without delays); ``make check-views`` at 888 ps.
