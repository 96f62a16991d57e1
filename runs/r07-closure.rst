Run r07: slew repaired at its cause, grid drawn by the floorplan
================================================================

r07 is one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of commit ea5ee46, next to the locked limits and with an empty ``build/``, on 8 threads. Every stage ran once, from synthesis to the whole sign-off run and the project's own scripts, in 76 minutes: synthesis 1, floorplan under 1, placement 9, clock tree 6, global route 5, detailed route 37, ECO, final, GDS and views 4, sign-off 13.

Changes that this run carried, with their reasons:

- Repair after placement and after global route works to 80% of the slew and capacitance limits (``-slew_margin 20 -cap_margin 20``), and ``set_max_fanout 32`` applies to both repairs. In r06 one net of the gate input unit, a ``BUFx10`` driving 106 pins along the west strip, passed both estimates and reached 369 ps at SS and 391 ps at FF once extracted, so the estimates were at least 15% and 22% short on it.
- The grid is drawn by the floorplan as r06's ECO left it: 2.0 um M8 and M9 straps at 6.48 um for each net, M7 risers at 10.8 um, and two rows of cuts in the via stacks from the SRAM straps to M8. The grid ECO stage is gone.
- Synthesis names its wires after the pins they join. Two syntheses of one input had given the same cells under other net names, in the order in which abc hands back its wires, and so another placement.
- New reports: hold endpoints and buffers by class at the clock tree, the highest-fanout signal nets at each stage, and the 20 worst extracted slews per corner on the routed design.

Result
------

The sign-off verdict was SIGNOFF FAIL, with 27 checks passed and ``electrical`` failed on one item only:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 116 s
           fail pending/slew/*: nothing fails under the pending row yaqui_dds:electrical:slew/*: remove the row

Every slew and capacitance item passed in both modes and at every corner, so the row of r06's slew miss no longer matched anything. It was removed (commit cdb0db1) and the whole run was made again from a fresh clone as r08. The project's own scripts passed (scan flush through eight chains, four-state reset, targets). ``lock`` passed, and ``record`` wrote ``runs/signoff.csv`` without comparing it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (a55406e)
     - r07 (ea5ee46)
   * - worst slew, SS / FF (limit 320 ps)
     - 369 / 391 ps, 49 and 54 pins over
     - 258.4 / 169.3 ps, none over
   * - largest signal net
     - 106 pins
     - 32 loads
   * - setup, SS
     - +15.5 ps
     - +21.9 ps
   * - hold, FF
     - +2.7 ps
     - +4.2 ps
   * - IR drop, VDD / VSS
     - 1.82% / 1.22% at 55.8 mW
     - 1.88% / 1.27% at 55.9 mW
   * - DRC on the deck's 56 windows
     - 34 M9.W.5 and 14 M6.W.2 markers before the grid ECO, none after
     - none judged, with no ECO
   * - cells, final (cell area)
     - 75,675 placed
     - 76,652 (9,966 um2)
   * - detailed route
     - 92 minutes, about 25 passes
     - 37 minutes, 7 passes

The repair after placement found 208 nets over the fanout limit and inserted 1,080 buffers in 213 nets. No signal net of the final design has more than 32 loads. The worst SS slew (258.4 ps at ``place3843/A`` and at the loads of one net in the second half-band filter) sits just above the repair's 256 ps target, which the comparison below explains.

Wire estimates against extraction
---------------------------------

``scripts/wire_estimates.tcl`` took the 50 longest signal nets (half the perimeter of their pins) and the 50 with the most loads, and timed each three ways: on the placement estimate, on the global route of the flow's settings, both on ``global_route.odb``, and on the routed design's extraction (``eco.spef``), which has the same netlist. The tables are in ``runs/r07/wire_estimates_slow.txt`` and ``_fast.txt``. Ratios of the extracted figure to the estimate:

.. list-table::
   :header-rows: 1

   * - Corner, nets
     - slew, placement: median / max
     - slew, global route: median / max
     - delay, global route: median / max
   * - SS, all 100
     - 0.95 / 1.37
     - 0.94 / 1.48
     - 1.01 / 1.80
   * - SS, 61 with a global-route slew of 150 ps or more
     - 
     - max 1.04
     - 
   * - FF, all 100
     - 0.98 / 1.64
     - 0.96 / 1.67
     - 1.02 / 1.79
   * - FF, 49 with a global-route slew of 100 ps or more
     - 
     - max 1.18
     - 

The large ratios belong to fast nets (for example ``net6002``, 44 ps estimated and 65 ps extracted). On the nets near the limit the global-route estimate is within 4% at SS, and the placement estimate within 12% at SS and 25% at FF (``net3827``). The layer RC was left as it is: the 20% margin covers both estimates on every net of the table, and the fanout limit removes the kind of net on which r06's estimate failed.

Hold buffers by class
---------------------

The clock tree's hold repair added 2,826 buffers. Their endpoints before the repair, at the 10 ps target:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Padding (ps)
   * - input ports, ``cmd_``
     - 95
     - -0.5
     - 486
   * - input ports, ``gate_``
     - 97
     - -29.8
     - 3,617
   * - input ports, ``scan_en``, ``scan_in``
     - 2
     - -19.0
     - 52
   * - registers, SI pins
     - 1,527
     - -40.2
     - 15,305
   * - registers, D pins
     - 158
     - -4.3
     - 765

The SI split comes from the same analysis repeated on a copy of the placed database (4 threads, identical figures). r07's report walked each buffer forward only through other buffers and left 523 of them unattributed; the walk now continues through logic. Scan-in pins in ``shift`` get no buffer of their own: the flow repairs in ``func``, where the SI pins are timed too, and sign-off's worst ``shift`` hold was +4.2 ps at FF.

Two causes are structural:

- Scan links across clock branches. The chains were ordered by location alone, so a link often joined a flop behind one of the context file's 32 clock gates to a flop on another gate or on the ungated tree, which the tree reaches up to 50 ps later. Of the 1,527 SI endpoints under the target, 696 were links between different gates of the context file, 447 ran from a gated flop to an ungated one, 186 the other way, and 184 joined two ungated flops. The stitch now orders the flops by clock branch, ungated first, then by location (commit 8600523). On a trial of that commit's placement and clock tree the hold buffers fell from 2,826 to 884, register endpoints under the target from 1,685 to 345, at the same setup (+7.0 ps SS) and hold (+10.0 ps FF) after the tree, and the scan flush passed on all eight chains. r08 carries it.
- Port registers late against their budget. The budgets let an input change at the mean register arrival, and the ``gate_sample`` registers along the west edge are clocked 39 ps after it at FF on the tree's estimate (19.7 ps in sign-off's extraction, against the 47 ps skew limit), so each of them needs about 30 ps of padding. On the trial this class took 380 of the 884 buffers. A branch of the tree that reaches the port registers at the mean arrival would remove it; that was not built in this run and stays open.

Repeatability
-------------

A trial build of the same scripts, made in the working checkout just before r07 and with only report procedures differing, gave a byte-identical netlist, floorplan DEF and placed DEF, identical clock-tree and global-route reports, and a byte-identical ``global_route.odb``, all on 8 threads. Detailed route was not run twice, so its repeatability was not measured. The split of global placement into a stage of its own (merged after r07) gives a byte-identical ``global_placed.odb`` and the same placed design, with 376 repair buffers numbered differently.

What went unchecked
-------------------

- The DRC deck ran on 56 of the die's 276 windows; the further draws were left to the release database of r08.
- r07's own hold-class report leaves 523 buffers unattributed, as described above.
