s08 and s09: both revisions after the ECO rounds
=================================================

The whole sign-off ran on the 900 MHz layout of the new ECO rounds (``e02``,
``build/flow/13_eco``) at commit ``7ab00e9`` with ``--record``, and on the
870 MHz layout (``p05``, ``build/flow/12_final``) at commit ``e7c458b``,
which has the same design, bench, constraints and flow. Both passed, in 13
and 14 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 299 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dab_engine-900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dab_engine-870: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check now includes the die-area goal of the specification's limits
(46,850 to 46,900 um2), which both layouts meet with 46,873.6 um2. The
frozen check of the 900 MHz revision keeps logic, placement, pins, pin
order, outline, ports and clock tree against the 870 MHz DEF, and found 7
cells added, none removed, resized or moved, and 167 nets rerouted. The
goal ``eco_share_pct`` computed 0.008% against its bar of 4%. The 870 MHz
figures repeat ``s04`` within the record check's 2%; the 900 MHz ones moved
with the new ECO and were recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz, ``s09``
     - 900 MHz, ``s05``
     - 900 MHz, ``s08``
   * - Setup slack, SS
     - +49.2 ps
     - +25.4 ps
     - +25.4 ps
   * - Hold slack, FF
     - +15.3 ps
     - +17.1 ps
     - +15.3 ps
   * - Placed cells
     - 86,228
     - 87,502
     - 86,235
   * - Cell area
     - 13,163.2 um2
     - 13,256.9 um2
     - 13,163.8 um2
   * - Power (estimate)
     - 112.0 mW
     - 114.1 mW
     - 114.0 mW
   * - Static drop
     - 1.28%
     - 1.32%
     - 1.32%
   * - Mutants, all and control
     - 90%, 90%
     - 86.7%, 90%
     - 90%, 90%

Notes that both runs printed, each a limit of what was checked, are those of
``s02``: DRC on 99 of 492 windows with 37,257 markers in 15 rules that stock
blocks break too, the SRAMs as black boxes in DRC and LVS and with typical
views only (so timing through them, power and drop are estimates), LVS
tracing metal only, 4 of 53,648 points of the ``rtl`` check resting on random
cycles, glitch power left out, and one set of RC rules for every corner. The
mutant survivors are 8, 10, 20 and 100 in the draws, and 108, which the
project's reset simulation catches (``m01``).
