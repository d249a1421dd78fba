h04: hand-off of five revisions
===============================

``make -j5 handoff`` ran at commit ``be22fc4`` with the 900s and 900m
folders added, in 10.9 min (60 timer runs and the views of every revision,
which a new checkout's dates made it write again). Each folder holds the
files of ``h03``; the 900s folder also holds the spare map and in ``eco/``
the spare stage's script and the 900f patch, and the 900m folder the spare
map and in ``eco/`` its stage script, netlist change, round log, list of
changed connections and both patches.

Every SDC comparison passed, with each hand-off SDC giving the project
SDC's slack at every port at its corner:

.. code-block:: text

   build/handoff/work/900m/func
   corner    setup project  setup hand-off  hold project  hold hand-off  ports, largest difference
   slow            12.9781         12.9781       44.2705        44.2705                  0.0000 ps
   typical        211.2824        211.2824       29.7199        29.7199                  0.0000 ps
   fast           283.5281        283.5281       17.3121        17.3121                  0.0000 ps
   note: at slow check_setup gives the same 170 lines with both, starting 'Warning: There are 169 unclocked register/latch pins.'

   build/handoff/work/900s/func
   slow            12.9781         12.9781       44.2547        44.2547                  0.0000 ps
   typical        213.4219        213.4219       29.6174        29.6174                  0.0000 ps
   fast           283.9078        283.9078       17.3335        17.3335                  0.0000 ps

The timer lists the unused spare flops as unclocked register pins (172 on
900s, 169 on 900m) with both SDCs alike; the integration notes say so.
``make handoff-check`` then read every folder back (manifest, abstract into
the layout tool, timing views into the timer, GDS into KLayout, abstract
against the DEF):

.. code-block:: text

   PASS: build/handoff/900s/dab_engine.gds: top cell dab_engine, 404.676 x 115.830 um, 269 cells, 1138889 instances, 40 layers
   PASS: build/handoff/900s/dab_engine.lef matches build/flow/15_spare/dab_engine.def: outline 404.676 x 115.830 um, 652 pins, 671 pin shapes
   PASS: every view of build/handoff/900s reads back
   PASS: build/handoff/900m/dab_engine.gds: top cell dab_engine, 404.676 x 115.830 um, 269 cells, 1139056 instances, 40 layers
   PASS: build/handoff/900m/dab_engine.lef matches build/flow/16_meco/dab_engine.def: outline 404.676 x 115.830 um, 652 pins, 671 pin shapes
   PASS: every view of build/handoff/900m reads back

and the 870, 900 and 900f folders read back as in ``h03``. ``make
handoff-check-bad`` passed (every read-back and the SDC comparison fail on
their broken inputs). The spare maps list 1,290 cells (900s) and 1,273
(900m, after the 17 that the change used).

A first ``make handoff`` without ``-j`` was stopped after 30 minutes and
left a comparison whose SDC had been removed when it was stopped; the run
above started from an empty hand-off folder.
