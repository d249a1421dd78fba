h03: hand-off of three revisions, an SDC for each corner
=========================================================

``make handoff`` first ran with the 900f folder added and one SDC a mode,
written at the slow corner as in ``h01``. The 870 and 900 MHz folders were
delivered again, but the comparison refused the 900f func SDC:

.. code-block:: text

   corner    setup project  setup hand-off  hold project  hold hand-off  ports, largest difference
   slow            13.4470         13.4470       44.0546        44.0546                  0.0000 ps
   typical        212.7114        214.8148       29.6601        29.9740                  2.1035 ps
   fast           284.0996        286.9280       17.3635        17.3761                  3.1207 ps
   FAIL: worst hold 17.3635 ps with the project's SDC, 17.3761 ps with the hand-off SDC

In the 900f layout the worst hold at the fast corner is a port path, from
the APB inputs into the new gates of the counter index and the clear flag.
The project's SDC takes its reference register nearest the mean clock
arrival of each corner, while the hand-off SDC named the one taken at the
slow corner, so the port budgets at the typical and fast corners differ
(up to 8.3 ps in ``h01``). Until now the worst path at each corner lay
inside the block, where both SDCs agree.

The hand-off now has an SDC of each mode for each corner
(``dab_engine_func_slow.sdc`` to ``dab_engine_shift_fast.sdc``), each
written by the timer from the project's SDC at its own corner, and the
comparison requires every figure at every corner to be equal. The second run
(``make -j5 handoff``, 7.5 min, 36 timer runs, at the commit before
release 1.1 with these changes uncommitted) delivered all three folders:

.. code-block:: text

   900f func: fast 284.0996 / 284.0996 setup, 17.3635 / 17.3635 hold, ports, largest difference 0.0000 ps
   PASS: build/handoff/work/900f/func: each corner's hand-off SDC reads without a warning and gives the project SDC's slack
   wrote build/handoff/900f/manifest.sha256: 20 files, commit 0f1dfefedaf6, tree dirty

Every port of every revision, mode and corner now has the same slack with
both SDCs. ``make handoff-check`` read all three folders back (manifest,
abstract into the layout tool, timing views into the timer, GDS into
KLayout, abstract against the DEF), and ``make handoff-check-bad`` still
fails each read-back and the SDC comparison on its broken copy. The 900f
GDS holds 1,132,852 instances, against 1,129,712 of the 900 MHz one. The
900f folder holds its ECO in ``eco/``: the patch, the round script, the
netlist change, the repair step and the log of its round.
