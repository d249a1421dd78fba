s16 and s17: release 1.2
========================

``make signoff`` ran in a fresh clone of commit ``90a1c44`` with an empty
build folder, on a machine whose build cache was empty, alone but for
continuous integration in another clone during its first 15 minutes. It
built every stage, the two patched copies and the three ECO stages and the
spare stage, then ran the sign-off command and the own checks on each of
the five revisions, the 900f bench, the equivalence proofs of the 900f and
900m netlists and the cycle comparison, and exited 0 after 94 minutes
(5,647 s). Output: ``reports/signoff/s16.txt``.

The excerpt's first line, ``SIGNOFF PARTIAL dab_engine-900f ... 5
passed``, is the first step of ``make signoff``: ``make feco-bench``, the
sign-off command on the 900f configuration with ``--only
lock,design,bench,mutants,coverage``, which runs the patched copy's bench
runs, its coverage and its mutants (the function checks of the 900f copy).
It stood in continuous integration until release 1.2, which moved it into
``make signoff`` to keep CI within its time and gave CI the 900m copy's
bench in its place. Being a run with ``--only``, its verdict is PARTIAL by
design; the step passes on exit 0 with that verdict and no failed check.
The whole 900f sign-off follows later in the same run.

The excerpt's first line, ``SIGNOFF PARTIAL dab_engine-900f ... 5
passed``, is the first step of ``make signoff``: ``make feco-bench``, the
sign-off command on the 900f configuration with ``--only
lock,design,bench,mutants,coverage``, which runs the patched copy's bench
runs, its coverage and its mutants (the function checks of the 900f copy).
It stood in continuous integration until release 1.2, which moved it into
``make signoff`` to keep CI within its time and gave CI the 900m copy's
bench in its place. Being a run with ``--only``, its verdict is PARTIAL by
design; the step passes on exit 0 with that verdict and no failed check.
The whole 900f sign-off follows later in the same run.

.. code-block:: text

   SIGNOFF PASS dab_engine-870: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: own checks on 12_final
   SIGNOFF PASS dab_engine-900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS: own checks on 13_eco
   SIGNOFF PASS dab_engine-900f: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS: own checks on 14_feco
   Verdict: EQUIVALENT (exit 0): ...                       (the 900f netlist against the patched RTL)
   SIGNOFF PASS dab_engine-900s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS: own checks on 15_spare
   SIGNOFF PASS dab_engine-900m: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS: own checks on 16_meco
   Verdict: EQUIVALENT (exit 0): ...                       (the 900m netlist against the twice-patched RTL)
   PASS: 34925 workload cycles in 9 runs (rtl_870, rtl_900, rtl_900f, rtl_900m, 12_final, 13_eco, 14_feco, 15_spare, 16_meco)
   make signoff exit 0 in 5647 s

The clone lay beside the project's checkout, so the lock check compared
the limits with the locked copy and passed on every revision, and the
record check compared each revision's figures with its row in
``runs/signoff.csv`` and passed on all five (20 items for the 870 MHz
revision, which has no ECO share, and 21 for each of the others; the 870
MHz configuration freezes nothing, hence its 29 checks). The spare stage's report repeats ``f02`` (86 clusters, 1,290
cells, reach 19.33 um to a cluster) and the metal-only stage's round table
repeats ``f03`` (one round, 17 spares, 59 connections, nothing added,
resized, moved or removed).

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz
     - 900 MHz
     - 900f
     - 900s
     - 900m
   * - Setup slack, SS
     - +49.2 ps
     - +25.4 ps
     - +25.4 ps
     - +25.4 ps
     - +25.4 ps
   * - Hold slack, FF
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
   * - Power (estimate)
     - 112.0 mW
     - 114.0 mW
     - 114.0 mW
     - 114.0 mW
     - 114.0 mW
   * - Static drop
     - 1.28%
     - 1.32%
     - 1.32%
     - 1.32%
     - 1.32%
   * - Mutants, all and control
     - 90%, 90%
     - 90%, 90%
     - 93.3%, 90%
     - 93.3%, 90%
     - 93.3%, 90%
   * - ``eco_share_pct`` (bar 4%)
     - --
     - 0.008%
     - 0.474%
     - 1.970%
     - 0.007% against 900s
   * - Synthesized cells
     - 72,791
     - 72,791
     - 73,101
     - 73,101
     - 73,104
   * - Workload cycles, RTL and netlist
     - 34,925
     - 34,925
     - 34,925
     - 34,925
     - 34,925

The 870, 900 and 900f figures are release 1.1's (``s13``). The 900s and
900m figures are those of ``s15``. The mutant survivors are 8, 10, 20, 100
and 108 on release 1.0's sources and 8, 10, 100 and 108 on both patched
copies. Each rtl check leaves the same 4 points of the front end's corner
pixels to random cycles; for the 900f and 900m netlists the equivalence
tool proves them with the rest.

``signoff run --release`` then ran on the 900s and 900m revisions in the
same clone (``s17``), where the lock check compares the limits with the
locked copy, one after the other, and passed in 766 s and 835 s with the
record check's 21 figures within their bounds on each. Output:
``reports/signoff/s17_900s.txt`` and ``reports/signoff/s17_900m.txt``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dab_engine-900s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dab_engine-900m: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures are those of ``s16``: +25.4 ps of setup at SS and +15.3 ps
of hold at FF on both, 114.005 mW and 114.007 mW, and a static drop of
1.32% on both.

In the same clone, after ``s17``, the checks that ``make signoff`` does
not run were repeated at the release commit. A first try started three
``make`` calls at once in the one build folder: two of them stopped at
once, in 0 s, because another call was rewriting the same stage's input
checksum file (``inputs.sha256.new``), and the third, ``make
meco-bench-bad``, passed in 4 s. The stage checksums are not safe against
two ``make`` calls in one build folder (one call with ``-j`` is). The
checks were then run one call after the other, each exiting 0: ``make -j5 handoff`` (668 s; five folders, the 900m manifest
with 22 files, "commit 90a1c4440b1e, tree clean"), ``make handoff-check``
(18 s, every view of the five folders reads back), ``make
handoff-check-bad`` (52 s) and ``make own-checks-bad`` (192 s), in which
every own check fails on its bad input, ``spare-checks-bad``,
``spare-bad`` (a register 28.01 um from the nearest cluster on an 80 um
grid), ``meco-bench-bad`` (six runs of the three wrong patches, each
stopped by its error) and ``meco-equiv-bad`` (NOT-EQUIVALENT) among them.

Continuous integration (``.ci/run`` in a fresh clone of the same commit
with an empty HOME) passed in 905 s: the bench of release 1.0 in 352 s, the
twice-patched copy's in 344 s, the flow checks in 19 s, the equivalence
proof of the stitched netlist in 12 s, the early sign-off run in 175 s and
the floorplan check in 3 s.
