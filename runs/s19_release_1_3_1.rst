s19: release 1.3.1
==================

``make signoff`` ran in a fresh clone of commit ``c9bb113`` with an empty
build folder, beside the project's checkout, where the six hand-off folders
were being built (run ``k09``) and continuous integration ran in another
fresh clone during its first 18 minutes. It built every stage of the five
released revisions and of revision 1000, then ran the 900f bench, the
patch check and the read_clear counts at three periods, the sign-off
command and the own checks on all six revisions, the equivalence proofs of
the 900f, 900m and 1000 netlists and the cycle comparison, and exited 0
after 140 minutes (8,377 s). In the same clone afterwards, ``make
grade-drop-map`` (12 s) drew the same ``doc/drop_map_1000.png``, byte for
byte, as run ``k08``, and ``make own-checks-bad`` exited 0 in 426 s: each
own check failed on its bad input, as it must. Output:
``reports/signoff/s19.txt``.

.. code-block:: text

   SIGNOFF PASS dab_engine-870: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900f: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900m: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PATCH CHECK PASS
   READ_CLEAR COUNTS PASS    (31, 34, 32 SAMPLES clears with an event at 1.0, 1.1111, 1.1494 ns on both copies)
   PASS: own checks on 12_final, 13_eco, 14_feco, 15_spare, 16_meco, and the grade's 15_spare
   Verdict: EQUIVALENT (exit 0)           (900f, 900m and 1000 netlists against their RTL)
   PASS: 34925 workload cycles in 11 runs (rtl_870, rtl_900, rtl_900f, rtl_900m, rtl_1000, 12_final, 13_eco,
         14_feco, 15_spare, 16_meco, 1000)
   make signoff exit 0 8377 s

The first line of the output, ``SIGNOFF PARTIAL dab_engine-900f``, is the
900f bench step, as in runs ``s16`` and ``s18``. The lock and record checks
passed on all six: every figure of every revision equals its row in
``runs/signoff.csv`` to the printed digits, so the five released revisions
repeat release 1.3's figures and revision 1000 repeats ``k03`` and ``k07``.
The 900f, 900s and 900m configurations ran the corrected bench (the 900s
revision's RTL and bench are the 900f copy's) and kept SIGNOFF PASS.
Revision 1000 has SIGNOFF PASS with nothing pending, its bench, gate-level,
coverage and mutant checks measured at 1.0 ns.

.. list-table:: Figures of run ``s19``
   :header-rows: 1

   * - Figure
     - 870 MHz
     - 900 MHz
     - 900f
     - 900s
     - 900m
     - 1000
   * - Setup slack, SS
     - +49.2 ps
     - +25.4 ps
     - +25.4 ps
     - +25.4 ps
     - +25.4 ps
     - +42.2 ps
   * - Hold slack, FF
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
     - +14.3 ps
   * - Power (estimate)
     - 112.0 mW
     - 114.0 mW
     - 114.0 mW
     - 114.0 mW
     - 114.0 mW
     - 121.9 mW
   * - Static drop
     - 1.275%
     - 1.315%
     - 1.315%
     - 1.316%
     - 1.316%
     - 1.76%
   * - ``eco_share_pct`` (bar 4%)
     - --
     - 0.008
     - 0.474
     - 1.970
     - 0.007
     - --
   * - Placed cells
     - 86,228
     - 86,235
     - 86,621
     - 87,911
     - 87,911
     - 87,751

Continuous integration (``.ci/run`` in a fresh clone of ``c9bb113`` with
HOME unset, during this run's first 18 minutes and ``make handoff`` in the
checkout) passed in 1,061 s; its steps, each with its time:

.. code-block:: text

   ci: lock passed in 0 s
   ci: bench passed in 387 s
   ci: meco-bench passed in 369 s
   ci: grade-bench passed in 31 s
   ci: ci-flow passed in 25 s
   ci: equiv passed in 15 s
   ci: early passed in 230 s
   ci: floorplan-check passed in 4 s
   ci exit 0 1061 s

The commits after ``c9bb113`` add records, documents and the drop what-if
(``make grade-drop-whatif``, which neither ``make signoff`` nor CI runs).
