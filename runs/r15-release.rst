Run r15: release 1.2, the phase-step ECO
========================================

r15 is one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of commit 3d2763e, next to the locked limits and with an empty ``build/``, on 8 threads. It took 187 minutes beside other runs: release 1.1's stages to GDS and views 107 minutes (clock tree 23, detailed route 45, views 18), the patched copy's synthesis 1, the ECO stage 33 with its GDS, the ECO's views 17 and ``scripts/signoff.sh`` 29. Release 1.1's databases came out byte for byte those of run r13 (``cts.odb`` and ``final.odb``), and the ECO's final database and DEF byte for byte those of trial r14 t9, so the DRC draws made on t9's layout stand for r15's. Both configurations gave SIGNOFF PASS and every project step passed::

    SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS yaqui_dds_phase_step: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS signoff (624 s)
    PASS scanflush (65 s)
    PASS xcheck (1 s)
    PASS targets (51 s)
    PASS views (113 s)
    PASS eco_signoff (639 s)
    PASS eco_scanflush (65 s)
    PASS eco_xcheck (0 s)
    PASS eco_targets (47 s)
    PASS eco_views (100 s)
    10 passed, 0 failed

Commit 0b4f93d adds the run's figures in ``runs/signoff.csv`` (rows for both configurations), and ``signoff run CONFIG --release`` of each configuration on the same build at that commit, at 4 threads each side by side, gave::

    SIGNOFF PASS yaqui_dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_dds_phase_step: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``lock`` and ``record`` judged for both.

The ECO against release 1.1, with the targets script's lines on each final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release 1.1)
     - r15 (release 1.2)
   * - cells added, removed, resized, moved (``frozen``)
     - 
     - 1,207, 950, 5, 0
   * - nets rerouted (``frozen``; DEF routing changed)
     - 
     - 3,028; 2,084, in 157 of 276 DRC windows
   * - setup at SS, hold at FF (whole block)
     - +8.3, +6.9 ps
     - +9.0, +5.2 ps
   * - pre-add: setup SS, hold SS, hold FF
     - +44.5, +58.2, +20.1 ps
     - +82.5, +57.7, +23.1 ps
   * - command registers: setup SS, hold SS, hold FF
     - +141.5, +40.6, +6.4 ps
     - +42.8, +43.4, +7.4 ps
   * - write-back loop: setup SS, hold SS, hold FF
     - +43.7, +110.7, +49.3 ps
     - +41.3, +115.3, +50.9 ps
   * - power at TT, sustained workload
     - 49.13 mW
     - 49.32 mW
   * - cells (synthesis, final), cell area
     - 73,444, 75,855, 10,148.1 um2
     - 73,721, 76,112, 10,184.7 um2
   * - utilization, SLVT share
     - 53.80%, 14.08%
     - 53.95%, 15.15%
   * - port-register skew SS, FF; clock-pin slew TT
     - 31.1, 19.1 ps; 33.1 ps
     - 31.0, 19.2 ps; 33.2 ps
   * - IR drop VDD, VSS
     - 1.41%, 1.35%
     - 1.41%, 1.35%
   * - wire length
     - 302,966 um
     - 308,918 um
   * - views read back (worst difference)
     - 1.55 ps
     - 1.63 ps

The whole-block hold at FF fell from +6.9 to +5.2 ps. The worst path is now lane 1's held-point word register to its SRAM's chip enable, beside the lane's new pre-add, whose neighbouring nets the router moved. The ECO stage repairs no hold, and no path is negative. Power rose by 0.19 mW, 0.14 of it in the four lanes' new SLVT pre-adds (``runs/r15/power_breakdown.txt``).

DRC. ``scripts/eco_windows.py`` lists the windows that hold an added, moved or removed cell or a net whose routing changed (``runs/r15/eco_windows.txt``): 157 of the 276. The default draw, the eleven seeds of run r13 whose windows on release 1.1 cover them (3, 4, 8, 9, 11, 17, 20, 24, 25, 27, 33), seeds 30 and 32, which reached window 3,9 on release 1.0 (run r10), and ten new seeds (34 to 43) ran side by side at 4 threads on the layout, and none found a judged marker (``runs/r15/drc_windows.txt``). The 24 draws reached 156 of the 157 windows, and the new seeds added one of them. Window 3,6, beside the west SRAM column, holds only 6 rerouted nets; no draw on any release has reached it, so it is checked only by the router's own checker and the wire trace of ``lvs``.

What was not checked: no fault was planted for either configuration (``faults`` not applicable); the ECO's route changed 2,084 nets, but the detailed router read a guide for every net; the hold of the whole block was not repaired by the ECO stage.
