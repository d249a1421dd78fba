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
derives (setup 0 ps, hold 8 ps), pads no endpoint that meets hold, rebuilds
no logic, moves no placed cell and leaves the clock tree alone, routes the
changed nets, fills and fails on a router DRC violation. The sign-off
command's slack check (``--only slack``, 7 min) then times the round, and the
rounds stop when it passes, after three at most. ``scripts/eco_rounds.py``
writes the log, ``rounds.rpt`` of the ECO stage:

.. code-block:: text

   ECO rounds at 1111.1 ps against the 86228 standard cells of the 870 MHz layout
   flow: the layout tool's own timing after the round; sign-off: the sign-off command's slack run on it

   round flow WNS SS    TNS SS  hold SS  hold FF sign-off WNS SS  hold SS  hold FF slack  added resized moved removed   share
   start         0.1       0.0     44.0     15.3
       1         0.1       0.0     44.0     15.3            10.9     42.5     15.3  pass      0       0     0       0   0.00%

Round 1 found nothing inside its margins: the flow's worst setup slack at
1,111.1 ps is +0.1 ps and its worst hold slack at FF +15.3 ps. It changed no
cell and routed nothing, and its DEF is byte-identical to the 870 MHz one.
The sign-off slack check passed on it, so the rounds stopped there. The
900 MHz revision is therefore the 870 MHz layout timed at the shorter
period, which the 870 MHz flow prepared by repairing setup with a 20 ps
margin.

.. list-table::
   :header-rows: 1

   * - Figure, at 1,111.1 ps
     - ``p04``
     - ``e02``
   * - Sign-off setup slack, SS
     - +25.4 ps
     - +10.9 ps
   * - Sign-off hold slack, FF
     - +17.1 ps
     - +15.3 ps
   * - Cells added, resized, moved, removed
     - 1,274, 0, 0, 0
     - 0, 0, 0, 0
   * - Share of the 870 MHz instances
     - 1.48%
     - 0%
   * - Nets rerouted
     - 2,647
     - 0

The 900 MHz configuration now also keeps the clock tree and the ports in
its ``[frozen]`` table, and holds the ECO to 4% of the 870 MHz instances by
a goal on the frozen check's figures. ``make eco-rounds-bad`` shows the log
failing on a round whose sign-off slack check failed (exit 3) and on one
without a sign-off report (exit 1). The whole sign-off of the result is
``s08``.
