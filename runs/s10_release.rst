s10 and s11: release 1.0
========================

Release 1.0 is commit ``669ba34``. Both runs below were made on it.

s10: make signoff from a clean checkout
---------------------------------------

``make signoff`` ran in a fresh clone of ``669ba34`` with an empty build
folder. It synthesized the frozen RTL, built every stage to the 870 MHz GDS,
ran the ECO rounds of the 900 MHz revision (one round, 7 buffers, sign-off
slack +25.4 ps), ran the whole sign-off and the own checks on each revision,
and compared the workload's cycle count on the RTL and both final netlists,
in 46 minutes at 8 threads.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dab_engine-870: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS: own checks on 12_final
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dab_engine-900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS: own checks on 13_eco
   PASS: 34925 workload cycles in 4 runs (rtl_870, rtl_900, 12_final, 13_eco)

Both record checks found the figures within 2% of ``runs/signoff.csv``, and
the rebuilt DEFs of both revisions are byte-identical to those of ``s08``
and ``s09``. The lock check does not apply in a clone that has no lock
folder beside it. The verdict lines and the own checks' output are in
``reports/signoff/s10.txt``.

s11: release runs
-----------------

``signoff run --release`` ran on both revisions in the project's checkout,
whose layouts are the ones that ``s10`` rebuilt. The lock check compares the
project's copy of the specification's limits with the locked file there.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS dab_engine-870: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 300 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dab_engine-900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first release run of the 900 MHz revision was started beside the
clean-checkout run of ``s10`` and was killed by the kernel for lack of
memory 11 minutes in, after 19 checks had passed. It was run again alone.

.. list-table:: Targets at release 1.0
   :header-rows: 1

   * - Item
     - Target
     - 870 MHz
     - 900 MHz
   * - Setup slack, SS
     - >= 0
     - +49.2 ps
     - +25.4 ps
   * - Hold slack, FF
     - >= 0
     - +15.3 ps
     - +15.3 ps
   * - ECO share of the 870 MHz instances
     - at most 4%
     - --
     - 0.008% (7 cells added)
   * - Die area
     - 46,850 to 46,900 um2
     - 46,873.6 um2
     - 46,873.6 um2
   * - Placed cells
     - corrected plan about 86,200 (estimate 52,000, ceiling 104,000)
     - 86,228
     - 86,235
   * - Sustained sample rate
     - at least 97%
     - 99.67%
     - 99.67%
   * - Static IR drop
     - at most 2%
     - 1.28%
     - 1.32%
   * - Power (estimate)
     - --
     - 112.0 mW
     - 114.0 mW
   * - SLVT share
     - at most 25%
     - 2.4%
     - 2.4%
   * - Mutants, all and control
     - 85%, 70%
     - 90%, 90%
     - 90%, 90%
   * - Coverage, lines and branches
     - 90%
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Workload cycles at gate level
     - equal to the RTL's
     - 34,925
     - 34,925

Open at release: the sign-off runs' own limits, as ``s08`` lists them (DRC
on 99 of 492 windows, the SRAMs as black boxes in DRC and LVS and with
typical views only, LVS tracing metal only, 4 points of the ``rtl`` check on
random cycles), the mutant survivors of ``m01``, and the typical and fast
port slack of the hand-off SDC (``h01``).
