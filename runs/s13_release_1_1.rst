s13 and s14: release 1.1
========================

``make signoff`` ran in a fresh clone of commit ``bbc7f57`` with an empty
build folder, alone on the machine but for continuous integration in
another clone during its first 16 minutes. It built every stage, the
patched copy and both ECOs, then ran the sign-off command and the own
checks on each revision, the equivalence proof of the 900f netlist and the
cycle comparison, and exited 0 after 60 minutes (3,619 s).

.. code-block:: text

   SIGNOFF PASS dab_engine-870: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS: own checks on 12_final
   SIGNOFF PASS dab_engine-900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS: own checks on 13_eco
   SIGNOFF PASS dab_engine-900f: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS: own checks on 14_feco
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS: 34925 workload cycles in 6 runs (rtl_870, rtl_900, rtl_900f, 12_final, 13_eco, 14_feco)
   make signoff exit 0 in 3619 s

The lock check has nothing to compare in a clone outside the project's
folder, as in ``s10``. The DEFs of ``12_final``, ``13_eco`` and ``14_feco``
that the clone built are byte-identical to those of the project's
checkout, on which ``s10``, ``s11`` and ``s12`` ran, and the 13_eco and
14_feco round logs are the same (one round each). The 870 and 900 MHz
figures repeat release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz
     - 900 MHz
     - 900f
   * - Setup slack, SS
     - +49.2 ps
     - +25.4 ps
     - +25.4 ps
   * - Hold slack, FF
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
   * - Power (estimate)
     - 112.0 mW
     - 114.0 mW
     - 114.0 mW
   * - Static drop
     - 1.28%
     - 1.32%
     - 1.32%
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.7%, 99.6%
   * - Mutants, all and control
     - 90%, 90%
     - 90%, 90%
     - 93.3%, 90%
   * - Share of the 870 MHz instances changed
     - --
     - 0.008%
     - 0.474%
   * - Workload cycles, RTL and netlist
     - 34,925
     - 34,925
     - 34,925

The mutant survivors of release 1.0's sources are 8, 10, 20, 100 and 108,
and of the patched copy 8, 10, 100 and 108: the drain case added after
``s12`` catches 15. Each rtl check leaves the same 4 points of the front
end's corner pixels to random cycles; for the 900f netlist the
equivalence tool proves them with the rest.

``signoff run --release`` then ran on the 900f revision in the project's
checkout at the same commit (``s14``), where the lock check compares the
limits with the locked copy, and passed in 15 minutes with the record
check's 21 figures within their bounds:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dab_engine-900f: 30 passed; not applicable: antenna, rebuilt, levels, faults

Continuous integration (``.ci/run`` in a fresh clone with an empty HOME)
passed in 945 s: the bench of release 1.0 in 355 s, the patched copy's in
349 s, the flow checks in 26 s, the equivalence proof of the stitched
netlist in 14 s, the early sign-off run in 196 s and the floorplan check in
5 s.
