s05: whole sign-off at 900 MHz, passed
======================================

``signoff run signoff/dab_engine_900.toml --record`` ran on the ECO layout of
``p04`` with the workload at the revision's own period, the fix that ``s03``
called for. Every check passed, and the run wrote the revision's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 229 s
   PASS  frozen       5 of 5 items passed, 253 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dab_engine-900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check does not apply to the run that writes the record, so it was
not compared here.

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz (``s04``)
     - 900 MHz
   * - Setup slack, SS
     - +49.2 ps
     - +25.4 ps
   * - Hold slack, FF
     - +15.3 ps
     - +17.1 ps
   * - Placed cells, cell area
     - 86,228, 13,163 um2
     - 87,502, 13,257 um2
   * - Power (workload, TT), an estimate
     - 112.0 mW
     - 114.1 mW
   * - Static IR drop
     - 1.28% (8.9 mV)
     - 1.32% (9.2 mV)

The frozen check found 1,274 cells added, none removed, resized or moved, and
2,647 nets rerouted, with logic, placement, pins, pin order and outline
unchanged from the 870 MHz layout. The own checks (``make own-checks
STAGE=13_eco``) passed on the ECO layout. The notes on what was estimated or
left out are those of ``s02``.
