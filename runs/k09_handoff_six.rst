k09: the six hand-off folders read back
=======================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` in
the project's checkout, on the layouts rebuilt from committed files in this
session (``k07``) with the scripts of commit ``c9bb113`` (the manifests
say "tree dirty": records and documents were being written beside them).
Release 1.3 had rebuilt and read back only the 900m and 1000 folders
(``k04``).

``make handoff`` built all six folders in 5,184 s, beside the release run
and continuous integration. ``make handoff-check`` exited 0 in 34 s:

.. code-block:: text

   PASS: every view of build/handoff/870 reads back
   PASS: every view of build/handoff/900 reads back
   PASS: every view of build/handoff/900f reads back
   PASS: every view of build/handoff/900s reads back
   PASS: every view of build/handoff/900m reads back
   PASS: build/handoff/1000/dab_engine.gds: top cell dab_engine, 404.676 x 115.830 um, 271 cells, 1144273 instances, 40 layers
   PASS: build/handoff/1000/dab_engine.lef matches build/flow_1000/15_spare/dab_engine.def: outline 404.676 x 115.830 um, 652 pins, 671 pin shapes
   PASS: every view of build/handoff/1000 reads back

Each folder matched its manifest, its GDS read with the same outline, and
its LEF abstract matched its layout's 652 pins and 671 pin shapes.
``make handoff-check-bad`` exited 0 in 66 s: a moved pin in the abstract, a
cut GDS and an SDC without the ``n_sgr_valid`` constraints each failed the
read-back or the SDC comparison, as they must.
