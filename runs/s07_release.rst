s07: release runs of both revisions
===================================

Each revision's configuration was run with ``--release``, which applies the
release bars and lets no item stay open, on the layouts of ``p03`` and
``p04`` in the project's checkout:

.. code-block:: text

   SIGNOFF PASS dab_engine-870: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dab_engine-900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compared their figures with ``runs/signoff.csv`` (record passed), and
the lock check passed on both. No project fault (``[[fault]]``) is listed,
so the faults check did not apply.
