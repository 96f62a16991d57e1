Run r17: the RTL for 888 ps, to the clock tree
==============================================

r17 is four builds of the RTL of commit 2f591eb (slot counter for each unit, phase plus frequency at L0, one-hot gate channel and L2 row) from synthesis to the clock tree, side by side at 4 or 6 threads. Each changed one thing against r16 or against another r17 build.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Synthesis (um2 with SRAMs)
     - Placement WNS / TNS (ps)
     - Clock tree WNS at SS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - Hold buffers
     - Mean arrival at SS (ps)
   * - r16
     - release 1.2's RTL at 888 ps
     - 12,026.9
     - -184.6 / -12,209
     - -1.4
     - +9.0
     - 10,267.2
     - 1,156
     - 299.3
   * - c
     - RTL of 2f591eb, ABC target 650 ps
     - 11,979.4
     - -196.0 / -10,947
     - +2.8
     - +9.9
     - 10,162.2
     - 934
     - 298.0
   * - d
     - as c, ABC target 700 ps
     - 11,963.1
     - -229.0 / -13,355
     - -12.4
     - +10.1
     - 10,317.0
     - 841
     - 
   * - e
     - as c, with three phase adders of each lane in a module of their own, mapped by ABC for 320 ps, and the gates grouped as in f
     - 12,054.4
     - -124.6 / -5,754
     - -6.6
     - +10.0
     - 10,235.0
     - 868
     - 300.5
   * - f
     - c's placement, register-group gates grouped by up to 8 within 30 um
     - 11,979.4
     - as c
     - -1.0
     - +10.0
     - 10,147.1
     - 742
     - 276.8

The counters removed every group that started at the slot counter. In build c the worst placement path moved to ``l0_advance``: the context file's own counter now drives its read muxes, and ABC, which sees the lane's input at time 0 behind a module boundary, mapped the new L0 adder as a ripple chain. The clock-tree stage's repair closed it (+4.2 ps), and the worst endpoint after the tree was a ``gate_sample`` input (+2.8 ps), then ``l0_advance`` and the L2 Stark products, with 105 ps less cell area than r16. The workload power estimate at the clock tree was 49.67 mW (r16: 50.23 mW, release 1.1: 49.33 mW).

The looser ABC target of build d gave a smaller netlist but a slower one, and repair then needed 155 um2 more than in c. The target stays at 650 ps.

Build e put the L0, L1 and L3 phase adders in a module of their own, mapped for delay first, so that ABC would not turn them into ripple chains. Its placement slack was 70 ps better than c's, but the netlist was 75 um2 larger, and after the tree it had less slack and 88 um2 more cell area than f, against a bound of about 10,197 um2 of cells after routing (54% of the core). The change was not kept.

Build f is c's placement with the clock-tree setting of r16's trials. The hold buffers fell from 934 to 742, the mean arrival moved 21 ps earlier, and the register latency at SS spans 225.4 to 327.4 ps (c: 239.2 to 358.7). The root of the register tree still has 11 delay buffers.

The tree builder also evens out its branches with dummy loads: 311 in build f, 37 um2 of inverters and buffers on the clock nets. A trial of the tree alone on c's placement, with and without them, gave a mean arrival of 273.0 and 270.6 ps and a hold TNS at FF before repair of -2,079 and -2,213 ps, so the flow now builds the tree without them (commit 2abfe19). Repair of the setup paths by power recovery (``repair_timing -recover_power``) on c's clock-tree database saved 6 um2 and cost 30 ps of setup slack, so it was not used.

Not run: routing and sign-off, which run r18 does on commit 2abfe19.
