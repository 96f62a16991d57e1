Run r05: clock tree and global route
====================================

r05 took the placed database of r03 through ``flow/cts.tcl`` and ``flow/route.tcl`` (commit ea763d4), with the fill list of the next commit. The stage scripts were run directly on the existing ``placed.odb``, with the commands of the make rules, because the new settings would otherwise have made ``make cts`` rebuild synthesis, floorplan and placement first.

Clock tree. One tree is built from ``clk`` at the middle of the south edge, with the platform's clock wire estimate replaced by M5 (19 ohm/um against 51) and LVT buffers (BUFx12 root, BUFx4, BUFx8, BUFx12). The SRAM clock pins are taken off the net before the tree is built, and each SRAM is then hung on its own buffer from the net of the nearest ungated leaf, sized to land nearest the mean register arrival at SS. The SDC is read again with ``::clock_tree_built`` set, so the port budgets follow the tree, and setup and hold are repaired at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - tree built, before repair
     - -54.5 / -1,844
     - -37.7 / -5,200
     - -31.2 / -8,112
     - 
   * - after repair
     - +2.1 / 0
     - +26.8 / 0
     - +9.7 / 0
     - 75,267
   * - global route, before repair
     - -30.2 / -1,934
     - +24.3 / 0
     - +6.6 / 0
     - 
   * - global route, after repair
     - -0.12 / -0.12
     - +24.3 / 0
     - +9.8 / 0
     - 75,777

Clock figures at SS: latency 227.7 to 314.0 ps (mean register arrival 273.2 ps), worst clock-pin slew at a register 53.0 ps and at an SRAM 35.7 ps. The SRAM clock pins arrive +22.0, +7.9, +5.6 and +0.1 ps from the mean register arrival (lanes 0 to 3); lane 0 stays late even with the strongest buffer. The tree builder put the 36 clock gates on a tree of their own (CTS-0011), clocked near 138 ps, which sets the 180 ps setup skew that ``report_clock_skew`` prints; the gates' own timing checks pass.

Hold. Repair added 2,737 buffers after the tree and 133 after global route, 2,870 in all, and 1,717 of them drive a scan-in pin. None sits on an SRAM input: the SRAMs' hold requirement is about 57 ps at FF, close to the 50 ps of review finding R7, and the paths to their 296 input pins already cover it (worst ``addr_in`` hold slack +11.5 ps at FF with no buffer).

Global route. No overflow on any layer, with M2 at 29.3% and M3 at 26.9% of their tracks and M4 to M7 under 10%. The worst path after the repair, 0.12 ps short, ends at ``g_lane[3].u_lane.l1_q[9]_reg/D``, the L1 square.

Detailed route was stopped. Its first pass took 25 minutes on 6 threads, peaked at 21.4 GB and left 12,247 violations, mostly end-of-line keep-out and shorts on M2 and M3, and the next pass was running at 2.7 minutes per tenth of the die when the session's time for it ran out. M4 to M7 are nearly empty, so the next attempt raises the global-route adjustment on M2 and M3 and judges the result at global route before routing in detail. Not reached: routed database, antennas (ASAP7 has no antenna rules, so none are checked), fill on the routed design, GDS, extraction, and every sign-off check after placement.

.. image:: r05/placed.png
