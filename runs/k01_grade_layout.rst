k01: the 1 GHz grade, placed, routed and judged
===============================================

Revision 1000 built by its stages (``make grade``, ``build/flow_1000``):
synthesis of the twice-patched copy at 1.0 ns, then the released flow's
scripts from the floorplan to the final stage with the grade's settings
(``scripts/grade_settings.mk``: period 1,000 ps, setup margin 12 ps, hold
margin 15 ps, the 870 MHz floorplan's macro columns), eight threads a
stage. Each stage took under a minute; the whole build to the spares took
about ten, most of it the ECO round's sign-off slack run.

A first build sized the floorplan's columns from the grade's own netlist,
which is 1% larger than release 1.0's: every macro stood 54 nm and every
north and south pin 48 nm off the 870 MHz layout, and the sign-off
command's frozen check failed on 524 pins (run ``k03``, first try). The
floorplan stage now takes the 870 MHz floorplan report's column widths
where a revision names it (``FLOORPLAN_COLUMNS``), and the grade's macros
and pins stand exactly where the 870 MHz layout has them (the floorplan
reports differ only in the cell areas). The figures below are of the
second build.

Judged before routing
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold at FF
     - Cells
     - SLVT
     - Note
   * - ``1_synth``
     - synthesis's own estimate misses 1,000 ps by 50 ps
     - --
     - 73,494 (17,396 registers)
     - --
     - area 21,819.5 um2, against 21,733.7 um2 for the same copy at 1,149.4 ps
   * - ``7_detail_place``
     - -105.4 ps
     - +1.4 ps
     - 84,774 instances
     - 0%
     - ideal clocks, before timing repair
   * - ``8_cts``
     - +25.7 ps
     - +15.0 ps
     - 83,221
     - 4.1%
     - the tree propagated, setup and hold repaired; scan flops, clock
       gates, OCV and uncertainty in
   * - ``9_global_route``
     - +23.8 ps (global-route estimate after repair)
     - +15.0 ps
     - 84,361
     - 5.8%
     - no overflow: 3 gcell edges over the adjusted (75%) capacity, each
       with free tracks (870 MHz layout: 2)

The placed layout with its tree met 1.0 ns by 25.7 ps (2.6% of the period)
and global routing left no overflow, so the grade was routed.

Routed
------

``12_final``: +32.6 ps setup at SS and +17.2 ps hold at FF (flow timer,
extracted), 86,311 cells, 13,273.0 um2, SLVT 5.7%, router DRC 0. Hold
repair placed 6,786 buffers (870 MHz layout: 6,876). Clock tree
(``clock.rpt``): core clock mean insertion 383.2 ps at SS (870 MHz layout:
373.0 ps), skew 24.4 ps, port registers within 8.6 ps of the mean, all
under the 50 ps bar; APB clock 169.3 ps. The tree builder's report gives
663 leaf buffers (870 MHz layout: 620) and a largest slew at a register of
39.8 ps (45.5 ps).

Worst setup slack at SS by class, and hold at FF, from
``flow/class_report.tcl`` (``make grade-classes``; at 900 MHz on the
release 1.2 900 MHz layout, ``13_eco``, at 1,111.1 ps):

.. code-block:: text

   class               900 MHz layout    grade placed      grade, tree      grade routed
                       setup    hold     setup    hold     setup    hold    setup    hold
   scalar_fp32_add      12.8    20.3     -28.9    23.1      33.5    15.3     40.7    20.9
   scalar_multiply      42.4    20.8     -43.1    23.6      34.3    19.2     39.0    19.8
   scatter_multiply     12.8    18.5     -49.5    21.4      29.5    16.8     33.7    17.4
   scatter_loop_add     48.1    18.7     -22.4    19.3      32.0    15.2     41.3    17.5
   dot_multiply         18.6    18.9    -105.4    21.9      25.7    16.9     37.0    18.0
   front_end_multiply   28.0    20.2     -32.3    21.6      30.9    15.2     36.2    20.6
   front_end_add        14.7    20.0     -60.6    22.8      32.9    17.3     32.6    19.4
   sram_inputs         293.4    19.4     239.2     1.9     174.8    17.3    138.6    19.7
   sram_outputs         48.1   182.3      -4.1   203.4      32.3   189.3     55.9   189.3
   core_outputs        174.7    40.1      90.9    50.0      79.2    38.1     97.3    44.1
   core_inputs          64.3    15.3      45.7     1.4      46.3    16.2     68.6    17.2
   all_endpoints        12.8    15.3    -105.4     1.4      25.7    15.0     32.6    17.2

The placed column has ideal clocks and no timing repair yet, so its hold
figures are not meaningful. The lanes' dot multipliers (the gather side,
``dot.g_multiply``), not in the plan's list, were the worst class at
placement; every class closed with the first means, synthesis at 1.0 ns
and repair with SLVT, by the tree stage.

Layers of the long nets (G4)
----------------------------

``scripts/net_layers.py`` on the ``12_final`` DEF, nets whose routed wires span
100 um or more (155 of 88,580 routed signal nets):

.. code-block:: text

   direction    layer   length_um   share
   east-west    M2         1223.2    7.1%
   east-west    M4         3736.9   21.7%
   east-west    M6        12260.2   71.2%
   north-south  M3          255.0   12.1%
   north-south  M5          791.7   37.5%
   north-south  M7         1066.8   50.5%

East-west runs lie on M6 for 71% of their length and vertical runs on M5
and M7 for 88%, as the plan asks (M7 is vertical in ASAP7); no layer rule
was set beyond the router's own choice.

Pictures
--------

``doc/layout_1000.png`` (``make grade-picture``): the grade's routed layout
by unit, with the macros, pins and the core clock trunk as in the 870 MHz
layout. ``doc/congestion_1000.png``: routed track usage in 4 um bins over
M2 to M7, with the global router's three crowded gcell edges ringed white
at the foot of lane 1's gradient macro; the hottest bins lie along the
south edge under the 262 south pins.

Released stages rebuilt (G3)
----------------------------

The grade's settings reach the stage scripts only through the grade's
sub-make. After the scripts gained them, the released stages were built
again in the same build folder from their changed inputs (``make final eco
feco spare meco``, twice, the second after the ECO table's options): the
DEFs of ``8_cts``, ``10_detail_route``, ``12_final``, ``13_eco``,
``14_feco``, ``15_spare`` and ``16_meco`` were byte for byte those of
release 1.2's run ``s16``, so the 900s clusters keep their names and the
900m frozen table and metal change still hold.

Clock slew aim
--------------

On the first build's placement, whose tree reached 393.9 ps at the final
stage, two trees were built with a fixed slew aim in place of the tree
builder's own: 45 ps and 55 ps lowered the mean insertion at the tree
stage from 405.5 ps to 395.4 and 391.9 ps, tripled the built skew (5.2 ps
to 13.9 and 14.7 ps) and cost 12 ps of setup after the stage's repair
(+32.0 to +20.7 and +20.3 ps). Neither was used. With the 870 MHz columns
the second build's tree came out at 383.2 ps.
