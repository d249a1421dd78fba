k02: spares of the 1 GHz grade, held to 20 um for each kind
==========================================================

The grade's spare stage (``15_spare`` in ``build/flow_1000``, part of
``make grade``) is ``flow/spare.tcl`` of the 900s revision with the
grade's settings: it starts from the grade's last ECO round (``13_eco``),
keeps the stitched chain report, times at 1,000 ps, lays its staggered
grid for a cluster reach of 19 um and holds every kind of spare, the ties
included, to 20 um from every register (``SPARE_CLUSTER_REACH``,
``SPARE_KIND_REACH``). The 900s revision's stage reads none of these and
rebuilt its DEF byte for byte (run ``k01``).

Grids tried, each the same stage on the same start with only the grid's
cluster reach changed (``SPARE_STAGE=try...``, folders removed after):

.. list-table::
   :header-rows: 1

   * - Grid laid for a cluster reach of
     - Clusters (cells)
     - Reach to a cluster
     - Worst kinds
     - Verdict of the stage
   * - 20 um (the 900s grid)
     - 86 (1,290)
     - 19.39 um
     - OAI22 20.93, flop 20.36, TIEHI 20.36, AOI22 20.33, XOR2 20.22,
       TIELO 20.03 um
     - stops
   * - 19 um (used)
     - 96 (1,440)
     - 18.15 um
     - OAI22 19.47, TIEHI 19.44, flop 19.33 um
     - passes
   * - 18.5 um
     - 106 (1,590)
     - 17.97 um
     - NAND2 19.20, AOI22 19.14 um
     - passes
   * - 17.5 um
     - 108 (1,620)
     - 16.67 um
     - OAI22 18.17, NOR2 18.01 um
     - passes

The grade uses the 19 um grid, the coarsest that meets the rule. Its spare
report (``build/flow_1000/15_spare/spares.rpt``):

.. code-block:: text

   96 spare clusters of 15 cells, 1440 in all, 1.64% of the 87751 standard cells
   reach from the 17396 registers, Manhattan from cell center to the nearest, limit 19.0 um to a cluster
   and 20.0 um to the nearest spare of each kind
   to        reach_um  register
   cluster      18.15  g_lane_pipe[2].u_out_pipe.g_stage.data_stage[0][150]$_DFF_P_
   flop         19.33  u_scalar.fifo[1][88]$_DFFE_PP_
   nand         18.71  g_lane_pipe[3].u_in_pipe.g_stage.data_stage[0][49]$_DFF_P_
   nor          17.90  u_drain.entry[0][29]$_DFFE_PP_
   inv          18.14  g_lane_pipe[1].u_out_pipe.g_stage.data_stage[0][145]$_DFF_P_
   buf          18.28  g_lane_pipe[3].u_out_pipe.g_stage.data_stage[0][61]$_DFF_P_
   aoi          18.98  g_lane_pipe[3].u_out_pipe.g_stage.data_stage[0][144]$_DFF_P_
   oai          19.47  u_front_end.in_height_float[1]$_DFFE_PP_
   xor          18.28  u_drain.entry[0][29]$_DFFE_PP_
   tielo        18.58  u_drain.entry[1][119]$_DFFE_PP_
   tiehi        19.44  u_front_end.x_floor[12]$_DFFE_PP_

The stage left no router violation, and the flow's slack after it is
+32.3 ps setup at SS and +17.2 ps hold at FF.

Bad input: ``make grade-spare-bad`` runs the same stage on the 900s grid
(cluster reach 20 um), which must stop; it stopped with "a register lies
beyond 20.0 um from the nearest spare of a kind: flop 20.36 um, aoi
20.33 um, oai 20.93 um, xor 20.22 um, tielo 20.03 um, tiehi 20.36 um".

The own checks of the S1 rule on the grade's layout (``make
grade-checks-bad``, ``spare-checks-bad`` on ``build/flow_1000/15_spare``)
failed on a clocked spare flop and on a tied flop without the prefix, as
they must, and the cycle comparison's own bad inputs (``make
cycles-spare-bad``, on the 900s netlist) failed on a tied flop renamed
``extra_000_flop_0`` ("1 flops unknown at the end") and on a spare flop
clocked by ``clknet_leaf_0_apb_clk``, which the flop probe refuses ("1
spare flops with a live clock").
