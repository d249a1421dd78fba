s20: release 1.4
================

``make signoff`` ran in a fresh clone of commit ``ee396a2`` with an empty
build folder, beside the project's checkout, where revision 1000b's
``--release`` run, the seven hand-off folders and the own checks' bad
inputs were being run, and continuous integration ran in another fresh
clone during its first 18 minutes. It built every stage of the five
released revisions, of revision 1000 and of revision 1000b, then ran the
900f bench, the patch check and the read_clear counts at three periods,
the sign-off command and the own checks on all seven revisions, the
equivalence proofs of the 900f, 900m, 1000 and 1000b netlists and the
cycle comparison, and exited 0 after 177 minutes (10,631 s). Output:
``reports/signoff/s20.txt``.

.. code-block:: text

   SIGNOFF PASS dab_engine-870: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900f: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900s: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900m: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-1000b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PATCH CHECK PASS
   READ_CLEAR COUNTS PASS
   PASS: own checks on 12_final, 13_eco, 14_feco, 15_spare, 16_meco, the grade's 15_spare and 1000b's 15_spare
   Verdict: EQUIVALENT (exit 0)           (900f, 900m, 1000 and 1000b netlists against their RTL)
   PASS: 34925 workload cycles in 12 runs (rtl_870, rtl_900, rtl_900f, rtl_900m, rtl_1000, 12_final, 13_eco,
         14_feco, 15_spare, 16_meco, 1000, 1000b)
   make signoff exit 0 10631 s

The record check passed on all seven: every figure equals its row in
``runs/signoff.csv``, so the six earlier revisions repeat release 1.3.1's
figures and revision 1000b repeats run ``n05``. Every stage DEF of the
clone, 1000b's included, is byte for byte the one of the project's
checkout. The lock item is not applicable in the clone, which has no lock
beside it, as in continuous integration; ``signoff lock`` passed in the
project's checkout at the release commit. The first line of the output,
``SIGNOFF PARTIAL dab_engine-900f``, is the 900f bench step.

.. list-table:: Figures of the grade's two revisions in run ``s20``
   :header-rows: 1

   * - Figure
     - 1000
     - 1000b
   * - Setup slack, SS
     - +42.2 ps
     - +44.3 ps
   * - Hold slack, FF
     - +14.3 ps
     - +16.5 ps
   * - Power (estimate)
     - 121.93 mW
     - 121.12 mW
   * - Static drop
     - 1.76%
     - 1.05%
   * - DRC rules with markers, not judged
     - 16
     - 15, all among 1000's (``LIG.SDT.S.8`` has none)

In the project's checkout, ``make own-checks-bad`` exited 0 in 780 s with
1000b's bad inputs added (``grade-b-checks-bad``, ``grade-b-equiv-bad``,
``grade-grid-straps-bad``). Continuous integration passed in 1,066 s in a
fresh clone of ``ee396a2`` with HOME unset, with no step for 1000b.

Commits after ``ee396a2`` change records, documents and the hand-off's
file list only (the 1000b folder gains its scan order), none of which
``make signoff`` reads.
