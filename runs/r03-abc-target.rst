Run r03: ABC delay target and the restructured lane
===================================================

r03 took commit c6f1867 (the lane with the envelope offset at L2, a three-operand carry-save add at L3 and carry-save slope products at L5) through the same flow as r02, with one change in synthesis. ABC now runs its default script with a delay target of 700 ps (``abc_delay_target`` in ``flow/settings.tcl``) in place of the speed script, which takes no target. ABC sees every flop output at time 0 and knows no setup, uncertainty or derate, so it is given the period less those: 28 ps of uncertainty, about 110 ps of scan-flop clock-to-output and setup, 47 ps of derate and about 60 ps of wire.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Area with SRAMs (um2)
     - SLVT share
     - WNS (ps)
     - TNS (ps)
     - Endpoints below 0
   * - r02
     - 78,398
     - 12,535
     - 27.4%
     - -62.4
     - -1,321
     - about 40
   * - r03
     - 72,309
     - 11,697
     - 17.2%
     - -29.4
     - -380
     - 52

Both runs are at SS with an ideal clock, placement parasitics, scan flops, clock gates, 5% derates and 28 ps of uncertainty. The target for the trial netlist, WNS no worse than 5% of the period (-47 ps), is met. With a target to work to, ABC built faster adders and used fewer SLVT cells, and the netlist shrank by 6,100 cells.

The worst paths now start at the SRAMs' read data and end in ``l2_base``, the envelope offset add that moved to L2::

    g_lane[3].u_env_ram.u_ram/rd_out[0] (fakeram_256x64)   239.8 ps (218 ps with the 10% derate of a typical-only view)
    ...
    g_lane[3].u_lane.l2_base[27]_reg/D                     arrival 914.2   required 884.9   slack -29.4

Next come the L1 square (``l1_q``, -19.9 ps, from the context field ``l0[109]``, the gate channel, through the eight-way sample select) and the gain product in ``yd_sum`` (-16.0 ps). These are left to the timing repair after the clock tree and to the RTL changes of the first full pass.

The floorplan came out at 220.32 by 110.16 um (50.3% utilization, 50.8% with taps), because the smaller netlist needs a smaller core and both sides round up to 2.16 um.

.. image:: r03/placed.png

The same flow from a clean clone of commit 4e5c78f, as continuous integration runs it, gave 72,309 cells again and WNS -29.5 ps with TNS -206 ps. The worst slack repeats within 0.1 ps. The total differs because timing-driven placement is not repeatable to the last cell across runs.

Not run: clock tree, routing and every sign-off check after placement.
