Run r10: release 1.0
====================

r10 is one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of commit 3943388, next to the locked limits and with an empty ``build/``, on 8 threads. It took 86 minutes: synthesis 1, floorplan under 1, global placement 7, placement 1, clock tree 7.5, global route 4.5, detailed route 37 (18 passes), ECO, final and GDS 2.5, views 14, and ``scripts/signoff.sh`` 11.5. Part of it ran beside the end of r09, so its wall times are not a clean measure. Every step passed:

.. code-block:: text

   PASS signoff (519 s)
   PASS scanflush (40 s)
   PASS xcheck (1 s)
   PASS targets (31 s)
   PASS views (95 s)
   5 passed, 0 failed
   signoff: SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were committed in ``runs/signoff.csv`` as a7d06b5, and ``signoff run signoff/yaqui_dds.toml --release`` on the same build judged ``lock`` and ``record`` as well (below). Commit a7d06b5 is release 1.0.

Change since r08 and r09
------------------------

The only change to the flow is in the clock tree. On r08 the registers of the gate input unit, on the west edge, were clocked 33 to 39 ps after the mean arrival at SS on the tree's own estimate. Their leaf buffers hung on two level-5 nets whose buffers stand on the H-tree's grid 31 um east of them. The leaf stage took 80 ps there against 42 ps at a leaf beside its branch buffer:

.. code-block:: text

   clknet_leaf_43_clk_regs: clkbuf_leaf_43_clk_regs(BUFx8 @7,62 fo21 349.8) <- clkbuf_5_8__f_clk_regs(BUFx12 @38,46 fo10 270.2) <- ...
   clknet_leaf_115_clk_regs: clkbuf_leaf_115_clk_regs(BUFx8 @124,100 fo21 305.6) <- clkbuf_5_26__f_clk_regs(BUFx12 @119,97 fo12 263.9) <- ...

``flow/late_leaves.tcl`` now gives the late leaves of one branch buffer a branch buffer of their own at their centroid, fed from the net into the old branch buffer or the net above it, with the feed and drive that land them nearest the mean at SS. A leaf moves only where its registers have their offset plus 50 ps of setup slack. In r10 it moved 15 leaves in two groups (``runs/r10/summary.txt``):

.. code-block:: text

   moved 7 leaves from clknet_5_8__leaf_clk_regs (BUFx12_ASAP7_75t_L) to clkbuf_late_0 BUFx12_ASAP7_75t_L fed by clknet_4_4_0_clk_regs: +20.3 ps -> +5.7 ps
   moved 8 leaves from clknet_5_3__leaf_clk_regs (BUFx12_ASAP7_75t_L) to clkbuf_late_1 BUFx4_ASAP7_75t_L fed by clknet_2_0_0_clk_regs: +19.2 ps -> -3.2 ps

The gate-port hold buffers fell from 380 to 285, and all hold buffers from 884 to 795. The worst gate input before hold repair went from -29.8 to -26.1 ps against the 10 ps target, so the lateness was only part of the cause. In a trial through the clock tree on r08's placement, in which both groups were fed one level up (777 hold buffers, 285 at the ``gate_`` ports), the hold path from ``gate_sample[10]`` at FF had its input delay counted from the reference register's early arrival (184.7 ps) and its capture register clocked late at 206.5 ps, to which 8 ps of uncertainty and 5.8 ps of hold time were added. Most of that gap is the 5% early and late derates on either side of a 190 ps insertion, which any port budget counted from the mean arrival carries. Between pin and register the path has only the input buffer and the AND gate of the synchronous reset (about 24 ps), while the ``cmd_`` inputs pass three gates and need little padding.

Three late leaves were kept because their registers lacked the setup slack, and the leaf that clocks ``sample_q[0]`` to ``sample_q[5]`` measured under the 15 ps threshold when the step ran, ahead of the setup repair, which later moved the mean. It sets the port-register skew at sign-off, 22.4 ps at SS against 20.9 ps in r08 (limit 47.05 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 and r09 (cdb0db1, 464bd4c)
     - r10 (3943388)
   * - hold buffers at the clock tree (``gate_`` ports)
     - 884 (380)
     - 795 (285)
   * - setup, SS (sign-off)
     - +27.1 ps, output path to ``gate_active[0]``
     - +27.2 ps, lane 1 ``l0[111]`` to ``l1_q[11]`` (``gate_active[0]`` +29.0 ps)
   * - hold, FF (sign-off)
     - +4.5 ps, ``u_hb1`` to ``u_hb2``
     - +2.6 ps, ``scan_in[1]`` to ``g_lane[1].u_lane.out_q[8]``
   * - hold, SS (sign-off)
     - +20.7 ps
     - +9.6 ps
   * - ``gate_`` input setup at SS, views check
     - +36.5 ps
     - +62.1 ps
   * - ``gate_`` output hold at FF, views check
     - +85.0 ps
     - +66.6 ps
   * - port-register skew, SS / TT / FF (limit 47.05 ps)
     - 20.9 / 18.9 / 17.5 ps
     - 22.4 / 19.5 / 17.8 ps
   * - mean clock arrival, SS / TT / FF
     - 250.0 / 186.8 / 150.5 ps
     - 249.8 / 186.6 / 150.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 37.0 ps
     - 37.3 ps
   * - worst slew, SS / FF (limit 320 ps)
     - 263.2 / 166.6 ps
     - 264.6 / 173.8 ps
   * - IR drop, VDD / VSS (limit 2.5%)
     - 1.87% / 1.27%
     - 1.87% / 1.27%
   * - power, TT, workload
     - 55.8 mW
     - 55.8 mW
   * - cells, final (cell area)
     - 74,653 (9,822 um2)
     - 74,585 (9,818 um2)
   * - utilization with the SRAMs
     - 52.46%
     - 52.44%
   * - wire length, vias
     - 285,456 um, 666,850
     - 284,304 um, 666,229
   * - detailed route
     - 43 minutes, 23 passes (r08)
     - 37 minutes, 18 passes
   * - context file: area, worst read-port slack at SS
     - 1,166.0 um2, +543.2 ps
     - 1,166.0 um2, +543.2 ps (lane 1; lanes 0, 2, 3: +604.4, +600.6, +605.6 ps)

Hold at SS and FF is lower than in r08 but met. The worst FF path is now a scan input into lane 1. The hold ECO found no endpoint under its 3 ps target on the flow's extraction (5.9 ps at FF), and sign-off's extraction read 2.6 ps. The power, IR drop and paths through the SRAM are estimates, because the SRAM has a typical model only. The worst read-port path does not touch the SRAM (``runs/r10/read_port_path.txt``).

The views check inside the run passed within 1.33 ps at every interface and corner (``runs/r10/views_check.txt``).

The script was tried three times through the clock tree on r08's placement at 4 threads before r10. The first trial measured no arrival after the first change (the measurement must be taken afresh after each edit), so it kept the weakest drive, and the gate registers stayed 23 ps late; that was fixed. The second fed both groups one level up (gate registers +11.4 ps from the mean, 777 buffers). The third, the committed script, also tries the net one level higher and gave the clock tree of r10 exactly (795 buffers, setup +8.2 ps at the tree), so the step repeats at 4 and 8 threads. Note that the second trial needed 18 fewer hold buffers than the committed script, whose choice lands nearer the mean at the time of the step but not after the setup repair.

Release run and DRC draws
-------------------------

``signoff run signoff/yaqui_dds.toml --release -j 8`` at commit a7d06b5, on r10's build, passed in 9 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS yaqui_dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Three further draws of the deck then ran side by side on the release database, each ``signoff run signoff/yaqui_dds.toml --only drc --seed N -j 4`` with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers in rules that stock blocks break too (not judged)
   * - default (``make signoff`` and ``--release``)
     - PASS, no judged marker
     - 33,574 in 19 rules
   * - ``--seed 3``
     - PASS, no judged marker
     - 34,141 in 19 rules
   * - ``--seed 4``
     - PASS, no judged marker
     - 33,626 in 15 rules
   * - ``--seed 5``
     - PASS, no judged marker
     - 31,536 in 17 rules

The four draws covered 147 distinct windows of the 276 (``runs/r10/drc_windows.txt``, from ``scripts/drc_windows.py``). The other 129 windows were not checked by the deck, and are covered only by the router's own checker, which left no marker, and by the wire trace of ``lvs``.

