Runs r01 and r02: first synthesis and placement
===============================================

Both runs took the full RTL of commit 033fac0 through synthesis, floorplan, scan-flop swap, power grid, timing-driven global placement, chain stitching, design repair and detailed placement, at the slow corner (SS) with 5% derates, 28 ps of setup uncertainty and an ideal clock. The flow scripts were those first committed in 7bb7aea, before the supply-pin and ABC changes that came after.

First synthesis
---------------

The first synthesis gave 78,398 cells and 12,535 um2 including the four SRAMs, against the plan's estimate of 53,500 cells. The lanes are the reason: each lane maps to about 12,700 cells against the plan's 7,000, because every product is split over two stages and every register resets. The context file came out at 7,781 cells against 17,000, as the design review expected for 4:1 read muxes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Synthesized (cells)
     - Flops
     - Area (um2)
   * - lanes (4)
     - 28,000
     - 50,792
     - 2,988
     - 6,138
   * - context file
     - 17,000
     - 7,781
     - 1,824
     - 1,043
   * - summation and interpolation
     - 4,500
     - 16,233
     - 1,468
     - 2,062
   * - command, gate front end, top
     - 4,000
     - 3,588
     - 837
     - 484
   * - total
     - 53,500
     - 78,398
     - 7,079
     - 12,535 (with SRAMs)

The planned size in the specification is corrected to about 78,000 cells. The locked ceiling is 107,000.

r01: the scan-out wire and the scan enable
------------------------------------------

r01 reached placement with WNS -87.3 ps and TNS -2,700 ps. The worst path ran from ``g_lane[2].u_lane.l2_base[4]_reg`` into the context file's phase flops::

    g_lane[2].u_lane.l2_base[4]_reg/QN (SDFHx1_ASAP7_75t_L)   18.0 fF  231.1 ps slew  147.7 ps
    ...
    u_context_rf.g_lane[2].g_row[3].phase[25]_reg/D            arrival 967.6   required 880.2   slack -87.3

That flop ended a scan chain and drove the long wire to its ``scan_out`` pin, which gave the 231 ps slew. The stitch script now places the port buffer beside the last flop of each chain. The same run showed a 37 ns slew on ``scan_en``, because ``repair_design`` skips nets that case analysis holds constant. The placement script now lifts the case analysis on ``scan_en`` and ``test_mode`` during the repair.

r02: after both fixes
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Slew, capacitance, fanout violations
     - Design area (um2)
   * - r01
     - -87.3
     - -2,700
     - scan_en 37 ns slew
     - 13,106
   * - r02
     - -62.4
     - -1,321
     - none
     - 13,196

The remaining violations of r02 lie inside the lanes, in the L5 slope products (``l5_cos_high``, -62.4 ps) and the L1 square (``l1_q``, -31.6 ps); ``runs/r02/worst_endpoints.txt`` lists them. 21 endpoints were below -17.8 ps. ABC had mapped each module for the slowest cone that it could see, with flop outputs at time 0 and no setup, uncertainty or derate, so every stage came out close to the full period. The lane was restructured after this run (commit c6f1867: the envelope offset added at L2, a three-operand carry-save add at L3 and carry-save slope products at L5) and the ABC delay target was set below the period.

The picture shows the units by colour: lanes 0 to 3 in red, orange, green and blue, the context file in purple, the command unit in yellow, the gate front end in cyan, summation in pink and the two filters in olive and dark teal, with the SRAMs in dark grey and the blocked gaps between them in pale grey.

.. image:: r02/placed.png

Not run: clock tree, routing, hold repair and every sign-off check after placement. The hold figure of +9.6 ps at FF has no meaning before the clock tree.
