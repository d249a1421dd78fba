s15: whole sign-off of the 900s and 900m revisions
==================================================

The whole sign-off ran on the 900s layout of ``f02``
(``build/flow/15_spare``) and on the 900m layout of ``f03``
(``build/flow/16_meco``), each with its configuration, at commit
``e6bcfd2`` and its successors up to ``be22fc4`` (configuration and scripts
as recorded there). Output: ``reports/signoff/s15_900s.txt`` and
``reports/signoff/s15_900m.txt``.

A first whole run on 900s passed 28 checks and failed two. The record
check failed because ``runs/signoff.csv`` had no row for the new
configuration. The frozen check failed its clock-tree item on the spare
flops:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 226 s
           fail clock_tree: 172 changes: spare_000_flop_0 (added), spare_000_flop_1 (added), spare_001_flop_0 (added), spare_001_flop_1 (added), spare_002_flop_0 (added) and 167 more

That item counts every added flop, although these have their clock pins on
tie-low nets and are no sinks of the tree: the stage's clock report gives
17,032 sinks of ``core_clk`` and 361 of ``apb_clk``, as on 900f (900m:
17,033 and 363, its three new registers). The configuration now
lists ``spare_*_flop_*`` under the frozen exceptions with that reason.
Both revisions then passed with ``--record``, which wrote their rows:

.. code-block:: text

   SIGNOFF PASS dab_engine-900s: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dab_engine-900m: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 900f (``s12``)
     - 900s
     - 900m
   * - Setup slack, SS
     - +25.4 ps
     - +25.4 ps
     - +25.4 ps
   * - Hold slack, FF
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
   * - Power (estimate)
     - 114.00 mW
     - 114.00 mW
     - 114.01 mW
   * - Static drop
     - 1.32% (9.21 mV)
     - 1.32% (9.21 mV)
     - 1.32% (9.21 mV)
   * - Frozen check against its start
     - 870 MHz: 401 added, 8 removed
     - 870 MHz: 1,691 added, 8 removed
     - 900s: 3 added, 3 removed (the renamed flops), base layers kept
   * - ``eco_share_pct`` (bar 4%)
     - 0.474%
     - 1.970%
     - 0.007% against 900s
   * - Synthesized cells
     - 73,101
     - 73,101 (the 900f copy)
     - 73,104
   * - Coverage, lines and branches
     - 99.69%, 99.63%
     - 99.69%, 99.63%
     - 99.69%, 99.64%
   * - Mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90%
     - 93.3%, 90%
   * - Bench cycles, sample rate
     - 34,925, 99.67%
     - 34,925, 99.67%
     - 34,925, 99.67%

The spares add 1,290 cells that switch at no time, so power moves by
0.002 mW and the drop by 0.0003 points; the 900m change adds activity only
on ``STATUS`` reads and in the drain register. The metal-only change adds
no cell, so the share of all ECOs in the 900m layout is the 900s figure,
1.97% of the 870 MHz instances. In the 900m frozen check the three spare
flops that became registers appear as 3 removed and 3 added under their
two names, all listed under except, and the base layers (every cell, fill
included, with its master and place) are those of 900s. The crossings
check of 900m passed 8 items, its new entry (the drain register into its
synchronizer) among them.

Survivors of the mutant draw are 8, 10, 100 and 108 on both copies, as on
900f. The rtl check of both leaves the 4 points of the front end's corner
pixels to random cycles; the equivalence tool proves the 900m netlist with
them (``f03``). 900s is proved only by the sign-off command's equiv and rtl
checks, since its function is the 900f netlist's with unread spare cells.
