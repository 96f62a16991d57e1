Run r09: the views inside the sign-off run
==========================================

r09 is one uninterrupted ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of commit 464bd4c, next to the locked limits and with an empty ``build/``, on 8 threads. It is the first whole run that writes the hand-off views and reads them back (``make check-views``) as a step of ``scripts/signoff.sh``. Every stage from synthesis to GDS had the same scripts as r08. It took 88 minutes: synthesis 1, floorplan under 1, global placement 7, placement 1, clock tree 4, global route 3.5, detailed route 39, ECO, final and GDS 2.5, views 15.5, and ``scripts/signoff.sh`` 13.5 (the sign-off run 10 of them, the views check 2).

.. code-block:: text

   PASS signoff (595 s)
   PASS scanflush (62 s)
   PASS xcheck (0 s)
   PASS targets (39 s)
   PASS views (114 s)
   5 passed, 0 failed
   signoff: SIGNOFF PASS yaqui_dds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``runs/signoff.csv`` that r09 wrote was identical to the one committed from r08. Its ``routed.odb``, ``final.odb`` and ``final.v`` were byte-identical to r08's, and its GDS differed in 1,218 bytes, all inside the date fields of the library and cell records (a record walk of both files). The whole flow therefore repeated r08 on a later day at the same thread count. ``signoff run signoff/yaqui_dds.toml --release -j 6`` on r09's build, at the same commit, passed with ``lock`` and ``record`` judged (29 passed). The views check gave the same table as on r08's layout, within 1.62 ps at every interface and corner (``runs/r09/views_check.txt``). Step lines and the release verdict are in ``runs/r09/summary.txt``.

r09 was started as the fallback for release 1.0 while the late-leaf change of the clock tree (run r10) was tried. The DRC draws with other seeds were not repeated on r09, whose layout is r08's.
