s18: release 1.3
================

``make signoff`` ran in a fresh clone of commit ``f3b646d`` with an empty
build folder, beside the project's checkout, with continuous integration
in another clone during its first 18 minutes and the grade's hand-off
(run ``k04``) and its ``--release`` run (``k05``) in the project's
checkout during its first 10. It built every stage of the five released
revisions and of revision 1000, then ran the sign-off command and the own
checks on all six, the 900f bench, the equivalence proofs of the 900f,
900m and 1000 netlists and the cycle comparison, and exited 0 after 149
minutes (8,915 s). Output: ``reports/signoff/s18.txt``.

.. code-block:: text

   SIGNOFF PASS dab_engine-870: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900f: 30 passed; ...
   SIGNOFF PASS dab_engine-900s: 30 passed; ...
   SIGNOFF PASS dab_engine-900m: 30 passed; ...
   SIGNOFF OPEN dab_engine-1000 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; ...
   PASS: own checks on 12_final, 13_eco, 14_feco, 15_spare, 16_meco, and the grade's 15_spare
   Verdict: EQUIVALENT (exit 0)           (900f, 900m and 1000 netlists against their RTL)
   PASS: 34925 workload cycles in 11 runs (rtl_870, rtl_900, rtl_900f, rtl_900m, rtl_1000, 12_final, 13_eco,
         14_feco, 15_spare, 16_meco, 1000)
   make signoff exit 0 in 8915 s

The first line of the excerpt, ``SIGNOFF PARTIAL dab_engine-900f``, is the
900f bench step, as in run ``s16``. The lock check passed on all six, and
the record check on all six against ``runs/signoff.csv`` (the grade's row
from run ``k03``). Revision 1000's verdict is OPEN on the five items of the
locked ``test=read_clear`` run at 1.0 ns, which stand in
``signoff/pending`` (run ``k03``); its other 26 checks passed.

.. list-table:: Figures of run ``s18``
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
     - 1.27%
     - 1.32%
     - 1.32%
     - 1.32%
     - 1.32%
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

The five released revisions repeat release 1.2's run ``s16`` (the 870 MHz
drop reads 1.275%, which ``s16`` gave as 1.28%), and revision 1000 repeats
runs ``k03`` and ``k05``, so the grade rebuilds from committed files in a
fresh clone to the same figures.

In the same clone after the run, ``make own-checks-bad`` (every own check
on its bad input, now with ``cycles-spare-bad``, ``grade-checks-bad``,
``grade-spare-bad`` and ``grade-equiv-bad``) exited 0 in 423 s: each of them failed as it must.

Continuous integration (``.ci/run`` in a fresh clone of ``f3b646d`` with an
empty HOME) passed in 1,073 s. The commits after ``f3b646d`` change
records and documents only.

Not run at this release: ``signoff run --release`` in the clone (it ran in
the project's checkout on the same layout, run ``k05``, and failed on the
open items alone), and the hand-off of the five released revisions with
its read-back (release 1.2's ``s16``); the grade's folder was built and
read back in run ``k04``.
