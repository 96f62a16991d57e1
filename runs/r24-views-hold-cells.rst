Run r24: timing views and hold cells, on run r23's databases
=============================================================

r24 was a set of sessions on the databases that run r23 left on this machine, to find the causes of its two misses (the views read-back and utilization) before a new full run. Nothing of it was signed off. Its findings went into commits 23abbf0 and 7e4b5b6, which run r25 built from a fresh clone.

Views. At SS the flat timing of ``gate_active[0]`` and the top that reads the slow model split as follows at 941 ps (``report_checks -format full_clock_expanded`` in both sessions)::

    flat   498.23 arrival   577.68 required   79.45 slack
    model  499.95 arrival   581.67 required   81.72 slack

The clock port's driving cell adds 15.72 ps in the top and 11.7 to 11.9 ps at the registers in the flat timing, and in both it cancels between launch and capture to within 0.21 ps. What is left is the clock-to-output arc, 484.23 ps in the model at the top's 6.82 fF against 486.29 ps in the block. The arc of a session without a board load (473.04 ps) equals the model's table at the pin's own 1.82 fF, so the table is right at no load and wrong in its slope. ``write_timing_model`` takes the slope from the output buffer's Liberty table at a lumped load. The buffer ``output7004`` stands 16 um from its pin (at 6.7, 77.0 um for a pin at 0, 67.0 um), and the 5 fF at the far end of that wire adds 3.24 ps of wire delay in the block, which a lumped load cannot give. The other output rows read 1.3 to 1.4 ps optimistic at SS in run r23, and 0.26 ps or less once measured, so they carried the same error at a smaller size.

A session that sets the load and reads the SPEF again measures the block at any load (``set_load`` alone either kept the wire reduced for the first load or dropped the wire, in this version of the timer)::

    load 0     fall 473.039   load 2.88   fall 481.034
    load 1.44  fall 477.392   load 5      fall 486.286

Commit 23abbf0 writes the clock-to-output tables from such measurements, late and early, at seven loads, and takes the early model from the same measurements rather than from a second model shifted by the spread of the paths. On run r23's final database ``make check-views`` then passed at both grades and all three corners (``runs/r24/views_check_r23_measured.txt``)::

    slow     gate  output  setup       79.45      79.76     0.31     2.00  gate_active[0]   pass    (941 ps)
    slow     gate  output  setup       60.45      60.76     0.31     2.00  gate_active[0]   pass    (888 ps)

Every output row is now within 0.31 ps and every row within 1.31 ps (the gate input's setup at SS, which this change does not touch).

Hold cells. Of run r23's 689 hold buffers at the clock tree, all ``BUFx2``, 386 padded the 97 gate inputs. The platform's dont-use list bars every xp cell, and with it the delay cells ``HB1xp67`` to ``HB4xp67``. At SS an ``HB4xp67`` gives about 67 ps in 1.4 times a ``BUFx2``'s width, against 24 ps. A first trial of the clock-tree stage on run r23's placed database, with the delay cells free during hold repair only, used 363 ``HB4xp67`` and one cell for each gate input (``runs/r24/hold_classes.txt``). Global route then met hold at FF only to +2.5 ps, because at 50 endpoints a delay cell would have cost setup (``RSZ-0064``). Commit 7e4b5b6 therefore finishes hold repair with a second pass on the usual buffers. The second trial, at 8 threads like the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24, second trial
   * - hold cells at the clock tree
     - 689 ``BUFx2``
     - 363 ``HB4xp67``
   * - cell area after the clock tree
     - 10,127.1 um2
     - 10,113.9 um2
   * - setup at SS (888 ps) before and after repair at global route
     - -36.2, -6.7 ps
     - -31.7, -4.4 ps
   * - hold cells at global route
     - 79 ``BUFx2``
     - 33 ``HB4xp67``, 50 ``BUFx2``
   * - hold at FF after repair at global route
     - +10.1 ps
     - +10.0 ps
   * - cell area at global route
     - 10,199.6 um2
     - 10,188.2 um2

Detailed routing adds no cell and the ECO stage only swaps Vt, so the 11.4 um2 carries to the final layout, about 0.05 points of utilization under run r23's 54.02%. The trial was not routed. Run r25 rebuilt its clock-tree and global-route databases byte for byte and routed them.

Not tried: a smaller hold margin than 10 ps, and passes with ``HB3xp67`` to ``HB1xp67`` before the buffers.
