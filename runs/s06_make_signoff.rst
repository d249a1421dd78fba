s06: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit ``a6fe132`` with an empty
build folder. It synthesized the frozen RTL, built every stage to the
870 MHz GDS and the 900 MHz ECO layout, ran the whole sign-off on each
revision and the own checks on each layout, in 31 minutes at 8 threads:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dab_engine-870: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS: own checks on 12_final
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dab_engine-900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS: own checks on 13_eco

Both record checks compared the rebuilt figures with ``runs/signoff.csv``
and found them within 2%, so the flow repeats the layouts of ``p03`` and
``p04``. The lock check does not apply in a clone that has no lock folder
beside it; in the project's own checkout it passed in ``s04`` and ``s05``.
