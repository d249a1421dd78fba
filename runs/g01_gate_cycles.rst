g01: workload cycles at gate level
==================================

The sustained workload (``+test=workload``) ran on the frozen RTL and on the
final netlist of each revision, each at the revision's own period, and
``make cycles-check`` compared the cycle counts that the bench prints. The
netlists ran with the kit's cell models, timing off, from unknown flop
states in four-state simulation, with ``scan_en``, ``test_mode`` and
``scan_in`` held at 0 by the bench. The RTL ran with the four-state clock
gate model of the reset simulation.

.. code-block:: text

   cycles: rtl_870 ran in 0 s
   cycles: rtl_900 ran in 1 s
   cycles: 12_final ran in 7 s
   cycles: 13_eco ran in 7 s
   12_final: 17388 of 17392 flops unknown at the start, 13158 after the clear sweep, 0 at the end
   13_eco: 17388 of 17392 flops unknown at the start, 13150 after the clear sweep, 0 at the end
   cycles: rtl_870 34925, rtl_900 34925, 12_final 34925, 13_eco 34925
   PASS: 34925 workload cycles in 4 runs (rtl_870, rtl_900, 12_final, 13_eco)

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Period (ns)
     - Cycles
     - Bench
     - Time (s)
   * - ``rtl_870``
     - RTL
     - 1.1494
     - 34,925
     - PASS
     - 0.4
   * - ``rtl_900``
     - RTL
     - 1.1111
     - 34,925
     - PASS
     - 0.9
   * - ``12_final``
     - 870 MHz netlist, 86,228 cells
     - 1.1494
     - 34,925
     - PASS
     - 7
   * - ``13_eco``
     - 900 MHz netlist of ``p04``, 87,502 cells
     - 1.1111
     - 34,925
     - PASS
     - 7

The count equals the ``bench_cycles`` figure of the sign-off runs. Each run
checked 1,024 sample gradient beats and 2,048 drain beats with no error.
A netlist run takes about 0.86 GB of memory. Times are wall-clock at four
threads. Without the flop probe the 870 MHz run
took 4.7 s, and the 900 MHz run took 6.4 s at one thread against about 5 s
at four, so the four-state run is fast enough and no two-state run was
needed.

Reset from unknown states
-------------------------

A probe generated from each netlist (``scripts/flop_probe.py``) runs beside
the testbench and counts the flops whose output is unknown. Before the
first clock edge every flop is unknown but the four synchronizer flops with
an asynchronous reset, which shows that the run starts from unknown states.
Once ``s_val_ready`` first rises after the core reset, 13,150 to 13,158 flops
are still unknown. These are data registers without a reset, and the bench
finds no unknown control output or beat. At the end of the workload no flop
is unknown. The check fails a netlist run in which any flop without an
asynchronous reset is known at the start, or any flop is unknown at the end.

Bad inputs
----------

``make cycles-check-bad`` ties the D pin of the flop of
``u_front_end.slot_timer[0]`` low in a copy of the 900 MHz netlist. The
sample slots stretch, the count roughly doubles and the bench fails from the
first sample gradient beat:

.. code-block:: text

   1726.4 ns ERROR workload: sample gradient beat 0 (tag 0000 index 0): expected 00000000044b6094fc48838e343df0bd2 got 000030000c52d8724c49ba812c2284170
   FAIL: stuck_timer: no BENCH PASS (BENCH FAIL)
   FAIL: stuck_timer: simulation exit 1
   FAIL: stuck_timer: 73605 cycles, rtl_900 34925

A copy of the RTL log with its count raised by one, which still ends with
BENCH PASS, fails on the count alone:

.. code-block:: text

   FAIL: edited: 34926 cycles, rtl_900 34925

Of 22 single flops of the 870 MHz netlist tied high or low, none changed
the count while the bench still passed. Each either failed the bench or left
the count at 34,925, so no netlist fault was found that the count alone
catches, and the edited log stands in for one.

Not checked
-----------

The netlists run without timing, so setup and hold stay with static timing
analysis. Only seed 1 of the workload ran, at one phase of the APB clock
against the core clock.

The check ran again on the 900 MHz netlist of the new ECO rounds (``e02``),
which is the 870 MHz netlist, with the same counts and flop figures (13,158
unknown after the sweep). ``make signoff`` now runs it after the own checks
of both revisions.
