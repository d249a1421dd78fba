q04: the steps of revision 1000c, apart and together
=====================================================

Revision 1000c's gain comes from two steps: the gates from synthesis, and
their split by placement. The RTL patch of the census's second attempt was
not made, because the first attempt met the target (run ``q01``). Each step
was built from synthesis to the routed layout (``12_final``) and given to the
sign-off command's power check on the workload at TT, as the levers of
revision 1000b were (run ``n04``): the gates alone in ``build/c_nosplit``
(``make GRADE=1000c FLOW=build/c_nosplit GATE_SPLIT_SPAN=100000 final``, a
span that no gate reaches) and with the split in ``build/flow_1000c``, each
with ``signoff run signoff/dab_engine_1000c.toml -D eco_stage=... --only
power``. Logic power is ``power_mw`` less ``macro_power_mw`` of the same run.

.. list-table:: Steps against revisions 1000 and 1000b (runs ``k07``, ``n05``, ``q03``, ``q04``)
   :header-rows: 1

   * - Build
     - Logic power, mW
     - Clock tree, mW
     - Registers, mW
     - Hold buffers
     - Insertion, skew at SS (routed, own check), ps
     - Flow setup at SS, ps
   * - 1000
     - 40.93
     - 8.49
     - 21.26
     - 6,786
     - 383.2, 24.4
     - --
   * - 1000b
     - 40.12
     - 8.12
     - 21.33
     - 2,289
     - 372.3, 29.2
     - --
   * - gates from synthesis, no split
     - 30.41
     - 6.97
     - 13.16
     - 3,651
     - 396.6, 29.1
     - +28.3
   * - with the split (1000c at ``12_final``)
     - 31.42
     - 8.02
     - 13.16
     - 3,230
     - 392.2, 45.5
     - +25.6
   * - 1000c at sign-off (``15_spare``)
     - 31.42
     - 8.02
     - 13.16
     - 3,230
     - 392.2, 45.5
     - --

The gates from synthesis take 9.7 mW off revision 1000b's logic power on
their own: the registers' clock pins lose 8.2 mW, the clock tree 1.2 mW and
the combinational logic 0.4 mW. That unsplit build misses the hold buffer
target, with 3,651 against 3,393. The split spends 1.0 mW of tree power on
222 copies and 62 more tree buffers, takes 421 hold buffers off and 4.4 ps
of insertion, and raises the skew to 45.5 ps, within the 50 ps bar. Both
builds are far under the power target of 36.84 mW, so the three named
attempts ended at the first. The difference between the two builds is
larger than the 0.35 mW by which one layout's power moves from another's.

.. list-table:: The power attempts named in the census (run ``q01``)
   :header-rows: 1

   * - Attempt
     - Result
   * - Gates from synthesis (``ICGx5``, 4 to 24 registers a gate)
     - 31.42 mW with the split, 30.41 mW without; target met
   * - An RTL patch with enables on the idle units' registers that load every cycle
     - Not made: the first attempt met the target
   * - A least group width of 2
     - Not made: the first attempt met the target

Not checked
-----------

The unsplit build was not given ECO rounds, spares or a whole sign-off run,
so its hold buffers are those of the routed layout. Its insertion and skew
are the flow's own clock report of ``12_final``.
