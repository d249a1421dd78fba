k07: sign-off of the 1 GHz grade with the corrected read_clear run
==================================================================

``signoff run signoff/dab_engine_1000.toml --record`` in the project's
checkout, with the corrected patches of run ``k06`` (commit ``92f43d8``)
and nothing in ``signoff/pending``, on the grade's layout
(``build/flow_1000/15_spare``). This machine's build folder was empty at
the start of the session, so every layout was built again from committed
files (``make final eco feco spare meco grade``, 24.5 minutes at ``-j2``);
after the patches changed, the same command ran no stage, since the patched
RTL is unchanged. The run took 1,023 s; its output is
``reports/signoff/k07.txt``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  mutants      2 of 2 items passed, 375 s
   PASS  gatesim      24 of 24 items passed, 650 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dab_engine-1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are those of ``k03`` (``runs/signoff.csv`` came out
byte-identical): +42.2 ps setup at SS, +14.3 ps hold at FF, 121.93 mW,
1.76% static drop, 73,482 synthesized cells, 46,874 um2, 34,925 workload
cycles, sample rate 99.67% (99.65% for one-sample queries).

What ``k03`` left open is measured at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 ns (this run)
     - 900m configuration, 1.1494 ns (the same RTL, corrected bench, ``make
       meco-bench`` in run ``k06``)
   * - ``bench``, ``run/test=read_clear``
     - pass (31 ``SAMPLES`` clears with an event, 4 and 3 drain releases)
     - pass (32; 4 and 3)
   * - Coverage
     - 99.8% lines (1,301 of 1,303), 99.8% branches (548 of 549)
     - 99.7% lines, 99.6% branches
   * - Mutants
     - 93.3% (28 of 30), control 90% (18 of 20); survivors 8, 10, 100, 108
     - 93.3%, 90%; survivors 8, 10, 100, 108
   * - Gate-level read_clear on the synthesized netlist
     - pass from four start states (seed1, seed2, seed3, ones), 6 to 8 s each
     - --
   * - Gate-level read_clear on the routed netlist
     - pass from the same four, 21 to 73 s each (four runs side by side)
     - --

The gate-level times are the spans between each run's command file and its
log in ``build/signoff/dab_engine-1000/gatesim``; no run came near a
time-out of the command, and the gatesim check took 650 s for all 24
items. Every gate-level read_clear log reads 108 reads of ``SAMPLES``, 31
with an event, and seven drain releases, the RTL's counts.

``signoff run signoff/dab_engine_1000.toml --release`` on the same layout
then passed in 1,313 s (``reports/signoff/k07_release.txt``), with the
record check comparing the run's figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dab_engine-1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is pending for revision 1000: ``signoff/pending`` is empty, as it
was before release 1.3.
