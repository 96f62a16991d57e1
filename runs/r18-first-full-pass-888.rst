Run r18: the first layout at 888 ps, and the setup ECO
=====================================================

r18 was ``SIGNOFF_ARGS=--record make signoff`` from a fresh clone of commit 2abfe19 beside the lock, with an empty ``build/``, at 8 threads. It stopped in the ECO stage, 65 minutes in, on the stage's own check::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow         -0.2       -0.2       12.7        0.0
    fast        144.2        0.0        2.8        0.0
    Error: eco.tcl, 125 eco: after the ECO setup -0.2 ps, hold 2.8 ps

Up to there the stages had met their figures. After the clock tree the slack was +2.0 ps at SS with 719 hold buffers and 10,108.0 um2 of cells, the mean register arrival 274.3 ps with 10 delay buffers at the root. Global route had no overflow and left -10.0 ps on global-route parasitics (four ``l1_base`` endpoints), and detailed route ended with no marker. On the extracted wires one endpoint missed, ``gate_sample[59]`` to its input register, by 0.2 ps at 888 ps. The ECO stage then swapped only for hold and stopped, as it must with negative setup.

Fix (commit fe243fe): the ECO stage repairs setup as well. Each endpoint under 12 ps at SS gets the cells of its worst path, from the endpoint back, swapped from LVT or RVT to the SLVT cell of the same footprint, and a swap that takes the block's worst hold under its floor is taken back. The target leaves room for sign-off's extraction, which read release 1.1's worst path 8.2 ps worse than the stage did. On r18's routed database the stage found 15 endpoints under the target, 12 of them ``gate_sample`` inputs behind their hold buffers, and swapped 14 cells (13 hold buffers and one AND2)::

    setup target           12.0 ps at slow
    endpoints under it     15
      u_gate_io.sample_q[59]_reg/D: -0.2 ps -> 23.7 ps
      ...
      g_lane[1].u_lane.l1_base[26]_reg/D: 11.7 ps -> 11.7 ps
    cells swapped          14
    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow         11.7        0.0       12.7        0.0
    fast        149.4        0.0        2.8        0.0

The two ``l1_base`` endpoints of lane 1 had no cell left to swap within 12 cells of the endpoint and stay at +11.7 ps.

The clone was then moved to fe243fe and ``make signoff`` was run again in it. Make rebuilt only the stages whose inputs had changed (the ECO stage onward), because every earlier stage's input hashes were the same. The 1.0625 GHz configuration gave SIGNOFF PASS (28 passed). The 1.125 GHz configuration failed ``power``, and with it ``ir`` and ``goals``, because the bench ran the workload's clock at 941 ps::

    fail period/clk: the workload test=workload runs clk at 0.941 ns, and the mode func signs it off at 0.888 ns

Commit c72752f passes the bench ``+period_ns=0.888`` in that configuration's workload, and the configuration was run again on the same build: all checks but ``record`` passed (28), with 51.64 mW of power and +11.7 ps of setup at SS. ``record`` failed because that run was started without ``--record``, so the power figure that the failed run could not measure was missing from ``runs/signoff.csv``. The project's scripts passed on the layout (scan flush, four-state check, targets at 941 and at 888 ps, views read-back).

These figures are those of release 2.0, since run r19 rebuilt the same layout from a fresh clone (see its record).

Not run in r18: ``--release``, which run r19 runs.
