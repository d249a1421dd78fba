Runs
====

One row per flow run that decided something. Slack figures are at SS with
5% OCV and the SDC's uncertainty; placed figures use ideal clocks. Area is the
standard-cell area without macros, taps or fill. Excerpts of each stage's
reports from the last flow run (``p05`` up to ``12_final``, ``e02`` for
``13_eco``) are in ``reports/flow``, written by ``make run-reports RUN=flow``,
and the sign-off command's output for each sign-off run in
``reports/signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``p01``
     - first integration, CPC 2
     - detailed placement
     - -164.1
     - -15.3
     - +11.9
     - --
     - --
     - 81,422
     - 11,441.6
   * - ``p02``
     - timing fixes, CPC 1 (``93ba829``)
     - detailed placement
     - -32.9
     - -0.1
     - +11.7
     - --
     - --
     - 84,296
     - --
   * - ``p03``
     - frozen (``93ba829``)
     - GDS, 870 MHz
     - +38.4
     - 0
     - +15.3
     - 2 edges at global route
     - 0
     - 86,228
     - 13,163.2
   * - ``p04``
     - frozen (``93ba829``)
     - ECO, 900 MHz
     - +12.8
     - 0
     - +17.4
     - --
     - 0
     - 87,502
     - 13,256.9
   * - ``p05``
     - frozen (``93ba829``)
     - GDS, 870 MHz, outline fixed in the settings
     - +38.4
     - 0
     - +15.3
     - 2 edges at global route
     - 0
     - 86,228
     - 13,163.2
   * - ``e02``
     - frozen (``93ba829``)
     - ECO rounds, 900 MHz (1 round)
     - +12.8
     - 0
     - +15.3
     - --
     - 0
     - 86,235
     - 13,163.8
   * - ``f01``
     - patched copy, 900f (``eco/900f.patch``)
     - functional ECO, 900f (1 round)
     - +12.8
     - 0
     - +15.3
     - --
     - 0
     - 86,621
     - 13,198.9
   * - ``f02``
     - patched copy, 900s (the 900f RTL)
     - spare cells, 900s (86 clusters)
     - +12.3
     - 0
     - +15.3
     - --
     - 0
     - 87,911
     - 13,371.9
   * - ``f03``
     - twice-patched copy, 900m (``eco/900m.patch``)
     - metal-only change, 900m (1 round, 17 spares)
     - +12.3
     - 0
     - +15.3
     - --
     - 0
     - 87,911
     - 13,371.9
   * - ``k01``
     - twice-patched copy at 1.0 ns, 1000, first build
     - final (columns from its own netlist; replaced)
     - +34.9
     - 0
     - +17.5
     - 0 (5 edges over 75%)
     - 0
     - 86,754
     - 13,333.2
   * - ``k01``
     - twice-patched copy at 1.0 ns, 1000, 870 MHz columns
     - final, then one ECO round (no change)
     - +32.6
     - 0
     - +17.2
     - 0 (3 edges over 75%)
     - 0
     - 86,311
     - 13,273.0
   * - ``k02``
     - the same, 1000
     - spares, 96 clusters on a 19 um grid
     - +32.3
     - 0
     - +17.2
     - --
     - 0
     - 87,751
     - 13,466.2
   * - ``n04``
     - revision 1000's netlist, 1000b, the five levers (``LEVERS``)
     - final, then one ECO round (no change)
     - +30.4
     - 0
     - +17.0
     - 0 (5 edges over 75%)
     - 0
     - 81,832
     - 12,892.1
   * - ``n05``
     - the same, 1000b
     - spares, 96 clusters on a 19 um grid
     - +30.4
     - 0
     - +17.0
     - --
     - 0
     - 83,272
     - 13,085.2
   * - ``q04``
     - twice-patched copy with 422 register gates, 1000c's settings without the split
     - final
     - +28.3
     - 0
     - +14.4
     - 0 (8 edges over their adjusted capacity)
     - 0
     - 77,859
     - 12,407.9
   * - ``q02``
     - the same, 1000c, gates split into 644 at a 30 um span
     - final, then one ECO round (no change)
     - +25.6
     - 0
     - +15.2
     - 0 (7 edges over their adjusted capacity)
     - 0
     - 77,746
     - 12,456.9
   * - ``q03``
     - the same, 1000c
     - spares, 96 clusters on a 19 um grid
     - +25.6
     - 0
     - +15.2
     - --
     - 0
     - 79,186
     - 12,650.0
   * - ``d02``
     - thrice-patched copy with 1000c's settings, laid out anew (commit ``e18ca88``, not kept)
     - spares, 96 clusters on a 19 um grid
     - +20.7
     - 0
     - +15.6
     - --
     - 0
     - 74,534
     - 12,329.7
   * - ``d02``
     - 1000d, metal-only change on ``q03``'s layout, two spares connected
     - the change, routed
     - +25.6
     - 0
     - +15.2
     - --
     - 0
     - 79,186
     - 12,650.0

Sign-off runs
-------------

Each is a whole run of the sign-off command on a routed GDS. Partial runs
that decided something (``e01``, ``e02``, ``m01``, the grade's drop
analysis ``k08``, the breakdown of revision 1000 ``n01``, the grid
comparison ``n02``, the levers' power ``n04``, the gating census ``q01``,
the tree builds ``q02``, the gating steps' power ``q04``, the idle power
estimate ``q05`` and the commit mend's bench runs ``d01``) are in their own
records,
and so are the runs of the
project's own checks (``g01``, ``h01`` to ``h04``, ``k04``) and of the
900f and 900m benches (``b01``, ``b02``, and ``k06`` for the read_clear
run's stimulus at three core periods), and of the benches at
``CHANNELS_PER_CYCLE`` = 2 (``b03``).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed checks
     - Setup (ps)
     - Hold (ps)
   * - ``s01``
     - ``p03``, 870 MHz
     - FAIL, 26 passed
     - structure, crossings, record
     - +49.2
     - +15.3
   * - ``s02``
     - ``p03``, 870 MHz
     - FAIL, 28 passed
     - record (stale pending row)
     - +49.2
     - +15.3
   * - ``s03``
     - ``p04``, 900 MHz
     - FAIL, 27 passed
     - power, ir (workload period)
     - +25.4
     - +17.1
   * - ``s04``
     - ``p03``, 870 MHz
     - PASS, 29 passed
     - --
     - +49.2
     - +15.3
   * - ``s05``
     - ``p04``, 900 MHz
     - PASS, 29 passed
     - --
     - +25.4
     - +17.1
   * - ``s06``
     - ``make signoff``, both revisions, clean checkout
     - PASS, PASS
     - --
     - +49.2, +25.4
     - +15.3, +17.1
   * - ``s07``
     - ``p03`` and ``p04``, ``--release``
     - PASS, PASS
     - --
     - +49.2, +25.4
     - +15.3, +17.1
   * - ``s08``
     - ``e02``, 900 MHz, ``--record``
     - PASS, 29 passed
     - --
     - +25.4
     - +15.3
   * - ``s09``
     - ``p05``, 870 MHz
     - PASS, 29 passed
     - --
     - +49.2
     - +15.3
   * - ``s10``
     - ``make signoff``, both revisions, clean checkout of ``669ba34``
     - PASS, PASS
     - --
     - +49.2, +25.4
     - +15.3, +15.3
   * - ``s11``
     - ``p05`` and ``e02``, ``--release`` (the first 900 MHz run killed for lack of memory)
     - PASS, PASS
     - --
     - +49.2, +25.4
     - +15.3, +15.3
   * - ``s12``
     - ``f01``, 900f, ``--record`` (a first run without it failed only the record check)
     - PASS, 29 passed
     - --
     - +25.4
     - +15.3
   * - ``s13``
     - ``make signoff``, three revisions, clean checkout of ``bbc7f57`` (release 1.1)
     - PASS, PASS, PASS
     - --
     - +49.2, +25.4, +25.4
     - +15.3, +15.3, +15.3
   * - ``s14``
     - ``f01``, 900f, ``--release`` at ``bbc7f57``
     - PASS, 30 passed
     - --
     - +25.4
     - +15.3
   * - ``s15``
     - ``f02`` and ``f03``, 900s and 900m, ``--record`` (a first 900s run failed frozen on the spare flops and the record)
     - PASS, PASS
     - --
     - +25.4, +25.4
     - +15.3, +15.3
   * - ``s16``
     - ``make signoff``, five revisions, clean checkout of ``90a1c44`` (release 1.2)
     - PASS, PASS, PASS, PASS, PASS
     - --
     - +49.2, +25.4, +25.4, +25.4, +25.4
     - +15.3, +15.3, +15.3, +15.3, +15.3
   * - ``s17``
     - ``f02`` and ``f03``, 900s and 900m, ``--release`` at ``90a1c44``
     - PASS, PASS
     - --
     - +25.4, +25.4
     - +15.3, +15.3
   * - ``k03``
     - ``k01``, 1000, first build
     - FAIL, 24 passed
     - bench, coverage, mutants, gatesim (the locked read_clear run at 1.0 ns), frozen (524 pins 48 nm off)
     - +46.1
     - +16.9
   * - ``k03``
     - ``k02``, 1000, ``--record``
     - OPEN, 25 passed
     - bench, coverage, mutants, gatesim, all on the pending list (the locked read_clear run at 1.0 ns)
     - +42.2
     - +14.3
   * - ``k05``
     - ``k02``, 1000, ``--release``
     - FAIL, 26 passed
     - bench, coverage, mutants, gatesim (the open items)
     - +42.2
     - +14.3
   * - ``s18``
     - ``make signoff``, six revisions, clean checkout of ``f3b646d`` (release 1.3)
     - PASS, PASS, PASS, PASS, PASS, OPEN
     - 1000: bench, coverage, mutants, gatesim, all pending (the locked read_clear run at 1.0 ns)
     - +49.2, +25.4, +25.4, +25.4, +25.4, +42.2
     - +15.3, +15.3, +15.3, +15.3, +15.3, +14.3
   * - ``k07``
     - ``k02``, 1000, ``--record``, with the corrected read_clear run (``k06``) and nothing pending
     - PASS, 29 passed
     - --
     - +42.2
     - +14.3
   * - ``k07``
     - ``k02``, 1000, ``--release``
     - PASS, 30 passed
     - --
     - +42.2
     - +14.3
   * - ``s19``
     - ``make signoff``, six revisions, clean checkout of ``c9bb113`` (release 1.3.1)
     - PASS, PASS, PASS, PASS, PASS, PASS
     - --
     - +49.2, +25.4, +25.4, +25.4, +25.4, +42.2
     - +15.3, +15.3, +15.3, +15.3, +15.3, +14.3
   * - ``n05``
     - ``n05``, 1000b, ``--record``
     - PASS, 29 passed
     - --
     - +44.3
     - +16.5
   * - ``n05``
     - ``n05``, 1000b, ``--release``
     - PASS, 30 passed
     - --
     - +44.3
     - +16.5
   * - ``s20``
     - ``make signoff``, seven revisions, clean checkout of ``ee396a2`` (release 1.4)
     - PASS, PASS, PASS, PASS, PASS, PASS, PASS
     - --
     - +49.2, +25.4, +25.4, +25.4, +25.4, +42.2, +44.3
     - +15.3, +15.3, +15.3, +15.3, +15.3, +14.3, +16.5
   * - ``q03``
     - ``q02``, 1000c, ``--record``
     - PASS, 29 passed
     - --
     - +39.0
     - +15.0
   * - ``q03``
     - ``q02``, 1000c, ``--release``
     - PASS, 30 passed
     - --
     - +39.0
     - +15.0
   * - ``s21``
     - ``make signoff``, eight revisions, clean checkout of ``44a9629`` (release 1.5)
     - PASS, PASS, PASS, PASS, PASS, PASS, PASS, PASS
     - --
     - +49.2, +25.4, +25.4, +25.4, +25.4, +42.2, +44.3, +39.0
     - +15.3, +15.3, +15.3, +15.3, +15.3, +14.3, +16.5, +15.0
   * - ``d02``
     - ``d02``, 1000d's new layout (not kept), ``--record`` and ``--release``
     - PASS, 29 and 30 passed
     - --
     - +20.0
     - +15.4
   * - ``d02``
     - ``d02``, 1000d, ``--record``
     - PASS, 29 passed
     - --
     - +39.0
     - +15.0
   * - ``d02``
     - ``d02``, 1000d, ``--release``
     - PASS, 30 passed
     - --
     - +39.0
     - +15.0
