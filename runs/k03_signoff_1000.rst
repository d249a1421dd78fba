k03 and k05: sign-off of the 1 GHz grade
========================================

``signoff run signoff/dab_engine_1000.toml --record`` on the grade's layout
(``build/flow_1000/15_spare``, second build of run ``k01``) in the
project's checkout, 14 minutes, and ``--release`` on the same layout (run
``k05``), 18 minutes. Outputs: ``reports/signoff/k03.txt`` and
``reports/signoff/k05_release.txt``.

.. code-block:: text

   SIGNOFF OPEN dab_engine-1000 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
       not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dab_engine-1000 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
       not applicable: antenna, rebuilt, levels, faults                          (--release, k05)

Every layout, timing, power, drop, frozen, equivalence and RTL check
passed at 1.0 ns with the specification's limits, and the record check
passed in ``k05`` against the figures that ``k03`` wrote. What is open is
one bench run. The locked bench's ``test=read_clear`` (the run that the
900f patch adds, kept by the twice-patched copy) fails at 1.0 ns on the
RTL itself, before any netlist:

.. code-block:: text

   ERROR read_clear: too few read-and-clears met an event: 48 LOAD_ERRORS, 12 QUERY_ERRORS on every
   edge, 18 SAMPLES

The run asks that at least 20 of its read-and-clears of ``COUNTER_RC[0]``
(samples) meet a sample event during the access. Its traffic phase lasts a
fixed number of core cycles, and its reads are APB accesses at the fixed
10 ns APB period, so the faster core ends the traffic after fewer reads:
24 met an event at 1.1494 ns (the 900m bench, ``build/signoff/meco_bench``)
and 18 at 1.0 ns. The design's cycles do not change (34,925 workload
cycles on every revision), and the bench is locked for this release, so
the run cannot pass at the grade's period. It fails the bench item, both
gate-level items of the same run (``synth`` and ``final``), and the
coverage and mutant checks, which need every run to pass before they
measure. These five items are listed in ``signoff/pending`` with that
reason, so the verdict is OPEN and ``--release`` fails on them alone. The
same twice-patched RTL's coverage and mutants are measured by the 900m
configuration at 1.1494 ns (99.7% lines, 99.6% branches; 93.3% and 90%).

.. list-table:: Figures of run ``k03``
   :header-rows: 1

   * - Figure
     - 1000 revision
     - 900m (run ``s16``)
   * - Setup slack at SS; hold at FF
     - +42.2 ps; +14.3 ps
     - +25.4 ps; +15.3 ps
   * - Power (estimate, typical SRAM views), of which SRAMs
     - 121.9 mW, 81.0 mW
     - 114.0 mW, 77.9 mW
   * - Static drop (limit 2%)
     - 1.76% (12.3 mV)
     - 1.32% (9.2 mV)
   * - Placed cells, cell area, utilization
     - 87,751 (1,440 of them spares), 13,466.2 um2, 55.7%
     - 87,911, 13,371.9 um2
   * - Mean core clock arrival at SS (sign-off)
     - 387.4 ps
     - --
   * - Router DRC (the deck's 99 of 492 windows)
     - 0 violations
     - 0
   * - Bench cycles, sample rate
     - 34,925, 99.67%
     - 34,925, 99.67%

The first whole run of the grade, on the first build of run ``k01``, also
failed ``frozen``: its floorplan had sized the columns from the grade's own
netlist, and 524 pins stood 48 nm off the 870 MHz layout. That build was
replaced (run ``k01``), and the frozen check passed on the second.
