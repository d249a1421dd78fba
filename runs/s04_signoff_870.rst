s04: whole sign-off at 870 MHz, passed
======================================

``signoff run signoff/dab_engine.toml`` ran again on the routed GDS of
``p03`` once the stale pending row was removed and the configuration was
split into the two revisions' files and a shared one. It compared the run's
figures with those that ``s02`` recorded, and every check passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dab_engine-870: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``s02``, and the notes on what was estimated or
left out are the same. The own checks (``make own-checks STAGE=12_final``)
passed on the same layout: 16 of 16 chains shift, 8 of 8 control outputs are
known after reset, SLVT is 2.4% of cells, the floorplan and scan targets
hold, and the clock trees are within their budgets.

Further DRC draws
-----------------

The DRC check runs the deck on 99 of the die's 492 windows. Three more draws
on the same GDS (``signoff run signoff/dab_engine.toml --only drc --seed N``
for N = 2, 3 and 4) each passed on 99 windows, with 35,674, 35,850 and
38,177 markers in the rules that stock blocks also break. The window files
do not show their place on the die, so how far the four draws overlap was not
determined, and the whole die has not been checked.
