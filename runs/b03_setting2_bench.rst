b03: the benches at CHANNELS_PER_CYCLE = 2
==========================================

The design is built at ``CHANNELS_PER_CYCLE`` = 1, and the sign-off command
runs the bench at that setting only. Lines that only setting 2 elaborates,
such as the dot unit's ``PARTIAL_DELAY`` for setting 2, never ran in any
test: with that delay at 6 instead of 7, so that the dot unit takes its
first partial one cycle before the pair adder gives it, every step of
continuous integration passed (commit ``b06ad3b``). At setting 1 the same
faulty copy gives the workload's 34,925 cycles and 0 errors, since the
changed branch is not elaborated there.

Construction
------------

The bench keeps ``CHANNELS_PER_CYCLE`` in a localparam (it fixes the bank
bound of the rate check) and instantiates ``dab_engine`` without
parameters, so that the same bench runs the gate netlists; and ``make
patch-check`` requires both patched copies' benches to equal release 1.3's
outside the read_clear run's tasks. So the bench is not edited: ``scripts/bench_setting.py`` writes a copy of it with the
localparam at 2 and the design's instance taking it as its parameter,
each line found exactly once and every line at its number, and lists the
runs of the bench's design description at that description's ``core_clk``
period. ``make bench-setting2`` runs every listed run in the simulator, in
four states:

- the released RTL with ``tb/dab_tb.sv`` and the 11 runs of
  ``design.json`` at 1.1494 ns;
- the thrice-patched copy (revision 1000d's function, the latest) with its
  bench and the 12 runs of its description at 1.0 ns.

``make bench-setting2-bad`` applies ``tests/cases/partial_delay_early.patch``
(``PARTIAL_DELAY`` 6 at setting 2) to a copy of each RTL tree; every run
must fail with an error at the sample gradient port.

Results
-------

Run in the checkout at commit ``b1adadb`` (``make bench-setting2``,
``make bench-setting2-bad``, about 10 s each on 4 threads a run):

.. list-table::
   :header-rows: 1

   * - Tree
     - Runs at setting 2
     - Figures
     - With the fault
   * - Released RTL, 1.1494 ns
     - 11 pass
     - workload 18,536 cycles, 99.37% of the bank bound (16 cycles a
       sample); single 99.35%; drain at most 1,023 cycles
     - 11 fail, the first error ``sample gradient beat unknown while
       valid`` (the workload run ends with 999 errors)
   * - Thrice-patched copy, 1.0 ns
     - 11 pass, ``read_clear`` a listed miss
     - workload 18,536 cycles, 99.37%; single 99.35%
     - 12 fail, the same first error

Listed miss: the ``read_clear`` run of the thrice-patched copy at setting 2
ends with one error, its own stimulus goal: 18 ``SAMPLES`` read-and-clears
met a sample event, and the run asks for 24 (48 ``LOAD_ERRORS`` and 12
``QUERY_ERRORS`` met one on every edge, as asked). At setting 2 a sample
takes 16 cycles, so the first window's samples flow twice as fast past
the back-to-back 10 ns APB reads; every other check of the run (248 sample
gradient beats and 7,168 drain beats, counter conservation, value reads,
commits) passes. ``make bench-setting2`` expects this run to fail on that
error alone, and fails if it passes or fails otherwise, so that the list is
corrected; with the miss taken off the list the target fails.

Continuous integration in a fresh clone of ``b1adadb`` with HOME unset, the
machine otherwise idle, exited 0 in 1,139 s; ``bench-setting2`` took 11 s
(the listed miss printed as such) and ``bench-setting2-bad`` 10 s.

Seen to fail on bad inputs: ``make bench-setting2-bad`` as above; ``make
bench-setting2 SETTING2_MISSES_1000d=`` fails on the ``read_clear`` run;
``scripts/bench_setting.py`` on a bench whose instance is renamed exits 1
(``holds 0 lines 'dab_engine dut (', not one``).

Not run: the 900f and twice-patched copies at setting 2, gate netlists at
setting 2 (none is built), and the sign-off command's coverage and mutant
checks at setting 2 (they run at the setting as built). The unit bench of
the datapath (``tests/unit/run_datapath.sh``) runs setting 2 and also fails
on the fault (89 and 41 result mismatches in its first two runs), but no
make target or continuous integration step runs it.
