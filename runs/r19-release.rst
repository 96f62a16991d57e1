Run r19: release 2.0
====================

r19 was ``SIGNOFF_ARGS=--record make signoff`` from a fresh clone of commit fe243fe beside the lock, with an empty ``build/``, at 8 threads, started at the same time as the second half of run r18 and beside its sign-off and the DRC draws. While its flow ran, commit c72752f changed the 1.125 GHz configuration's power workload (run r18), and the clone was moved to that commit before the sign-off step. That commit changes no input of any stage, and make rebuilt nothing for it. The stages to the views took 92 minutes. The first sign-off step then stopped in the 1.125 GHz configuration's run, after the 941 ps configuration had passed, when scratch DRC draws beside it filled the disk (``OSError(28, 'No space left on device')`` in ``mutants``, a compile error in ``coverage``, no verdict from one bench run). Scratch folders of earlier releases were deleted, and ``SIGNOFF_ARGS=--record make signoff`` was run again in the same clone. It rebuilt no stage and ran ``scripts/signoff.sh`` again, in 28 minutes. The run is therefore not one uninterrupted ``make signoff``.

Every database of the run equals run r18's byte for byte (``synth.v``, ``placed.odb``, ``cts.odb``, ``global_route.odb``, ``routed.odb``, ``final.odb``, ``final.def``, ``final.v``), and the two GDS files hold the same layout (KLayout's layout comparison; they differ only in their time stamps), so the DRC draws that ran on r18's GDS stand for this layout.

Result of ``scripts/signoff.sh``::

    PASS signoff (619 s)
    PASS signoff_1125 (761 s)
    PASS scanflush (58 s)
    PASS xcheck (1 s)
    PASS targets (66 s)
    PASS targets_1125 (67 s)
    PASS views (122 s)
    7 passed, 0 failed
    signoff: SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_1125: SIGNOFF PASS yaqui_dds_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both configurations then passed ``signoff run --release`` on the same build at commit 16fd016, which holds the figures that this run recorded in ``runs/signoff.csv``: SIGNOFF PASS for each (29 passed, ``lock`` and ``record`` judged)::

    SIGNOFF PASS yaqui_dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_dds_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.125 GHz run noted that ``design.json`` names ``flow/constraints/func.sdc`` as the flow's constraints, which that configuration's ``func`` mode does not list. The flow reads ``flow/constraints/func_1125.sdc`` (``flow/settings.tcl``), so the entry is out of date; it changes no check.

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

DRC. The deck runs on 56 of the die's 276 windows a draw. Besides the default draw of the whole run, the seeds of runs r10, r13 and r15 and ten new ones (44 to 53) ran side by side at 4 threads on the layout (``runs/r19/drc_windows.txt``): all 34 draws passed with no judged marker, only markers of rules that stock blocks break too (30,929 to 34,345 a draw). Together they reached 239 of the 276 windows. The seeds of the earlier runs reached 236, and the ten new seeds added 3. The 37 windows that no draw reached lie over the two SRAM columns (columns 2 and 19, where the deck's sampling, weighted by logic cells, finds almost nothing) and in the corners of the die. They are checked only by the router's own checker and the wire trace of ``lvs``.

Not run: gate-level simulation with SDF delays (``gatesim`` runs the netlists without delays); ``make check-views`` at 888 ps.
