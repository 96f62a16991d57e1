Run r04: timing repair at placement
===================================

r04 asked whether the violations of r02 are a matter for the RTL and synthesis or can be left to the resizer. It took commit c6f1867 with the synthesis of r02 (the speed script, no delay target) and added ``repair_timing -setup -setup_margin 10`` after ``repair_design`` in the placement stage. It ran beside r03, in a separate work tree, and its scripts were not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Placement repair
     - Cells after placement
     - Design area (um2)
     - WNS (ps)
     - TNS (ps)
   * - r03
     - ABC default script, 700 ps target
     - design only
     - 71,613
     - 12,373
     - -29.4
     - -380
   * - r04
     - speed script, no target
     - design and setup
     - 74,553
     - 12,935
     - +0.4
     - 0

The resizer closed every path of r04, including the SRAM-to-``l2_base`` paths that lead both runs (``g_lane[0].u_lane.l2_base[25]_reg/D``, +0.43 ps), for 4.5% more area than r03 before its own repair. The flow keeps the synthesis of r03, which is smaller and meets the trial target without repair, and leaves setup repair to the stage after the clock tree, where the clock arrivals are real. r04 shows that the remaining 29 ps are within the resizer's reach.

Not run: clock tree, routing and sign-off checks.

.. image:: r04/placed.png
