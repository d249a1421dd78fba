D02: revision 1000d, a new layout and a metal-only change
=========================================================

Revision 1000d carries the commit mend of run ``d01`` (``eco/1000d.patch``)
into the 1 GHz grade, with revision 1000c's targets: logic power at most
36.84 mW, at most 3,393 hold buffers, drop at most 1.2% on each rail, setup
at least +10 ps, hold at least +2 ps, and the tree's bars (mean insertion at
most 400 ps at SS, skew and port registers within 50 ps). Two ways were
tried: a new layout of the thrice-patched copy with 1000c's settings, and a
metal-only change on 1000c's layout. The second is the revision.

New layout (commit ``e18ca88``)
-------------------------------

``make grade-d`` at commit ``e18ca88`` synthesized the thrice-patched copy
with 1000c's settings (64,011 cells, 422 register gates; synthesis estimated
the clock missed by 95 ps, against 43 ps for 1000c) and laid it out in
``build/flow_1000d`` with 1000c's settings, in 20 minutes at 8 threads. The
gate split made 590 gates (1000c: 644). The sign-off passed with
``--record`` and with ``--release``, and the proof, the own checks and the
cycle comparison passed, but two figures came out worse than 1000c's:

.. list-table:: The new layout against revision 1000c
   :header-rows: 1

   * - Figure
     - 1000c (run ``q03``)
     - New layout
   * - Setup, hold at sign-off
     - +39.0 ps, +15.0 ps
     - +20.0 ps, +15.4 ps
   * - Hold buffers (target at most 3,393)
     - 3,230
     - 3,441
   * - Core clock insertion at SS, flow and sign-off (bar 400 ps)
     - 392.2 ps, 394.3 ps
     - 397.4 ps, 400.1 ps
   * - Logic power, drop
     - 31.42 mW, 1.05%
     - 31.16 mW, 1.05%

The hold buffer target is missed by 48. The tree is 5 ps later because the
trunk's center buffer drives seven subtree roots against 1000c's five, so
its output arrives at 170.5 ps against 163.3 ps (a timing probe of the
trunk on both layouts). Both come from placement and tree building of a
netlist that differs from 1000c's in a few hundred cells, not from the
mend. The layout was not kept: its scripts are the grade's stages with
1000c's settings, which stay in the tree, and ``make grade-d`` at commit
``e18ca88`` builds it.

Metal-only change
-----------------

In 1000c's netlist the start of an access is one gate, ``u_regs._1175_``,
an AND3 of ``psel`` (through its input buffer) with the inverted outputs of
``pready_reg`` and ``waiting``. ``flow/deco.tcl`` reads 1000c's spare stage,
and ``flow/deco_edit.tcl`` finds that gate by its inputs, takes the nearest
unused spare NAND2 and inverter (cluster 42), and moves the gate's three
loads onto ``start & ~hold``, where ``~hold`` is the QN of
``u_apb_reset.hold``. The stage changes eight pin connections, routes four
nets again, checks that every instance keeps its master and place, and
leaves no router violation (``build/flow_1000c/16_deco``, 30 s):

.. code-block:: text

   deco: start of access at u_regs._1175_ (3 loads), 2 spares used, 8 connections changed
   before setup_wns_ss 25.6 setup_tns_ss 0.0 hold_wns_ss 45.5 hold_wns_ff 15.2
   after setup_wns_ss 25.6 setup_tns_ss 0.0 hold_wns_ss 45.5 hold_wns_ff 15.2

The proof (``make grade-d-equiv``) passes with the hints of the
thrice-patched copy's synthesis, as the 900m proof takes the twice-patched
copy's, in 60 s; with the hints of 1000c's own synthesis it ended undecided
at its 600 s budget. ``make grade-d-equiv-bad`` turns the spare NAND2 into a
NOR2, and the proof finds the difference (NOT-EQUIVALENT, exit 1).

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0, test_mode=0; ... clock_gates: as_enables

Sign-off
--------

``signoff run signoff/dab_engine_1000d.toml --record`` on ``16_deco`` gave
SIGNOFF PASS with 29 checks (1,148 s), and ``--release`` SIGNOFF PASS with 30
(``reports/signoff/d02_record.txt`` and ``d02_release.txt``). The frozen
check against 1000c's spare stage finds no cell added, moved, resized or
removed, and its base layers, pins, pin order, outline, ports and clock tree
kept. The figures are 1000c's, apart from the netlist that the sign-off
compares with the RTL, which is now the thrice-patched copy's synthesis:

.. list-table:: Revision 1000d against its targets
   :header-rows: 1

   * - Figure
     - Target
     - 1000d
   * - Setup at SS, hold at FF (both modes)
     - +10 ps, +2 ps
     - +39.0 ps, +15.0 ps
   * - Logic power on the workload (total)
     - at most 36.84 mW
     - 31.42 mW (112.41 mW)
   * - Hold buffers
     - at most 3,393
     - 3,230
   * - Static drop, VDD and VSS
     - at most 1.2% each
     - 1.01%, 1.05%
   * - Core clock insertion at SS (own check, sign-off), skew, port registers
     - 400 ps, 50 ps, 50 ps
     - 392.2 ps, 394.3 ps; 45.5 ps; 18.5 ps
   * - Coverage, lines and branches (thrice-patched copy at 1.0 ns)
     - 90%
     - 99.8%, 99.8%
   * - Mutants, all and control
     - 85%, 70%
     - 93.3%, 90% (survivors 8, 10, 100, 108)

``make grade-d-checks`` passes on ``16_deco`` (scan shift through all 16
chains, reset with the thrice-patched RTL, SLVT 3.6%, floorplan at 1000c's
start of 50.12%, clock trees), and the workload runs 34,925 cycles on the
thrice-patched RTL and on the changed netlist at 1.0 ns, every flop known
at the end. ``make grade-d-drop-map`` draws ``doc/drop_map_1000d.png`` from
the record run (VDD worst 7.04 mV, VSS 7.33 mV, at SRAM terminals as for
1000c). The hand-off folders of 1000c and 1000d were built in the checkout,
and ``make grade-d-arcs`` compares them: only the ``setup_rising`` arcs of
``apb_psel`` move, by 42 to 46 ps at SS, 27 to 30 ps at TT and 18 to 21 ps
at FF, and every other arc by 0.23 ps or less.

Rebuilt in a clean clone
------------------------

In a fresh clone of commit ``5299126`` with an empty build folder,
``make -j2 grade-d grade-d-synth deco-source`` built the 870 MHz
floorplan, revision 1000c's stages, the metal-only change and the
thrice-patched copy's synthesis, and exited 0 in 1,527 s. All fourteen of
1000c's stage DEFs, ``16_deco``'s DEF and both syntheses equal the
checkout's byte for byte; the checkout's 1000c stages had been built at
commit ``d128254``, before 1000c and the thrice-patched synthesis came to
share one block of settings, so that change leaves 1000c as it was. In the
clone:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/dab_engine_1000d.toml``
     - SIGNOFF PASS, 29 passed, record check 20 of 20 against
       ``runs/signoff.csv`` (978 s; lock not applicable without the
       specification's lock beside the clone)
   * - ``make deco-bench-bad``
     - exit 0, both wrong copies fail at both periods (2 s)
   * - ``make grade-d-checks``, ``make grade-d-checks-bad``
     - exit 0 (31 s, 73 s)
   * - ``make grade-d-equiv``, ``make grade-d-equiv-bad``
     - EQUIVALENT (26 s); NOT-EQUIVALENT, as it must (125 s)
   * - The cycle comparison's two 1000d runs (the commands of ``make
       cycles-check``)
     - 34,925 cycles on ``rtl_1000d`` and ``1000d``, no flop unknown at the
       end
   * - ``make build/handoff/1000d/manifest.sha256`` at ``b79e226`` (the
       commit that adds the pin order file)
     - exit 0 in 666 s; the manifest names ``b79e226`` and a clean tree
   * - ``make handoff-check-1000d RELEASE_COMMIT=b79e226...``
     - exit 0 (5 s): every view of the folder reads back, the abstract
       matches the layout, and the manifest names that commit and a clean
       tree

The clone was then moved to commit ``f596dc4`` (records and notes only)
and built the other revisions' stages (``make -j3 final eco feco spare meco
grade grade-b``, 1,415 s). The fifteen DEFs of the 870 MHz chain
(``2_floorplan`` to ``16_meco``) equal those of a rebuild of commit
``d128254``, made before this work, byte for byte. Then, one at a time, the
steps of ``make signoff``'s recipe other than the sign-off runs of 900s,
900m, 1000 and 1000b:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make patch-check``, ``make read-clear-periods``
     - PATCH CHECK PASS; READ_CLEAR COUNTS PASS
   * - ``make feco-bench``
     - exit 0 (461 s)
   * - ``make own-checks`` on ``12_final``, ``13_eco``, ``14_feco``,
       ``15_spare`` and ``16_meco``; ``make grade-checks``,
       ``grade-b-checks``, ``grade-c-checks``
     - exit 0 each
   * - ``make feco-equiv``, ``meco-equiv``, ``grade-equiv``,
       ``grade-b-equiv``, ``grade-c-equiv``
     - EQUIVALENT each
   * - ``make cycles-check``
     - 34,925 cycles in 15 runs, 1000d's two included (60 s)
   * - ``make own-checks-bad``
     - exit 0 (999 s), with ``deco-bench-bad``, ``grade-d-checks-bad`` and
       ``grade-d-equiv-bad`` among its members
   * - ``signoff run`` of 1000c, 870 MHz, 900 MHz and 900f
     - SIGNOFF PASS each (29, 28, 29 and 29 passed; 924, 954, 878 and
       863 s), each record check passing against ``runs/signoff.csv``

Continuous integration (``.ci/run`` in a fresh clone of ``f596dc4`` with
HOME unset) exited 0 in 967 s, beside the layout build above: lock 1 s,
bench 350 s, meco-bench 338 s, grade-bench 28 s, grade-d-bench 29 s,
deco-bench-bad 2 s, ci-flow 21 s, equiv 15 s, early 180 s, floorplan-check
3 s.

Not checked
-----------

``make signoff`` on all nine revisions in a clean clone, the release run,
was not made, and the sign-off runs of 900s, 900m, 1000 and 1000b were not
repeated at these commits. The proof of 1000c's own netlist against the
thrice-patched RTL, which must differ, was not run; the proof's bad input
is the broken spare gate above.
