s03: first whole sign-off at 900 MHz
====================================

``signoff run signoff/dab_engine_900.toml --record`` ran on the ECO layout of
``p04``. 27 checks passed, among them slack (+25.4 ps setup at SS, +17.1 ps
hold at FF), frozen, drc, lvs, rtl and gatesim. Power failed, and IR drop
could not run without it:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 656 s
           fail period/core_clk: the workload test=workload runs core_clk at 1.15 ns, and the mode func signs it off at 1.1111 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 656 s

The bench's workload ran the core clock at the 870 MHz period, its default.
The 900 MHz configuration now passes it ``+period_ns=1.1111`` in
``[power] workload``, and ``s05`` repeats the whole run.
