Run r16: the first placement and clock tree at 888 ps
=====================================================

r16 built release 1.2's function, with the phase step folded into the RTL, from synthesis to the clock tree at 888 ps (commit ecf33f9, ``make cts`` at 8 threads). The flow read ``flow/constraints/func_1125.sdc``, and the ABC delay target went from 700 to 650 ps with the period. Its reports ranked the failing groups that the RTL of release 2.0 then fixes.

Synthesis gave 73,725 cells and 12,026.9 um2 with the SRAMs (release 1.2's patched synthesis: 73,721). At placement, with an ideal clock and placement parasitics, the setup slack at SS was -184.6 ps and the total -12,209 ps (release 1.1 at 941 ps in run r13: -114.2 and -3,059). The failing endpoints, grouped by start and end register (``r16/place_groups.txt``)::

    worst_ps endpoints group
      -184.6    31 slot[*]_reg -> g_lane[*].u_lane.l2_base[*]_reg
      -183.9    15 slot[*]_reg -> u_sum.g_rail[*].frame_sum[*]_reg
      -183.9    15 slot[*]_reg -> u_sum.g_rail[*].frame_total[*]_reg
      -170.5    51 slot[*]_reg -> g_lane[*].u_lane.l1_base[*]_reg
      -115.4     3 slot[*]_reg -> g_lane[*].u_env_ram.u_ram/ce_in
      -103.5     3 slot[*]_reg -> g_lane[*].u_env_ram.u_clock_gate.u_icg
       -60.4    24 g_lane[*].u_lane.l0[*]_reg -> g_lane[*].u_lane.l1_q[*]_reg
       -57.9     8 u_cmd.gain_q[*]_reg -> u_sum.g_rail[*].product_high[*]_reg

Every group but the last two starts at the slot counter. Its two flops drove the context file's read muxes, the write-back row, every lane, the accumulator, the gate front end and the command unit, and the placer's buffer trees took the worst path from 75 ps at the flop to 468 ps at the lane's first gate. The L2 held-point mux, the accumulator's clear and the step enable then came too late for their adders. The L1 square path starts at the gate channel, an 8:1 select ahead of the squarer.

The clock-tree stage repaired the setup slack to -1.4 ps at SS (one endpoint) and held +9.0 ps of hold at FF, but with 10,267.2 um2 of cell area (release 1.1 at the same stage: 10,088.0) and 1,156 hold buffers. Projected over the route stage, that is above the 54% bound of the targets script. The workload power estimate on this database (``scripts/power_estimate.sh``, placement parasitics, TT) was 50.23 mW, against 49.33 mW for release 1.1's clock-tree database. The mean register arrival at SS was 299.3 ps, with register latency from 231.9 to 367.3 ps and 14 delay buffers at the root of the register tree.

Fixes that followed (commit 2f591eb): a slot counter for each unit and lane, placed among its loads; phase plus frequency added at L0, where the context read had about 500 ps to spare, so that L1 adds only the late step; the gate channel and the L2 held-point row decoded a cycle ahead from registers. No stage was added. The outline is now a fixed setting: the floorplan had sized the core from the netlist's area, and a netlist 25 um2 larger gave a die of 233.28 by 116.64 um.

Clock-tree trials on this placement (``clock_tree_synthesis`` alone, then legalization, placement parasitics, mean arrival of the register clock pins at SS):

.. list-table::
   :header-rows: 1

   * - Option
     - Mean (ps)
     - 5% to 95% (ps)
     - Root delay buffers
     - Hold TNS at FF before repair (ps)
   * - stock
     - 292.9
     - 259.9 to 309.4
     - 14
     - -2,679
   * - ``-delay_buffer_derate 0``, ``-balance_levels``
     - 292.9
     - 259.9 to 309.4
     - 14
     - -2,679
   * - ``-no_insertion_delay``
     - 278.9
     - 214.5 to 355.7
     - none
     - -9,778
   * - gates grouped by up to 8 within 30 um
     - 270.8
     - 249.1 to 288.7
     - 12
     - -2,241

The first two options leave the tree as it is, and without the insertion delay the gated branches land up to 80 ps after the rest. The tree builder puts the 62 register-group and context gates on a tree of their own, grouped by up to 4 within 84 um, whose leaf wires averaged about 150 um. Tighter groups give shorter wires and earlier gated branches, so the register tree needs less delay at its root (review row G4). That setting went into ``flow/settings_cts.tcl`` (commit 7abdba2).

Not run: global and detailed routing, sign-off.
