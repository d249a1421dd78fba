s12: whole sign-off of the 900f revision
=========================================

The whole sign-off ran on the 900f layout of ``f01`` (``build/flow/14_feco``)
at commit ``a60464a``, with the patched copy's design description, its
synthesis (73,101 cells) and the bench of that commit. A first run passed
28 checks and failed only the record check, since ``runs/signoff.csv`` had
no row for the new configuration. The second run, with ``--record``,
passed in 14 minutes and wrote that row.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 247 s
   PASS  slack        42 of 42 items passed, 259 s
   PASS  frozen       7 of 7 items passed, 283 s
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 7 changes
   PASS  rtl          7 of 7 items passed, 813 s
           note: not a full proof: 4 of 53651 compare points rest on 20000 random cycles (u_front_end.corner_pixel[0][4], u_front_end.corner_pixel[1][4], u_front_end.corner_pixel[2][4] and 1 more)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dab_engine-900f: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against the 870 MHz DEF counted 401 cells added (7 of
the timing ECO, 394 of this one), 8 removed, none resized or moved, and
932 nets rerouted, so ``eco_share_pct`` is 0.474% against its bar of 4%.
The 8 removed are the three old names of the counter index flops, renamed
in place, and the five cells of their old data logic; the clock tree
changed only by the index flops' new names and the clear flag.

The rtl check leaves the same 4 points of the front end's corner pixels to
random cycles as in release 1.0. The equivalence tool proved the whole 900f
netlist equal to the patched RTL (``make feco-equiv``, 22 s), those points
included:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; ...

``make feco-equiv-bad`` shows the same proof finding a fault of the ECO:
with the identifier decode's AND5 turned into an OR5 it reports
``Found difference for PO: apb_prdata[1]`` and NOT-EQUIVALENT. With the
clear decode's NAND3 turned into a NOR3 instead, it gave no answer in its
600 s budget (INCONCLUSIVE), so that fault is left to the bench, whose
``read_clear`` run fails on a clear of the wrong counter.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz, ``s08``
     - 900f, ``s12``
   * - Setup slack, SS
     - +25.4 ps
     - +25.4 ps
   * - Hold slack, FF
     - +15.3 ps
     - +15.3 ps
   * - Placed cells
     - 86,235
     - 86,621
   * - Cell area
     - 13,163.8 um2
     - 13,198.9 um2
   * - Power (estimate)
     - 114.0 mW
     - 114.0 mW
   * - Static drop
     - 1.32%
     - 1.32%
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.7%, 99.6%
   * - Mutants, all and control
     - 90%, 90%
     - 90%, 90%

The mutant check's survivors on the patched copy were 8, 10, 15, 100 and
108. Survivor 15 (a drain that completes in the clearing cycle lost from
the new count) got a directed case in ``read_clear`` after this run, which
fails on it (``make feco-bench-bad``). Survivor 108, the front end's clock
gate no longer forced open in reset, gives the same outputs as the design
from every start state in two-state simulation, since the front end's own
busy flags open the gate whenever a reset has something to clear; only the
four-state simulator shows it, as unknown control outputs after power-on,
and ``feco-bench-bad`` keeps that copy. 8, 10 and 100 are the survivors of
release 1.0.

The own checks passed on the 900f layout (``make own-checks
STAGE=14_feco``): scan shift through 16 of 16 chains (chain 0 with 357
flops, from the stage's own chain report), reset simulation of the patched
RTL with 8 of 8 control outputs and 32 gated states known, SLVT share 2.4%,
floorplan and scan targets, and clock insertion and skew. ``make
cycles-check`` gave 34,925 workload cycles on the RTL and the final netlist
of all three revisions.
