e02: ECO rounds with their own margins
======================================

The first ECO (``p04``) repaired at the flow's margins: 10 ps of setup and
15 ps of hold. It added 8 buffers for 4 setup endpoints that met the period
in the flow and at sign-off, and 1,266 hold buffers on endpoints that met
hold, rerouting 2,647 nets. That spent over a third of the ECO's instance
budget on cells that fixed nothing.

The ECO now runs in rounds (``make eco``). Each round is a scripted stage,
``flow/eco.tcl`` with ``ECO_ROUND=N``, which reads the layout before it at
1,111.1 ps, repairs on extracted wires with the margins that ``e01``
derives (setup 12 ps, hold 15 ps), pads no endpoint that meets hold,
rebuilds no logic, moves no placed cell and leaves the clock tree alone,
routes the changed nets, fills and fails on a router DRC violation. The
sign-off command's slack check (``--only slack``, 7 min) then times the
round, and the rounds stop when it passes, after three at most.
``scripts/eco_rounds.py`` writes the log, ``rounds.rpt`` of the ECO stage:

.. code-block:: text

   ECO rounds at 1111.1 ps against the 86228 standard cells of the 870 MHz layout
   flow: the layout tool's own timing after the round; sign-off: the sign-off command's slack run on it

   round flow WNS SS    TNS SS  hold SS  hold FF sign-off WNS SS  hold SS  hold FF slack  added resized moved removed   share
   start         0.1       0.0     44.0     15.3
       1        12.8       0.0     44.0     15.3            25.4     42.5     15.3  pass      7       0     0       0   0.01%

Round 1 found 5 setup endpoints under the 12 ps margin (the scalar unit's
adder and two lanes' scatter multipliers) and inserted 7 buffers for them.
It found no hold endpoint under 15 ps and padded none. The router left no
DRC violation, and the sign-off slack check passed on the result, so the
rounds stopped there.

.. list-table::
   :header-rows: 1

   * - Figure, at 1,111.1 ps
     - ``p04``
     - ``e02``
   * - Sign-off setup slack, SS
     - +25.4 ps
     - +25.4 ps
   * - Sign-off hold slack, FF
     - +17.1 ps
     - +15.3 ps
   * - Cells added, resized, moved, removed
     - 1,274, 0, 0, 0
     - 7, 0, 0, 0
   * - Share of the 870 MHz instances
     - 1.48%
     - 0.008%

A first attempt with margins of 0 and 8 ps, from the near-critical
endpoints alone, found nothing to repair. Its layout was byte-identical to
the 870 MHz one, on which the sign-off slack check passed at 1,111.1 ps with
+10.9 ps, but the sign-off command's frozen check refused to judge it
(``frozen.start is the final layout itself``). The margins were then taken
over all endpoints, as ``e01`` records.

The 900 MHz configuration now also keeps the clock tree and the ports in
its ``[frozen]`` table, and holds the ECO to 4% of the 870 MHz instances by
a goal on the frozen check's figures. A partial run (``--only
frozen,placement,goals``) passed frozen with 7 of 7 items and computed
``eco_share_pct`` as 0.008. ``make eco-rounds-bad`` shows the log failing
on a round whose sign-off slack check failed (exit 3) and on one without a
sign-off report (exit 1). The whole sign-off of the result is ``s08``.
