Run r08: SIGNOFF PASS
=====================

r08 is one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of commit cdb0db1, next to the locked limits and with an empty ``build/``, on 8 threads. It took 81 minutes: synthesis 1, floorplan under 1, global placement 6, placement 1, clock tree 5, global route 3, detailed route 43, ECO, final, GDS and views 4, sign-off 17. The verdict was SIGNOFF PASS, and the project's own scripts passed (scan flush through eight chains, four-state reset, targets):

.. code-block:: text

   SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was then committed (52a9876), and ``signoff run signoff/yaqui_dds.toml --release`` on the same build judged ``lock`` and ``record`` as well; its result is below.

Changes since r07, with their reasons:

- The stale slew row was removed from ``signoff/pending``, which is now empty, because r07 passed every slew and capacitance item.
- Scan chains are stitched by clock branch, then by location (see r07's record, Hold buffers by class).
- Global placement is a stage of its own, which the place stage reads back, so that CI can stop after it. The database round trip renumbers 376 repair buffers and changes nothing else.

The checks that are not applicable have these reasons, as sign-off gives them: ``frozen``, the configuration freezes nothing (the block is not an ECO of a frozen database); ``antenna``, the kit has no antenna rules; ``rebuilt``, no committed view is listed for comparison; ``levels``, no macro is a hardened block of this project (the SRAMs are the kit's); ``faults``, no planted fault is listed; ``record``, this run wrote the figures rather than compared them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (ea5ee46)
     - r08 (cdb0db1)
   * - hold buffers at the clock tree
     - 2,826
     - 884
   * - setup, SS (sign-off's figure)
     - +21.9 ps
     - +27.1 ps
   * - hold, FF (sign-off)
     - +4.2 ps
     - +4.5 ps
   * - worst slew, SS / FF (limit 320 ps)
     - 258.4 / 169.3 ps
     - 263.2 / 166.6 ps
   * - port-register skew, SS / FF (limit 47.05 ps)
     - 24.4 / 19.7 ps
     - 20.9 / 17.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 36.4 ps
     - 37.0 ps
   * - IR drop, VDD / VSS (limit 2.5%)
     - 1.88% / 1.27%
     - 1.87% / 1.27%
   * - power, TT, workload
     - 55.9 mW
     - 55.8 mW
   * - cells, final (cell area)
     - 76,652 (9,966 um2)
     - 74,653 (9,822 um2)
   * - utilization with the SRAMs
     - 53.05%
     - 52.46%
   * - wire length
     - 281,310 um
     - 285,456 um
   * - detailed route
     - 37 minutes, 7 passes
     - 43 minutes, 23 passes
   * - context file: area, worst read-port slack at SS
     - 1,166.0 um2, +586.6 ps
     - 1,166.0 um2, +543.2 ps (lane 1)

Sign-off's setup figure at SS is the output path from the reset synchronizer to ``gate_active[0]`` (+27.1 ps against its 612 ps budget); the worst register-to-register path runs inside lane 3, from ``l0[111]_reg`` to ``l1_q[10]_reg`` (+29.6 ps, against +23.9 ps in the flow's ECO report, since sign-off extracts the layout again). The worst FF hold is a scan link from the first half-band filter into the second (+4.5 ps). The worst read-port path of the context file is in ``runs/r08/read_port_path.txt``; its figures rest on the SRAM's typical-only model only where a path touches the SRAM, which this one does not.

The detailed router left one marker for eleven passes and two for three more before it cleared them at pass 23; it was not stopped. The hold ECO swapped one buffer (``input5621`` to RVT) for ``g_lane[3].u_lane.l2_lin[11]_reg/SI``.

Hold buffers by class after the chain change, at the clock tree:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Padding (ps)
     - Buffers
   * - input ports, ``cmd_``
     - 95
     - -0.5
     - 486
     - 49
   * - input ports, ``gate_``
     - 97
     - -29.8
     - 3,617
     - 380
   * - input ports, ``scan_en``, ``scan_in``
     - 2
     - -18.9
     - 57
     - 6
   * - registers
     - 345
     - -14.6
     - 1,781
     - 449

The ``gate_`` input ports now take 43% of the hold buffers. Their cause, the port registers' clock arriving after the mean on the west edge, stays open (r07's record).

Repeatability
-------------

r08's clock tree gave exactly the figures of the trial of the same scripts made on 4 threads before it (884 buffers, the same classes, setup +7.0 ps and hold +10.0 ps), although the trial ran without the separate global placement stage. Through global route, two builds of one commit were byte-identical in r07. Detailed route was then run a second time on r08's ``global_route.odb``, with the same scripts on 8 threads beside other work: it went through the same 23 passes with the same marker counts and wrote a byte-identical ``routed.odb`` (285,456 um of wire, 666,850 vias) in 38 minutes. Every stage that was built twice at one thread count is therefore repeatable, and only wall times vary.

Release run and DRC draws
-------------------------

``signoff run signoff/yaqui_dds.toml --release -j 8`` at commit 52a9876, on the same build, passed in 10 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS yaqui_dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The deck checks 56 of the die's 276 windows in each run. On the release database, three further draws ran side by side, each ``signoff run signoff/yaqui_dds.toml --only drc --seed N -j 4`` with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers in rules that stock blocks break too (not judged)
   * - default (``make signoff`` and ``--release``)
     - PASS, no judged marker
     - 33,571 in 18 rules
   * - ``--seed 3``
     - PASS, no judged marker
     - 33,984 in 19 rules
   * - ``--seed 4``
     - PASS, no judged marker
     - 33,502 in 16 rules
   * - ``--seed 5``
     - PASS, no judged marker
     - 31,567 in 17 rules

The four draws covered 146 distinct windows of the 276; ``runs/r08/drc_windows.txt`` lists each draw's windows, written by ``scripts/drc_windows.py`` from the window layouts that each run kept. The other 130 windows were not checked by the deck. They are covered only by the router's own checker, which left no marker, and by the wire trace of ``lvs``.
