h01: hand-off folders of both revisions
=======================================

``make handoff`` first ran on the layouts of ``p03`` and ``p04`` in a
checkout of commit ``628a2ba`` with the hand-off scripts not yet committed.
The first run stopped at the shift mode, where the project's own SDC
already gives check_setup findings. The comparison now asks for the same
findings from both SDCs. After the ECO rounds of ``e02`` it ran again
(``make -j2 handoff LAYOUT_THREADS=2``, 13 min, commit ``e7c458b`` with the
hand-off scripts uncommitted), which rebuilt the 900 MHz folder from the
new ECO layout and wrote the 870 MHz one again. The figures below are from
that run.

.. code-block:: text

   wrote build/handoff/870/manifest.sha256: 11 files, commit e7c458b8ace2, tree dirty
   wrote build/handoff/900/manifest.sha256: 14 files, commit e7c458b8ace2, tree dirty

The physical netlist of each revision holds every component of its DEF
(220,144 at 870 MHz, 220,154 at 900 MHz), and the logical one the 86,240
and 86,247 cells and macros that are left without fill, decap and taps.

Stand-alone SDC
---------------

The timer (OpenSTA) read each revision's logical netlist, its SPEF and the
project's SDC of each mode at the slow corner, with the revision's period in
``CORE_PERIOD_PS``, and wrote the constraints as read. The project's SDC and
the written one were then each timed in a run of their own at every
corner, as sign-off does. Both read without a warning, and check_setup finds
the same with both. In func mode it finds nothing. In shift mode it finds
20,114 unconstrained endpoints at every corner with either SDC, among them
``scan_out[1]`` to ``scan_out[15]``, 10,714 scan inputs and 8,873 data inputs
of flops. The data inputs are not timed while the shift enable is high. The
scan inputs most likely belong to registers behind clock gates, through which
OpenSTA passes no edge while the gate's test enable is held at 1 (sign-off
command's help, "closing", section asap7), and sign-off times those itself.

.. list-table:: Worst slack (ps), project's SDC / hand-off SDC
   :header-rows: 1

   * - Revision, mode
     - Corner
     - Setup
     - Hold
     - Ports, largest difference
   * - 870, func
     - slow
     - 38.514 / 38.514
     - 44.029 / 44.029
     - 0
   * - 870, func
     - typical
     - 232.400 / 226.054
     - 30.040 / 30.040
     - 6.346
   * - 870, func
     - fast
     - 302.733 / 294.480
     - 17.376 / 17.376
     - 8.253
   * - 870, shift
     - slow
     - 3543.322 / 3543.322
     - 44.029 / 44.029
     - 0
   * - 870, shift
     - typical
     - 3919.833 / 3919.204
     - 30.040 / 30.040
     - 0.804
   * - 870, shift
     - fast
     - 4125.192 / 4124.183
     - 18.637 / 18.637
     - 1.009
   * - 900, func
     - slow
     - 13.447 / 13.447
     - 44.029 / 44.029
     - 0
   * - 900, func
     - typical
     - 212.017 / 206.904
     - 30.040 / 30.040
     - 5.113
   * - 900, func
     - fast
     - 283.583 / 275.330
     - 17.376 / 17.376
     - 8.253
   * - 900, shift
     - slow
     - 3543.322 / 3543.322
     - 44.029 / 44.029
     - 0
   * - 900, shift
     - typical
     - 3919.833 / 3919.204
     - 30.040 / 30.040
     - 0.804
   * - 900, shift
     - fast
     - 4125.192 / 4124.183
     - 18.637 / 18.637
     - 1.009

At the slow corner every figure is equal, down to each port's worst setup
and hold slack, and the worst setup and hold over the three corners are
equal in every case. At typical and fast, the project's SDC takes the
register nearest that corner's own mean as its reference, while the
hand-off SDC keeps the one taken at slow, so port paths move by up to
8.3 ps. These corners do not bind setup, and their worst hold is unchanged.
The figures come from the flow's own SPEF; sign-off extracts afresh and
reported +49.2 and +25.4 ps of setup (``s09``, ``s08``).

With the output delays of ``n_sgr_valid`` dropped from the 870 MHz func
SDC, the worst setup and hold stayed at 38.514 and 44.029 ps, and the
comparison failed on the port and on check_setup:

.. code-block:: text

   FAIL: slow: check_setup gives 0 lines with the project's SDC and 4 with the hand-off SDC, 'n_sgr_valid' in one alone
   FAIL: slow: n_sgr_valid hold slack 143.4458 ps with the project's SDC, None ps with the hand-off SDC
   FAIL: slow: n_sgr_valid setup slack 469.5558 ps with the project's SDC, None ps with the hand-off SDC

Read-backs
----------

``make handoff-check`` passed on both folders in 10 s:

.. code-block:: text

   abstract dab_engine: class BLOCK, 404.676 x 115.830 um, 652 pins
   liberty build/handoff/900/dab_engine_slow.lib: library dab_engine_slow, 650 pins of dab_engine
   PASS: build/handoff/900/dab_engine.gds: top cell dab_engine, 404.676 x 115.830 um, 269 cells, 1129712 instances, 40 layers
   PASS: build/handoff/900/dab_engine.lef matches build/flow/13_eco/dab_engine.def: outline 404.676 x 115.830 um, 652 pins, 671 pin shapes

The layout tool read the abstract with no warning, the timer read the three
timing views with no warning, KLayout read the GDS with one top cell that
spans the die, and the abstract's outline, pin names, directions and shapes
equal those of the DEF, on both revisions. The manifest of each folder
verified with ``sha256sum``.

``make handoff-check-bad`` passed: each reader failed on its broken copy (an
abstract on an unknown layer M42, the abstract with ``apb_clk`` moved by
16 nm, a Liberty view cut short, a GDS cut short, a file changed under the
manifest), and so did the SDC comparison above.

Left open
---------

The hand-off SDC was not read by the sign-off command, and the folders were
not read by any tool of the cluster's own flow. The physical netlist was
counted against the DEF here but is not read back by ``make handoff-check``.
