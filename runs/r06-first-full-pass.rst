Run r06: first full pass to GDS and whole sign-off runs
=======================================================

r06 is the first run of every stage from one clean checkout: ``make final`` in a fresh clone at commit f2d674b (synthesis to detailed route), then the ECO and final stages of the later commits 62f423a to ec7fe42, then ``make signoff`` (hand-off views, the whole ``signoff run`` in both modes, and the project's own scripts). All OpenROAD stages ran on 8 threads. The routed database (``routed.odb``) was made once; the three sign-off runs below differ only in the stages after it.

Changes that this run carried, with their reasons:

- Global-route adjustment 0.6 on M2 and 0.5 on M3 (0.25 on M4 and M5, 0.2 above), since r05 left M2 and M3 at 29% and 27% of their tracks with M4 to M7 under 10%, and its first detailed-route pass left 12,247 markers on M2 and M3. On r05's clock-tree database this moved demand from M2 (178,510 to 125,562) and M3 to M4 (57,433 to 106,395), with no overflow.
- A wider top mesh. The block is fed only at its edges, and a sheet estimate of the first mesh (1.6 um straps at 10.8 um) gave 2.8% of drop at 100 mW. The floorplan now draws 2.0 um M8 straps at 6.48 um and 4.32 um M9 straps at 10.8 um for each net.
- Global and detailed route as stages of their own, and the clock-tree and routing settings in files of their own, so that a change there redoes only the later stages.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Notes
   * - placement
     - -35.1 / -316
     - 
     - ideal clock; 51% utilization
   * - clock tree, before repair
     - -50.6 / -1,348
     - -31.0 / -29.1
     - latency 227.5 to 311.3 ps at SS
   * - clock tree, after repair
     - +8.9 / 0
     - +25.1 / +9.9
     - 2,612 hold buffers, none at an SRAM input
   * - global route, before repair
     - -40.9 / -2,031
     - +18.0 / +8.0
     - no overflow: M2 42.0%, M3 36.2%, M4 17.0%, M5 7.2%, M6 1.6%, M7 0.4%
   * - global route, after repair
     - +4.8 / 0
     - +18.0 / +10.0
     - 394 buffers for slew and 130 hold buffers added
   * - detailed route, extracted
     - +15.1 / 0
     - +3.6 / -0.4
     - 0 markers; 275,119 um of wire, 665,600 vias

Detailed route took 92 minutes and peaked at 24.5 GB. Its passes left 10,549, 1,153, 663 and 15 markers, then between 1 and 9 for about twenty passes on the last few tiles, and none at the end. The SRAMs' input pins need no hold buffer: the worst, ``addr_in[0]`` of lane 1, has +81 ps of hold slack at FF after the tree. SRAM clock pins arrive +11.7, +8.4, -2.5 and -1.0 ps from the mean register arrival at SS (lanes 0 to 3); the worst register clock-pin slew is 46.4 ps at SS.

Whole sign-off runs
-------------------

First run, on the routed design with fill and nothing else (``make signoff`` at commit 4da2dbb): 24 checks passed, and four failed.

- ``drc``: ``M9.W.5`` (M9 at most 2.0 um wide; 34 markers) and ``M6.W.2`` (an M6 shape at most 0.64 um tall; 14 markers at the via stacks from the SRAMs' M5 straps to M8, whose M6 pads are as tall as the 2.0 um M8 strap). Neither rule is in the technology LEF. The deck ran on 56 of the die's 276 windows.
- ``slack``: hold -0.9 ps at FF, in both modes, from ``scan_in[2]`` to ``g_lane[3].u_lane.l1_q[3]_reg/SI``; setup +15.7 ps at SS, from ``gate_sample[59]``.
- ``electrical``: 49 pins over the 320 ps slew limit at SS (369 ps worst), all loads of one net.
- ``record``: no ``runs/signoff.csv`` yet.

Passed: placement, design, size, structure, grid, equivalence, bench, crossings, macros, coverage (100% of lines and branches), parasitics, corners, LVS, netlist against RTL, exceptions, constrained, clocks, SDC, routing (no marker, open or short), gate-level simulation of the final netlist, power (55.8 mW at TT on the workload, 19.3 mW of it in the SRAMs), IR drop (1.66% on VDD, 1.16% on VSS, from the 150 strap ends), mutants and goals.

Fixes, each a scripted stage on the routed database:

- ``flow/grid_eco.tcl`` takes the grid up and draws it again with M9 straps of 2.0 um at 6.48 um for each net and at most two rows of cuts in the SRAM stacks, and checks that every rail, riser, M8 strap and SRAM strap came back where it was. Signals end at M7, so no signal wire changes. The power sources in ``signoff/yaqui_dds.toml`` follow the new straps (204 points).
- ``flow/eco.tcl`` extracts the routed design and swaps the buffers that drive an endpoint under 3 ps of hold slack from LVT or SLVT to RVT in place. It found one endpoint and swapped ``input5586`` (``BUFx2`` LVT to RVT): -0.3 ps to +3.9 ps at FF in the flow's extraction.

Second run (commit 62f423a): the grid markers and the hold miss were gone, and IR drop was 1.82% on VDD and 1.22% on VSS with the narrower M9. But the ECO stage had written its database after extraction, which turned the router's small patches into 3 nm segments: the GDS stream dropped 12 of them (``lvs`` and ``drc``: 12 M2 wires missing from the GDS), and ``routing`` and the deck then found 27,132 and about 21,000 markers, nearly all minimum area and via enclosure on M2. Commit ec7fe42 makes the ECO stage write only its swaps, as a script that the final stage applies to the unextracted database.

Third run (commit a55406e, ``SIGNOFF_ARGS=--record make signoff``): see below.

Third whole run
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - verdict
     - SIGNOFF OPEN: 26 passed, ``electrical`` open (listed in ``signoff/pending``), 7 not applicable
   * - setup, worst (SS)
     - +15.5 ps, ``gate_sample[59]`` to ``u_gate_io.sample_q[59]_reg/D`` (input budget 612 ps); +31.0 ps register to register, ``g_lane[2].u_lane.l0[111]_reg`` to ``l1_q[9]``
   * - hold, worst (FF)
     - +2.7 ps, ``scan_in[1]`` to ``g_lane[3].u_lane.l5_cos_carry[19]_reg/SI``
   * - clock
     - mean register arrival 248 ps at SS, skew 48 ps, port-register skew 18 ps (limit 47 ps), worst register clock-pin slew 34.7 ps at TT (limit 60 ps)
   * - power (TT, workload)
     - 55.8 mW, of which 19.3 mW in the four SRAMs and 4.2 mW in the clock tree
   * - IR drop
     - 1.82% on VDD (12.8 mV), 1.22% on VSS (8.5 mV), from the 204 strap ends
   * - routing
     - 0 markers, no open or short, 275,119 um of wire, no net above M7
   * - DRC
     - 0 judged markers on the 56 windows of the die's 276 that the deck ran; 33,510 markers in 17 rules that stock blocks break too
   * - LVS
     - passed; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - cells
     - 72,305 at synthesis, 75,675 placed (utilization 52.6% with the SRAMs), 10,045 SLVT (13.3%)
   * - own scripts
     - scan flush through all eight chains of the final netlist, four-state reset check and targets (context file 1,165.9 um2, worst read-port slack +565.6 ps): all pass

The figures were recorded in ``runs/signoff.csv``. The deck samples windows, so a second ``--only drc --seed 2`` run drew another 56 of the 276 windows: no judged marker, 32,186 markers in 15 rules that stock blocks break too. The two draws may overlap, and the rest of the die has not been through the deck.

Slew miss
---------

The one net over the slew limit is ``net3855``, a ``BUFx10`` in the gate input unit that drives 106 pins along the west strip. Swapping its driver to SLVT lowers the worst slew from 369 to 361 ps only, since the wire dominates. Splitting the loads behind new buffers needs routing again. Two ways were tried on copies of the routed database and neither served: with ``insert_buffer`` ahead of ``global_route -start_incremental`` the detailed router took every net as new and had 523,800 markers at 40% of its first pass, and with ``insert_buffer`` inside the incremental global route the tool stopped with a segmentation fault. The miss stands in ``signoff/pending``; the planned fix is a slew margin in the repair after global route, at the next full rebuild.

.. image:: r06/routed.png
