Integration notes
=================

Yaqui-DDS is delivered as one flat hard macro with a single clock. These notes give what the controller's top level needs in order to place, connect, time and power it. The port behaviour is in the interface description and the timing of the internal pipeline in the specification.

Placement and pins
------------------

The macro is a 2:1 rectangle with its long edges north and south. Its size follows the netlist: run r03 gave a core of 220.32 by 110.16 um inside a die of 228.96 by 114.48 um. Pins lie on M4 (north and south edges) and M5 (east and west edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour at the top level
   * - north, centre half
     - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - sequencer
   * - west
     - ``gate_sample``, ``gate_valid``, ``gate_active``, ``gate_frame``
     - gate-pulse generator and gate DACs
   * - east
     - ``dac_data``, ``dac_valid``
     - I/Q upconverter interface
   * - south
     - ``clk`` (at the middle of the edge), ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - clock and test controller

Timing at the boundary
----------------------

Every port budget counts from the mean clock arrival at the block's registers. The top level owns the rest of each period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, in ``func``
     - Driver and load assumed
   * - ``cmd_*``
     - 423 ps in and out
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - ``gate_*``
     - 612 ps in and out
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - ``dac_*``
     - 376 ps out
     - 5 fF
   * - ``scan_*``, ``test_mode``
     - 50% of the period in ``func``, 40% in ``shift`` (10 ns)
     - ``BUFx4_ASAP7_75t_L``, 5 fF

``rst_n`` is asynchronous. It may fall at any time and must stay low for at least 8 rising edges of ``clk``; the block releases it internally on a clock edge. ``scan_en`` and ``test_mode`` must be held at 0 in mission mode.

Use
---

The envelope SRAMs are not reset and hold unknown data after power-up, so the sequencer must write every envelope point that a pulse will play (``ENV_POINT``) before the first pulse. A reset keeps the SRAM contents and clears every tone, so after a reset the tones must be configured again. The gate-pulse generator should hold the gate voltage that a driven qubit sees while the tone's ``gate_active`` flag is high, because the flag covers every output sample that the tone's drive reaches, filter tail included.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid has M1 and M2 rails, narrow M7 risers, and a mesh of M8 straps (2.0 um at a 6.48 um pitch for each net, east to west) and M9 straps (4.32 um at a 10.8 um pitch for each net, north to south). The M9 straps are the block's supply pins, and the M8 straps end at the east and west die edges. The controller's grid must join the block where these straps meet the die edge: the 82 M9 ends on the north and south edges and the 68 M8 ends on the east and west edges, whose coordinates are the power sources in ``signoff/yaqui_dds.toml``. The static drop limit of 2.5% per rail is judged inside the block from those points, so any drop in the controller's grid up to them comes on top. The analysis counts each SRAM at about 4.8 mW (the specification's 1.8 mW plus the macro's own clock energy). The drop has not been measured yet.

Hand-off views
--------------

GDS, LEF, the gate-level netlist, SPEF and Liberty models at SS, TT and FF are produced by the flow's final stages, which have not been run yet. Until then no view is released.
