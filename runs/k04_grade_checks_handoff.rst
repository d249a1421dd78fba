k04: the grade's own checks, proof, cycles and hand-off
=======================================================

In the project's checkout, on the layout of runs ``k01`` to ``k03``, one
``make -k`` call: ``grade-checks grade-checks-bad grade-spare-bad
grade-equiv grade-equiv-bad cycles-check cycles-spare-bad grade-classes
grade-picture``, then ``make -j3`` of the 900m and 1000 hand-off folders
(9.8 minutes), then ``make handoff-check-1000 grade-arcs grade-arcs-bad``.
The first ``grade-equiv-bad`` stopped before its proof: the gate that
drives ``apb_pready`` in the grade's routed netlist sits behind a port
buffer, which ``tests/cases/break_netlist.py`` did not pass. It now passes
buffers, and the rerun found the fault.

Own checks on ``build/flow_1000/15_spare`` (``make grade-checks``)
------------------------------------------------------------------

.. code-block:: text

   scan chains: 16 of 16 pass, lengths 359 1135 1135 1135 1136 1135 1135 1135 1136 1135 1135 1135 1136 1135 1135 1136, 1208 shifts
   reset sim: pass, 8 control outputs known in 448 core and 52 apb cycles, 32 gated states known in 149 core cycles after the sweep
   cell mix of build/flow_1000/15_spare/dab_engine.def: pass          (SLVT 5.6% of cells)
   spare flops left out: 192
   PASS: floorplan and scan targets
   core_clk slow: insertion 383.2 ps, skew 24.4 ps, port registers within 8.6 ps of the mean, bar 50.0 ps
   core_clk fast: insertion 214.3 ps, skew 18.3 ps, port registers within 8.4 ps of the mean, bar 50.0 ps
   SRAM clock pins: 12, within 10.7 ps of the registers' mean
   PASS: own checks on 15_spare

Each on its bad input (``make grade-checks-bad``, on the grade's layout):
the scan shift failed on chain 7 cut at flop 500 and on chain 3 with two
links swapped; the SLVT share failed at 44.8%; the floorplan check failed
on the wrong settings, a turned value macro and an abutted value column;
the clock check failed on port registers 61.0 ps off the mean (bar 50 ps);
both chain checks failed on a clocked spare flop and on a tied flop
without the prefix. The spare stage stopped on the 900s grid (run
``k02``).

Proof and cycles
----------------

``make grade-equiv``: the grade's routed netlist against the twice-patched
RTL, "Verdict: EQUIVALENT (exit 0)". ``make grade-equiv-bad``: with the AND
gate behind ``apb_pready``'s port buffer turned to OR, "Found difference
for PO: apb_pready", "Verdict: NOT-EQUIVALENT (exit 1)".

``make cycles-check``:

.. code-block:: text

   cycles: rtl_870 34925, rtl_900 34925, rtl_900f 34925, rtl_900m 34925, rtl_1000 34925, 12_final 34925, 13_eco 34925,
           14_feco 34925, 15_spare 34925, 16_meco 34925, 1000 34925
   PASS: 34925 workload cycles in 11 runs (rtl_870, rtl_900, rtl_900f, rtl_900m, rtl_1000, 12_final, 13_eco, 14_feco,
         15_spare, 16_meco, 1000)

``rtl_1000`` and ``1000`` are the twice-patched RTL and the grade's netlist
at 1.0 ns. ``make cycles-spare-bad`` failed as it must on both of its
copies (run ``k02``).

Hand-off
--------

``build/handoff/1000`` holds the files of every folder, with the spare map
and both patches under ``eco/``. ``make handoff-check-1000``:

.. code-block:: text

   PASS: build/handoff/1000 matches its manifest
   PASS: build/handoff/1000/dab_engine.gds: top cell dab_engine, 404.676 x 115.830 um, 271 cells, 1144273 instances, 40 layers
   PASS: build/handoff/1000/dab_engine.lef matches build/flow_1000/15_spare/dab_engine.def: outline 404.676 x 115.830 um, 652 pins, 671 pin shapes
   PASS: every view of build/handoff/1000 reads back

Each stand-alone SDC of the folder was delivered only after it gave the
project SDC's slack at its corner (the rule of ``make handoff``).
``doc/pin_order_1000.csv`` lists the same order as the 900m file.

``make grade-arcs`` compared the 1000 views with the 900m folder's at SS,
TT and FF; the two hold the same pins and arcs. At SS (first table entry,
1000 less 900m, ps):

.. code-block:: text

   timing type          table             arcs    least   median  largest
   hold_rising          rise_constraint    327    -95.4     16.6     73.0
   max_clock_tree_path  cell_rise            2      9.7     20.3     30.8
   minimum_period       rise_constraint      2   -131.1    -49.0     33.1
   rising_edge          cell_rise          624   -232.1     22.2    123.7
   setup_rising         rise_constraint    327   -173.4    -16.8    107.0

The integration notes give all three corners. ``make grade-arcs-bad``
failed as it must on a copy of the grade's slow view whose ``s_drn_valid``
had lost its timing groups ("FAIL: only in build/handoff/900m/...:
('s_drn_valid', 'core_clk', 'rising_edge', 0, 'cell_fall')").

Not run here: ``make handoff-check`` on the five released folders (of
them only the 900m folder was built again in this checkout, for the
comparison; release 1.2's run ``s16`` read all five back), and ``make
handoff-check-bad``, whose broken copies come from the 870 MHz folder,
which the grade does not change.
