m01: surviving mutants and bench time
=====================================

The mutant check of ``s02`` left survivors 5, 8, 10 and 20 in the draw of 30
and 100 in the control draw, each explained by reading the RTL. This run
answers them with the bench where the interface can state the behaviour, and
measures what the bench costs.

Survivors
---------

Mutant 5 (``u_lane_3.gather.enable`` stuck at 1) makes lane 3 read the value
words of a corner that the sample does not use. The interface now states the
value reads that a window makes ("Memory activity"). The macro models count
value reads in a package, which the testbench reads, so the check needs no
reference into the design and runs alike on the RTL, on the flattened mutants
and on both netlists. The case generator gives the number of used corners of
each segment, and every run without a core reset compares the reads of its
window with eight words per used corner:

.. code-block:: text

   8683.3 ns ERROR protocol: value banks read 3058 words, expected 2848 for 356 corners in use
   BENCH FAIL

Mutant 10 (``u_scalar.count[0]`` stuck at 0) leaves the scalar unit's clock
gate open after its samples, which changes only power. A bench check would
have to see the gated clock, and no construction reaches it: the bench may not
reach inside the design, the mutants run on a flattened copy where a bound
checker finds no module, and the clock-gate cell's model comes from the
sign-off command, whose own models are meant for delay lines, oscillators and
own cells. It
stays a survivor, equivalent at the ports.

Mutants 8 and 10 were given to the equivalence checker, from reset, as mutant
RTL against the synthesized netlist of the frozen RTL. Both runs ended without
an answer (no relation between the registers found within 766 s and 789 s),
so neither is proved. Mutant 20 was not given to it. The runs that drive the cases that their arguments rest
on pass on the mutants:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Runs on the mutant
   * - 8
     - window ends after back-pressure, lanes retiring together
     - ``test=backpressure`` with seeds 1 and 2 (574 results, 3,072 drain
       beats), ``test=commits``: pass
   * - 10
     - idle engine with the gate held open
     - ``test=workload``, ``test=edge``: pass
   * - 20
     - counter reads in the first cycles after the clear sweep, and reads in
       flight across one-edge core resets
     - ``test=reset_core``, ``test=registers``: pass

Mutant 100 needs 2^31 out-of-window samples and stays out of reach. Mutant
108 in the control draw is unchanged, caught by the project's reset
simulation outside the sign-off command.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - Control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%

Bench time
----------

The bench figure ``seconds`` in ``design.json`` governed nothing that the
sign-off command showed: with 1, 5, 40 and 41 the design and bench checks
gave the same items, notes and figures, and the per-run CPU limits that the
mutant check writes (``ulimit -S -t 10`` to ``12``) follow the measured run
times. The help text bounds all runs together at 40 seconds, because the
mutant and gate-level checks repeat them. The runs take about 1.4 s of that
(figure ``rtl_simulation_s``), and the 20 to 65 s of the bench check is the
simulator's build of the bench. Shorter runs would save less than a second
and lose checked cases, so no run was shortened. The new check adds no run
and no cycle.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Load average
     - Before
     - After
   * - Bench check, ``--only bench``
     - 2 to 4
     - 19.6 s, 19.5 s
     - 18.1 s
   * - Bench check, ``--only bench``
     - 32 to 36
     - 64.9 s
     - 62.4 s
   * - All runs (``rtl_simulation_s``)
     - 2 to 4, 32
     - 1.35 s, 1.21 s
     - 1.06 s, 1.00 s
   * - All runs, wall time, one after another
     - 2, 16
     - 1.85 s
     - 1.33 s

The runs keep a headroom of about 38 s against 40 s at either load. The bench
check was timed with
``time signoff run signoff/dab_engine.toml --only bench --out DIR -j 4``,
the runs alone by repeating each ``run.*.log.cmd`` of its output.

Not checked
-----------

The gate-level check passed (22 of 22 items, the value reads included) on a
netlist synthesized from the frozen RTL and on a final netlist copied from the
main build, not on a layout of this run.

In the working clone, with some 0.5 GB of netlists and check outputs in its
build folder, the command spent 21 s before it started the bench's build, and
the bench check took 37 to 38 s at a load of 7. A clean copy of the same
files took 18 to 22 s, so the cause lies outside the bench.
