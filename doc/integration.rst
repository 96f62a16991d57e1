Integration notes
=================

Yaqui-DDS is delivered as one flat hard macro with a single clock. These notes give what the controller's top level needs in order to place, connect, time and power it. The port behaviour is in the interface description and the timing of the internal pipeline in the specification.

Placement and pins
------------------

The macro is a 2:1 rectangle with its long edges north and south: a die of 228.96 by 114.48 um around a core of 220.32 by 110.16 um. Pins lie on M5 on the north and south edges and on M4 on the east and west edges. The table below gives every signal pin of run r08 by edge, with the span of each bus along its edge, measured from the die's south-west corner.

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

.. include:: pins.rst

Timing at the boundary
----------------------

Every port budget counts from the mean clock arrival at the block's registers. The top level owns the rest of each period. To balance its own tree with the block's, the top level should take that mean arrival as the insertion delay behind the ``clk`` pin. In run r08 the mean arrival, from the ``clk`` pin to the register clock pins, was 250.0 ps at SS, 186.8 ps at TT and 150.5 ps at FF, and the port registers lay within 20.9, 18.9 and 17.5 ps of it.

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

The context file, the largest register group, holds 7,567 cells and 1,166.0 um2 of cell area in run r08, and its worst read-port slack is +543.2 ps at SS (extracted), so the file does not limit the clock.

Use
---

The envelope SRAMs are not reset and hold unknown data after power-up, so the sequencer must write every envelope point that a pulse will play (``ENV_POINT``) before the first pulse. A reset keeps the SRAM contents and clears every tone, so after a reset the tones must be configured again. The gate-pulse generator should hold the gate voltage that a driven qubit sees while the tone's ``gate_active`` flag is high, because the flag covers every output sample that the tone's drive reaches, filter tail included.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid has M1 and M2 rails, narrow M7 risers, and a mesh of M8 straps (2.0 um at a 6.48 um pitch for each net, east to west) and M9 straps (2.0 um at a 6.48 um pitch for each net, north to south). The M9 straps are the block's supply pins, and the M8 straps end at the east and west die edges. The controller's grid must join the block where these straps meet the die edge: the 136 M9 ends on the north and south edges and the 68 M8 ends on the east and west edges, whose coordinates are the power sources in ``signoff/yaqui_dds.toml``. The static drop limit of 2.5% per rail is judged inside the block from those points, so any drop in the controller's grid up to them comes on top. The analysis counts each SRAM at about 4.8 mW (the specification's 1.8 mW plus the macro's own clock energy). In run r08 the block drew 55.8 mW at TT on the sustained workload, and the drop was 1.87% on VDD and 1.27% on VSS. Both figures are estimates, because the SRAM has a typical model only.

Hand-off views
--------------

``make views`` writes them under ``build/flow/views`` from the final layout: the GDS, an abstract LEF (``write_abstract_lef``, occupied layers bloated), the gate-level netlist, the SPEF of one extraction, the constraints as the tool reads them (``write_sdc`` of ``func``), and a Liberty timing model for each of the slow, typical and fast corners. Each model is written in an OpenROAD session that has loaded that corner alone, because with several corners loaded a fast model takes the slow corner's delays. The models are written with the ``func`` constraints, driving cells on the inputs included. Whether the tool counts those cells into the models' arcs was not checked, so a top level should compare a model with the block's own timing reports before relying on it. The views of run r08 come from a design that passed sign-off, but they have not yet been read back as a top level would use them, so they are not released.