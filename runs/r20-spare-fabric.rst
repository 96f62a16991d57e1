Run r20: the spare-cell fabric, to global route
===============================================

r20 was the flow from global placement to detailed routing in the working tree of commit 7b8d2ba, at 8 threads, starting from run r19's synthesis and floorplan, whose inputs had not changed. It first placed the fabric on its own trials, then ran the stages in order. It was stopped in detailed routing, because each detailed route holds about 24 GB and the release run (r21), started from a fresh clone, would have reached its own detailed route while this one was still in its first iteration. The databases of r21 equal r20's byte for byte up to the place stage (``synth.v``, ``floorplan.odb``, ``global_placed.odb``, ``placed.odb``), so r21 carries on from the same layout.

Placement of the clusters. The first script gave each control group a fixed number of clusters and put each at the median of its registers. On a trial placement from run r19's global placement that left 55.0 um from ``g_lane[3].u_lane.l2_row[3]`` to the nearest cluster, because a lane's control registers lie where their loads are: ``l0_channel`` of lanes 2 and 3 sits in the west strip beside the gate front end, ``out_active`` beside the adder tree and ``l1_read`` beside the SRAM. The clusters are now spread over all 771 control registers at once, seeded farthest first and moved to the point that minimizes the largest distance to their registers, which brought the farthest register to 20.9 um at the cluster's centre and 21.6 um at the mean of its cells.

Names. The tie cell and its net first had the same name, which the scan flush's Icarus compile refused::

    build/scanflush/placed/placed.v:253802: error: 'spare_lane1_control_1_tie' has already been declared in this scope.

The net is now ``spare_GROUP_N_low``.

Supplies. ``global_connect`` skips a ``dont_touch`` cell (``[WARNING ODB-0383] spare_lane1_control_0_inv is marked do not touch and will be skipped in global connections.``), so the fabric joins the supplies before it sets the flag. Taking a spare's input off its tie net needs the net's flag cleared too (``[ERROR ODB-0372] Attempt to disconnect iterm spare_command_0_nand2/A of dont_touch net spare_command_0_low``), which the specification now says for a later change.

Design file. With ``target_ns`` of 0.888 in ``design.json``, the 941 ps configuration's ``sdc`` check failed on run r19's layout (``fail target/clk: 0.941 ns (at most 0.888), the shortest period of any mode, against the design's target_ns``). That configuration now reads ``designs/yaqui_dds.json``, a copy with its clock at 941 ps, and ``design``, ``bench`` and ``sdc`` passed for both configurations.

On the placed database, ``structure``, ``equiv``, ``rtl`` and ``gatesim`` of ``signoff`` passed with the spares in (the placed database given as ``files.odb``), the scan flush passed through all eight chains of 977 flops, and ``scripts/check_floorplan.tcl`` passed with 7,816 scan flops in the chains. CI on a fresh clone of 7b8d2ba passed all 10 steps in 18.0 minutes at 4 threads beside this run, with mutants 27 of 30 and 19 of 20 (the survivors of release 2.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r19)
     - r20
   * - spare clusters, area
     - none
     - 12, 11.37 um2
   * - farthest control register from a cluster, global placement
     - 
     - 21.6 um (limit 30)
   * - utilization at global placement, projected to the final layout
     - 52.08%, 53.91% final
     - 52.13%, 53.96%
   * - setup at SS after the clock tree (888 ps, placement estimate)
     - +2.0 ps
     - +4.8 ps
   * - hold buffers of the clock-tree stage
     - 719
     - 669
   * - setup at SS after repair at global route
     - -10.0 ps
     - +1.4 ps
   * - global route overflow
     - 0
     - 0
   * - design area after global route
     - 13,085 um2
     - 13,088 um2

``runs/r20/placed.png`` is the placed database with the clusters boxed, ``runs/r20/spares.txt`` the fabric's report and ``runs/r20/targets_global_placed.txt`` the targets script on the global placement.

Not done in this run: detailed routing, the ECO stage, the final layout and sign-off (r21 did them).
