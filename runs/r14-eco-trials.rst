Run r14: phase-step ECO trials on release 1.1's layout
=====================================================

r14 is the series of trials that built the phase-step ECO stage (``flow/eco_phase_step.py`` and ``flow/eco_phase_step.tcl``) on the final database of run r13, release 1.1. Trials t1 to t8 ran the stage to global route only (``ECO_STOP=global``) in scratch folders, at 6 or 8 threads. Trial t9 was ``make eco-phase-step`` on the same database, with commit dce4468 and the changes below, through detailed route, fill, extraction and GDS. Each trial decided the next.

Before the ECO, release 1.1's routed pre-add had 44.5 ps of setup slack at SS, with parasitics from its sign-off extraction (``eco_paths_before.txt``)::

    paths      corner      setup       hold
    preadd     slow         44.5       58.2
    writeback  slow         43.7      110.7
    command    slow        141.5       40.6

The critical path ran from ``l0`` phase bit 0 to ``l1_base`` bit 27, 750 ps through the synthesized adder. A carry-save row in front of that adder, as planned, would have taken about 60 ps more on the phase path, and the step, which arrives from the command unit's issue register about 250 ps after the ``l0`` flops, would have missed by about 280 ps (review row S1). The ECO therefore replaces each lane's adder with a carry-save row and a Brent-Kung prefix adder that take the step last.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Pre-add setup at SS, global route
     - Finding
   * - t1
     - edits applied, no repair
     - 
     - the stage crashed in ``get_property`` on a path end that a later search had freed; the slack is now read at once
   * - t2
     - every old cell ``dont_touch`` for repair
     - -694.0 before repair
     - repair on global-route parasitics stopped on a net that the incremental global route had not routed (RSZ-0074), and then buffering stopped at a ``dont_touch`` load (RSZ-3006)
   * - t3
     - repair on placement parasitics, no ``dont_touch``; pin swaps, cloning and buffer removal off
     - -44.0
     - hold repair on placement parasitics added 619 buffers to release 1.1's routed paths, which read a few ps short only on those parasitics; hold repair was dropped from the stage
   * - t4
     - a 0x8 word with a nonzero reserved field enters the issue register as opcode 0 (commit a234ec7), so the decode reads 4 bits
     - -47.4
     - the detailed router read 702,684 guides and routed every net again, as in release 1.1's own route, so the ECO's route is a full one; the trial was stopped in its first pass
   * - t5
     - pre-add cells in SLVT
     - -51.0
     - each lane's enable drove its 28 gating cells unbuffered (37.8 fF)
   * - t6
     - four enable buffers a lane
     - -1.4
     - a gating cell sat 43 um from the full adder that it drives
   * - t7
     - each gating cell placed on its full adder; the slot term ``slot - 1`` from the counter
     - +24.3
     - the tone bits came through the layout's own inverter (fanout 5, 109 ps)
   * - t8
     - tone and opcode bits from the flops' QN outputs and the decode's own inverters
     - +58.5
     - 
   * - t9
     - the ``l1_base`` registers' synchronous reset added (four inverters and 112 AND gates), after the equivalence check of t8's netlist found all 112 registers different; ``patience = 4`` for the L1 square registers, which the check left undecided
     - +45.2
     - ``equiv`` PASS on t9's global-route database (38 s); ``frozen`` reported 1,207 cells added, 950 removed, 5 resized and none moved

t9 ended with 0 router markers after five passes (3,200 after the first), 34 minutes for the stage at 8 threads, of which detailed route took 31. Its extracted timing, from the stage's own report and the targets script, against release 1.1::

    paths      corner      setup       hold        (release 1.1)
    preadd     slow         82.5       57.7        44.5   58.2
    preadd     fast        427.5       23.1       467.7   20.1
    writeback  slow         41.3      115.3        43.7  110.7
    command    slow         42.8       43.4       141.5   40.6
    command    fast        280.4        7.4       287.0    6.4

    TARGET utilization_pct 53.95 52+-2 PASS
    TARGET slvt_share_pct 15.15 <=32 PASS

The whole sign-off run of ``signoff/yaqui_dds_phase_step.toml`` on t9 passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for the configuration yet: power 49.32 mW, setup +9.0 ps at SS (``gate_sample[76]``, as in release 1.1), hold +5.2 ps at FF (lane 1's held-point word register to its SRAM's chip enable; release 1.1: +6.9 ps on a scan link), ``frozen`` with 1,207 cells added, 950 removed, 5 resized, none moved and 3,028 nets rerouted. ``scripts/eco_windows.py`` found 2,084 nets whose routing differs from release 1.1's DEF in 157 of the 276 DRC windows, so the detailed router, although it read guides for every net, kept the routing of all other nets. The scan flush, the four-state check on the patched RTL and the views' read-back (within 1.63 ps at every corner, with an abstract byte for byte that of release 1.1) passed on t9.
