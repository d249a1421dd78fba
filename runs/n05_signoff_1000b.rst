n05: revision 1000b signed off at 1.0 ns
========================================

Revision 1000b is built by ``make grade-b`` in ``build/flow_1000b`` from
revision 1000's synthesized netlist with the five levers of run ``n04``,
and signed off with ``signoff/dab_engine_1000b.toml``, which includes the
specification's limits of 1000b (those of the grade under the new name)
and keeps the 870 MHz layout's pins, pin order, outline and ports in its
``[frozen]`` table. Nothing of 1000b is pending.

Layout
------

The routed layout has 81,832 cells (revision 1000: 86,311), 2,289 of them
hold buffers (6,786). The ECO stage first runs the sign-off's slack check
on the routed layout: +45.3 ps setup at SS and +16.5 ps hold at FF in
both modes, with no end under 2 ps at FF, so the round made no hold repair
and changed no cell, and its own slack check passed at the same figures.
The spare stage adds 96 clusters (1,440 cells) on the grade's 19 um grid,
every register within 18.11 um of a cluster and within 19.52 um of the
nearest spare of each kind (OAI22 the farthest), and keeps the tree
stage's chain report. The global route ends with 5 gcell edges over their
adjusted capacity, each with free tracks, and the router with no
violation.

.. code-block:: text

   round flow WNS SS    TNS SS  hold SS  hold FF sign-off WNS SS  hold SS  hold FF slack  added resized moved removed   share
   start        30.4       0.0     40.9     17.0
       1        30.4       0.0     40.9     17.0            45.3     46.5     16.5  pass      0       0     0       0   0.00%
   sign-off hold ends under 2 ps at FF: 0

Sign-off
--------

``signoff run signoff/dab_engine_1000b.toml --record``: SIGNOFF PASS,
29 passed, in 1,156 s, with the 18 figures written to
``runs/signoff.csv``. ``--release``: SIGNOFF PASS, 30 passed (the record
check compared), in 1,367 s.

.. code-block:: text

   SIGNOFF PASS dab_engine-1000b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dab_engine-1000b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_cycles=34925 bench_sample_rate_pct=99.67 ... cell_area_um2=13085 wire_length_um=6.5285e+05 power_mw=121.12 period_ns=1 setup_slack_ns=0.04433 hold_slack_ns=0.016512

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1000 (run ``k07``)
     - Revision 1000b
   * - Setup slack at SS
     - +42.2 ps
     - +44.3 ps
   * - Hold slack at FF, func and shift
     - +14.3 ps
     - +16.5 ps
   * - Power (logic)
     - 121.93 mW (40.93 mW)
     - 121.12 mW (40.12 mW)
   * - Clock tree, registers, combinational
     - 8.49, 21.26, 11.18 mW
     - 8.12, 21.33, 10.68 mW
   * - Static drop, VDD and VSS
     - 12.32 mV (1.76%), 11.15 mV (1.59%)
     - 7.04 mV (1.01%), 7.35 mV (1.05%)
   * - Core clock insertion at SS (sign-off)
     - 387.4 ps
     - 376.1 ps
   * - Core clock insertion and skew at SS (own clock check)
     - 383.2 ps, 24.4 ps (run ``k04``)
     - 372.3 ps, 29.2 ps
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90% (survivors 8, 10, 100, 108, as for 1000)
   * - Cell area
     - 13,466 um2
     - 13,085 um2
   * - DRC (99 of 492 windows)
     - 37,905 markers in 16 rules that stock blocks break, not judged
     - 39,495 markers in 15 of those 16 rules, none in another

The worst drop of each net now lies at an SRAM terminal (VDD at lane 3's
lower value macro, VSS at lane 1's), not in a channel: every channel reads
at most 6.93 mV and every channel rail has two straps of its net
(``make grade-b-drop-map``, ``doc/drop_map_1000b.png``, from the
``--release`` run's voltage files).

.. code-block:: text

   VDD: worst drop 7.04 mV (1.01% of 0.7 V) at u_lane_3.g_value[0].sram.macro on M1, (355.35, 23.33) um
   channel x 308.2 to 330.3 um (22.1 um), y 2.2 to 86.3: VDD 2 M5 strap(s) at x 314.03, 324.01, worst 6.66 mV at (309.9, 86.1); VSS 2 M5 strap(s) at x 314.51, 324.49, worst 6.93 mV at (309.9, 85.9)

Own checks and proof
--------------------

``make grade-b-checks`` passed in 46 s: scan shift through all 16 chains
of the tree stage's order (``16 of 16 pass, lengths 359 1135 ... 1136,
1208 shifts``), reset, SLVT share 3.7%, floorplan and scan targets, and
the clock bars (core insertion 372.3 ps at SS in the flow's report, skew
29.2 ps, port registers within 9.6 ps, SRAM clock pins within 11.9 ps of
the registers' mean). ``make grade-b-checks-bad`` passed in 136 s: each
check fails on its bad input, and the scan check fails on the netlist
with the global placement's stale chain report (``make scan-stale-bad``).
``make grade-b-equiv`` proved the netlist equal to the twice-patched RTL
in 39 s, and ``make grade-b-equiv-bad`` found the broken ``apb_pready``
gate in 143 s. The gate-level workload comparison of 1000b and the other
revisions ran in the release run (``s20``).

Hand-off
--------

``make -j3 handoff-check`` rebuilt the views of all seven folders (the
released stages' files had been rewritten with the same content) and read
every one back in 2,261 s: each folder matches its manifest, its abstract
reads into the layout tool and matches its layout's outline and 652 pins,
its Liberty views read into the timer without a warning, its GDS reads
into KLayout, and each corner's hand-off SDC gives the project SDC's slack
in both modes. ``make handoff-check-bad`` passed in 58 s. The 1000b
folder also holds the tree stage's chain report as its scan order
(``chains.txt``), added after that run and read back with ``make
handoff-check-1000b``. The folders were
built in the project's checkout with this release's records not yet
committed, so their manifests say "tree dirty".

.. code-block:: text

   PASS: build/handoff/1000b/dab_engine.lef matches build/flow_1000b/15_spare/dab_engine.def: outline 404.676 x 115.830 um, 652 pins, 671 pin shapes
   PASS: build/handoff/1000b/dab_engine.gds: top cell dab_engine, 404.676 x 115.830 um, 272 cells, 1113027 instances, 40 layers
   PASS: every view of build/handoff/1000b reads back

``make grade-b-arcs`` compares 1000b's views with 1000's: the same 652
pins and arcs at every corner, the clock tree paths 21 to 29 ps shorter
at SS and the outputs a median of 10 ps earlier (``doc/integration.rst``,
"Revision 1000b's arcs").

.. code-block:: text

   timing type          table             arcs    least   median  largest
   max_clock_tree_path  cell_rise            2    -37.6    -21.3     -4.9
   rising_edge          cell_rise          624   -115.6    -10.0     74.6
   setup_rising         rise_constraint    327    -58.0     -0.3     52.6
   hold_rising          rise_constraint    327    -54.2     -1.7     42.0

The layout picture is ``doc/layout_1000b.png`` (``make grade-b-picture``),
with its track usage in ``doc/congestion_1000b.png``.

Not checked
-----------

The sign-off figures rest on typical SRAM views, DRC on 99 of 492 windows
and metal-only LVS, as for every revision. The record run's output folder
was emptied when ``make -n signoff`` was called in the same checkout: the
target's recipe calls make, so make runs it even with ``-n``, and each
sign-off run it starts empties its folder. The drop map was therefore drawn
from the ``--release`` run, whose figures are the same.
