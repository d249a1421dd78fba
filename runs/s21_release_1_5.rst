s21: release 1.5
================

``make signoff`` ran in a fresh clone of commit ``44a9629`` with an empty
build folder (``/var/cache/dab/rel15b``), beside the project's checkout,
where the own checks' bad inputs and two proof trials of 1000c's bad
netlist ran. It built every stage of the five released revisions, of
revisions 1000 and 1000b and of revision 1000c, then ran the 900f bench,
the patch check and the read_clear counts at three periods, the sign-off
command and the own checks on all eight revisions, the equivalence proofs
of the 900f, 900m, 1000, 1000b and 1000c netlists and the cycle
comparison, and exited 0 after 220 minutes (13,205 s). Output:
``reports/signoff/s21.txt``.

.. code-block:: text

   SIGNOFF PASS dab_engine-870: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900f: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900s: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900m: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-1000b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-1000c: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PATCH CHECK PASS
   READ_CLEAR COUNTS PASS
   PASS: own checks on 12_final, 13_eco, 14_feco, 15_spare, 16_meco, and the 15_spare of 1000, 1000b and 1000c
   Verdict: EQUIVALENT (exit 0)           (900f, 900m, 1000, 1000b and 1000c netlists against their RTL)
   PASS: 34925 workload cycles in 13 runs (rtl_870, rtl_900, rtl_900f, rtl_900m, rtl_1000, 12_final, 13_eco,
         14_feco, 15_spare, 16_meco, 1000, 1000b, 1000c)
   make signoff exit 0 13205 s

The record check passed on all eight: every figure equals its row in
``runs/signoff.csv``, so the seven earlier revisions repeat release 1.4's
figures and revision 1000c repeats run ``q03``. All 60 stage DEFs of the
clone, 1000c's included, and every netlist of the four syntheses
(with 1000c's hints) are byte for byte those of the project's checkout,
and the DRC marker list of 1000c's sign-off equals run ``q03``'s (14 of
1000's 16 unjudged rules). The lock item is not applicable in the clone,
which has no lock beside it, as in continuous integration; ``signoff
lock`` passes in the project's checkout. The first line of the output,
``SIGNOFF PARTIAL dab_engine-900f``, is the 900f bench step.

.. list-table:: Figures of the grade's three revisions in run ``s21``
   :header-rows: 1

   * - Figure
     - 1000
     - 1000b
     - 1000c
   * - Setup slack, SS
     - +42.2 ps
     - +44.3 ps
     - +39.0 ps
   * - Hold slack, FF
     - +14.3 ps
     - +16.5 ps
     - +15.0 ps
   * - Power (estimate)
     - 121.93 mW
     - 121.12 mW
     - 112.41 mW
   * - Logic power (power less macros)
     - 40.93 mW
     - 40.12 mW
     - 31.42 mW
   * - Static drop
     - 1.76%
     - 1.05%
     - 1.05%
   * - Clock skew, port skew (sign-off)
     - 23.0, 9.3 ps
     - 29.0, 11.2 ps
     - 46.7, 20.8 ps

In the same clone, ``make handoff`` then built the eight hand-off
folders at the release commit (102 minutes, beside continuous integration
in the first 18), and every manifest names commit ``44a96295869f`` and a
clean tree. ``make handoff-check
RELEASE_COMMIT=44a96295869f26a37a2c2761350768ee3cc9db1c`` exited 0 in 46 s:
each folder matches its manifest, names the release commit and a clean
tree, and every view reads back (``PASS: every view of build/handoff/1000c
reads back`` and the same for the other seven). ``make handoff-check-bad``
with the same commit exited 0 in 77 s, with the commit check failing on a
dirty tree, the parent commit and a missing or unreadable commit line.

In the project's checkout, ``make own-checks-bad`` exited 0 in 795 s at
``35dab0d``, with ``grade-c-checks-bad`` and the new
``grade-c-swap-cycles-bad``; ``grade-c-equiv-bad`` stays out of it as a
listed miss (run ``q03``). Continuous integration passed in 1,094 s in a
fresh clone of ``51661f0`` with HOME unset, beside the hand-off build, with
no step added for 1000c.

Commits after ``44a9629`` change records, documents and the tools'
notes, and add ``make grade-c-swap-cycles-bad`` to ``make
own-checks-bad`` (the workload at gate level on the proof's bad netlist,
run ``q03``); ``make signoff`` runs neither.
